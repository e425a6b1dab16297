#!/usr/bin/env bash
# ============================================================================
# check_bist.sh    Memory BIST simulation of a netlist
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BIST_DIR:-$root/build/tb/bist}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$kit/sg13g2_sram/verilog

fail() {
  echo "check_bist: FAIL, $*"
  exit 1
}

[ $# -eq 1 ] || { echo "usage: check_bist.sh NETLIST"; exit 2; }
netlist=$(realpath -ms "$1")

rm -rf "$work"
mkdir -p "$work"
[ -f "$netlist" ] || fail "netlist $netlist not found"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

two_port=$(grep -cE '^\s*RM_IHPSG13_2P_1024x32_c2_bm_bist\s' "$netlist")
one_port=$(grep -cE '^\s*RM_IHPSG13_1P_512x32_c2_bm_bist\s' "$netlist")
others=$(grep -E '^\s*RM_IHPSG13_' "$netlist" | grep -cvE 'RM_IHPSG13_(2P_1024x32|1P_512x32)_c2_bm_bist\s')
echo "macros: $two_port two-port 1024x32, $one_port single-port 512x32"
[ "$two_port" -eq 8 ] && [ "$one_port" -eq 2 ] && [ "$others" -eq 0 ] \
  || fail "the netlist does not hold exactly eight 1024x32 and two 512x32 macros"

# The kit's behavioural models are read in place. FUNCTIONAL selects their
# path without specify blocks.
models=(
  "$sram_models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "SRAM model $model not found"
done

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# BENCH_DIR names another bench folder, such as the tb/ of a copy that an
# ECO patch has been applied to.
bench=$(realpath -ms "${BENCH_DIR:-$root/tb}")
echo "bench: $bench"
for source in tb_drivers.sv bist_tb.sv sram_bist_monitor.sv; do
  [ -f "$bench/$source" ] || fail "bench file $bench/$source not found"
done

# ----------------------------------------------------------------------------
# Broken copy of the netlist
# ----------------------------------------------------------------------------

# BIST_BREAK makes a copy of the netlist with one fault, to show that the
# check fails: dout ties B_DOUT[17] of right bank 2 to 0, din ties
# A_BIST_DIN[5] of the left grid store to 0, and dly ties B_DLY of left
# bank 1 to 0.
fault=${BIST_BREAK:-}
if [ -n "$fault" ]; then
  case $fault in
    dout) instance='u_line_right.g_bank[2].u_sram.u_macro'; pin=B_DOUT;     bit=17 ;;
    din)  instance='u_grid_left.u_sram.u_macro';            pin=A_BIST_DIN; bit=5 ;;
    dly)  instance='u_line_left.g_bank[1].u_sram.u_macro';  pin=B_DLY;      bit= ;;
    *)    fail "BIST_BREAK is dout, din or dly, not $fault" ;;
  esac
  echo "fault: $pin${bit:+[$bit]} of $instance tied to 0"

  # An output bit is moved to a new open net and its old net is assigned 0.
  # An input bit is replaced by the constant.
  if ! INSTANCE=$instance PIN=$pin SKIP=$((31 - ${bit:-0})) FAULT=$fault perl -0777 -pe '
      my $element = qr/\s*[^,{}()\s]+\s*/;
      my $head = qr/(\\\Q$ENV{INSTANCE}\E\s+\((?:(?!\);).)*?\.\Q$ENV{PIN}\E\()/s;
      my $found;
      if ($ENV{FAULT} eq "dly") {
        $found = s/$head$element\)/${1}1\x27b0)/;
      } elsif ($ENV{FAULT} eq "din") {
        $found = s/($head\{(?:$element,){$ENV{SKIP}})$element([,}])/${1} 1\x27b0 $3/;
      } else {
        my $net;
        $found = s/($head\{(?:$element,){$ENV{SKIP}})\s*([^,{}()\s]+)\s*([,}])/$net = $3; "${1} bist_break_open $4"/e;
        $found &&= s/(\nendmodule)/\n  assign $net = 1\x27b0;$1/;
        $found &&= s/(module\s+maltase_rect\b.*?\);)/$1\n  wire bist_break_open;/s;
      }
      die "pin not found\n" unless $found;
    ' "$netlist" > "$work/netlist.v"; then
    fail "could not break $pin of $instance"
  fi
  diff "$netlist" "$work/netlist.v" | grep '^[<>]' | cut -c1-160
  netlist=$work/netlist.v
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

source "$root/scripts/cell_models.sh"
write_cell_models "$work" "$cell_lib" || fail "Yosys could not write the cell models"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

echo "building $netlist"
start=$SECONDS
if ! timeout 1200 verilator --binary --timing -j 4 --top-module bist_tb \
     -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
     --timescale 1ns/1ps --x-assign unique --x-initial unique +define+FUNCTIONAL \
     --Mdir "$work/obj" -o bist \
     "$bench/tb_drivers.sv" "$bench/bist_tb.sv" "$bench/sram_bist_monitor.sv" "$netlist" \
     "$work/cells.v" "$work/own_cells.v" "${models[@]}" \
     > "$work/build.log" 2>&1; then
  grep -E '%Error' "$work/build.log" | head -20
  fail "Verilator could not build the simulation"
fi
echo "built in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# Registers and SRAM words start from random contents
start=$SECONDS
timeout 600 "$work/obj/bist" +verilator+rand+reset+2 +verilator+seed+11 \
  > "$work/run.log" 2>&1
status=$?
grep -vE '^- ' "$work/run.log" | tail -n 30
echo "ran in $((SECONDS - start)) s"

[ $status -ne 124 ]                            || fail "simulation stopped after 600 s"
grep -q "^ERROR\|BIST FAIL" "$work/run.log"    && fail "see $work/run.log"
[ $status -eq 0 ]                              || fail "simulation ended with status $status"
grep -q "^BIST PASS" "$work/run.log"           || fail "no verdict from the simulation"
echo "check_bist: PASS"
