# ============================================================================
# maltase_rect_grid.toml    Sign-off configuration of the grid ECO
# ============================================================================

include = "signoff/maltase_rect.limits.toml"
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

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc  = ["constraints/scan_capture.sdc"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n", "trst_n"]
modes  = ["func"]
reason = "each reset port is asserted asynchronously and released through its own two-flop synchronizer"

# The bypass in each reset synchronizer hands the raw port to every register
# of its domain while test_mode is high.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n", "trst_n"]
modes  = ["scan_shift", "scan_capture"]
reason = "in the scan modes the tester drives every reset pin directly and changes a reset only while tck is stopped"

# ----------------------------------------------------------------------------
# Register ring and clk
# ----------------------------------------------------------------------------

# Flattening names each sync_cell's source register after the cell's input,
# so the toggles and levels go by u_ring.g_*_sync[*].u_sync.d_reg.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.g_write_request_sync[*].u_sync.d_reg", "u_ring.read_request*", "u_ring.height_request*", "u_ring.grid_lost*"]
reason = "request toggles and the grid_lost level from ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.g_write_ack_sync[*].u_sync.d_reg", "u_ring.read_ack*", "u_ring.height_ack*", "u_ring.g_event_sync[*].u_sync.d_reg", "u_ring.g_level_sync[*].u_sync.d_reg"]
reason = "acknowledge toggles, status event levels and status levels from clk to ring_clk"

# core_up is set one clk cycle after the clk domain leaves reset and only
# falls with that reset, so it is the clk domain's reset level seen by the
# ring side, which holds grid writes until it arrives
[[crossing]]
scheme = "reset"
from   = ["u_ring.core_up_reg"]
reason = "the clk domain's reset level to ring_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.write_hold_*", "u_ring.read_hold_*", "u_ring.height_hold*"]
reason = "address, data and height words held in ring_clk registers until clk has seen the request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.read_data_core*"]
reason = "grid read data held in clk registers until ring_clk has seen the acknowledge toggle"

# ----------------------------------------------------------------------------
# TAP and memory BIST
# ----------------------------------------------------------------------------

# The handshake registers sit at the top level once flattened, named after
# the nets between u_tap and u_mbist; bist_busy is merged into bist_active.
[[crossing]]
scheme = "synchroniser"
from   = ["bist_request_reg"]
reason = "BIST start request from tck to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_acknowledge_reg", "bist_active_reg", "bist_done_reg", "u_mbist.g_line_compare[*].u_compare.fail_reg", "u_mbist.g_grid_compare[*].u_compare.fail_reg"]
reason = "BIST acknowledge, busy, done and per-macro fail levels from clk to tck, each stable while the TAP reads it"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added after the floorplan"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

# The sources, the chip's six landing points a rail, stand in the locked
# limits.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# The virus run writes each line-buffer bank only every fourth cycle, so each
# bank gets the power of a write in every cycle on top. The typical Liberty
# gives 58.92 pJ on A_CLK for a write (A_MEN, A_WEN, not A_REN), and
# 58.92 pJ x 106 MHz = 6.25 mW.
macro_mw.RM_IHPSG13_2P_1024x32_c2_bm_bist = 6.25
