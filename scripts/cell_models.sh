# ============================================================================
# cell_models.sh    Simulation models of the kit's cells
# ============================================================================

# write_cell_models WORK LIBERTY writes WORK/cells.v and WORK/own_cells.v.
# Yosys writes the kit's cells from their Liberty functions. It leaves out the
# clock gates, which have no output function, and its latch models are
# replaced by the ones below.
write_cell_models() {
  local work=$1
  local liberty=$2
  local own_cells="sg13g2_dllrq_1 sg13g2_lgcp_1 sg13g2_slgcp_1"
  if ! yosys -q -l "$work/cells.log" -p "
      read_liberty -ignore_miss_func $liberty
      delete $own_cells
      write_verilog -noattr $work/cells.v" > /dev/null 2>&1; then
    tail -n 5 "$work/cells.log"
    return 1
  fi

  cat > "$work/own_cells.v" <<'EOF'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_dllrq_1 (input D, input RESET_B, input GATE_N, output reg Q);
  always_latch
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;
endmodule
EOF
}
