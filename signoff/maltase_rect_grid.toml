# ============================================================================
# maltase_rect_grid.toml    Sign-off configuration of the grid ECO
# ============================================================================

include = ["signoff/maltase_rect.limits.toml", "signoff/maltase_rect.common.toml"]
design  = "design.json"

# The grid ECO's build folder and the frozen build it starts from
# (-D build=... -D frozen=...)
[vars]
build  = "build/maltase_rect_grid"
frozen = "build/maltase_rect"

# The ECO changes no logic, so the frozen synthesis stays the reference
[files]
synth = "$frozen/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# Straps, vias, moved clock buffers and timing repair on the frozen final
# database. Every name here must match a moved cell, so the list follows the
# run under judgement. The first 60 are the clock buffers that the grid stage
# moves out of the west band's hot spot (reports/9_1_grid_moved.txt, the
# same 60 in trials R14 and R14b on R13b's database); fanout2554 is the one
# cell that a repair round resized and legalization then shifted (R14b).
[frozen]
start  = "$frozen/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
except = [
  "clk_tap_west_1",
  "clkbuf_0_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_4_6_0_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_4_7_0_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_4_8_0_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_4_9_0_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_5_13__f_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_5_14__f_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_5_15__f_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_5_16__f_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_5_17__f_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_5_18__f_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_5_19__f_u_spline_left_g_bank1_u_gate_u_gate_copy2",
  "clkbuf_4_9_0_u_spline_left_g_bank0_u_gate_u_gate_copy2",
  "clkbuf_4_10_0_u_spline_left_g_bank0_u_gate_u_gate_copy2",
  "clkbuf_4_11_0_u_spline_left_g_bank0_u_gate_u_gate_copy2",
  "clkbuf_leaf_3_clk_tap_west_1",
  "clkbuf_leaf_4_clk_tap_west_1",
  "clkbuf_leaf_5_clk_tap_west_1",
  "clkbuf_leaf_8_clk_tap_west_1",
  "clkbuf_leaf_9_clk_tap_west_1",
  "clkbuf_leaf_10_clk_tap_west_1",
  "clkbuf_leaf_11_clk_tap_west_1",
  "clkbuf_leaf_12_clk_tap_west_1",
  "clkbuf_leaf_13_clk_tap_west_1",
  "clkbuf_leaf_14_clk_tap_west_1",
  "clkbuf_leaf_15_clk_tap_west_1",
  "clkbuf_leaf_16_clk_tap_west_1",
  "clkbuf_leaf_18_clk_tap_west_1",
  "clkbuf_leaf_21_clk_tap_west_1",
  "clkbuf_leaf_22_clk_tap_west_1",
  "clkbuf_leaf_23_clk_tap_west_1",
  "clkbuf_leaf_24_clk_tap_west_1",
  "clkbuf_leaf_30_clk_tap_west_1",
  "clkbuf_leaf_31_clk_tap_west_1",
  "clkbuf_leaf_32_clk_tap_west_1",
  "clkbuf_leaf_33_clk_tap_west_1",
  "clkbuf_leaf_34_clk_tap_west_1",
  "clkbuf_leaf_35_clk_tap_west_1",
  "clkbuf_0_clk_tap_west_1",
  "clkbuf_3_1__f_clk_tap_west_1",
  "clkbuf_3_2__f_clk_tap_west_1",
  "clkbuf_3_3__f_clk_tap_west_1",
  "clkbuf_3_4__f_clk_tap_west_1",
  "clkbuf_3_6__f_clk_tap_west_1",
  "clkbuf_3_7__f_clk_tap_west_1",
  "clkload195",
  "clkload196",
  "clkload197",
  "clkload199",
  "clkload200",
  "clkload202",
  "clkload205",
  "clkload206",
  "u_line_left_g_bank_3__u_sram_u_macro_clock_buffer",
  "clknet_0_u_spline_left_g_bank0_u_gate_u_gate_copy2_split_112125",
  "clk_tap_west_1_pad1_0",
  "clk_tap_west_1_pad1_1",
  "clk_tap_west_1_pad1_2",
  "clk_tap_west_1_pad1_3",
  "fanout2554",
]
reason = "the grid stage moves the 60 clock buffers within 25 um of the west band's worst point by 14 to 42 um to spread their current, and legalization shifts one fanout buffer that the repair upsized"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The ECO takes the worst static drop to three quarters of the frozen
# database's ir_drop_mv, which was 11.59 mV (VSS) in run R13b's sign-off, at
# the same virus power and taps: 0.75 x 11.59 = 8.69 mV. Set it again from
# the start database's own run. The figure names only the worse rail, so
# scripts/ir_rails.py holds each rail to the same bar.
[[goal]]
figure = "ir_drop_mv"
max    = 8.69
