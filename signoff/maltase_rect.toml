# ============================================================================
# maltase_rect.toml    Sign-off configuration of maltase_rect
# ============================================================================

include = "signoff/maltase_rect.limits.toml"
design  = "design.json"

# The build folder of the layout under judgement (-D build=...)
[vars]
build = "build/maltase_rect"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.write_request*", "u_ring.read_request*", "u_ring.height_request*", "u_ring.grid_lost*"]
reason = "request toggles and the grid_lost level from ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.write_ack*", "u_ring.read_ack*", "u_ring.height_ack*", "u_ring.event_level*", "u_ring.level_core*", "rst_n_core"]
reason = "acknowledge toggles, status event toggles, status levels and the clk domain's reset from clk to ring_clk"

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

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_request*"]
reason = "BIST start request from tck to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_acknowledge*", "u_mbist.bist_busy*", "u_mbist.bist_macro_done*", "u_mbist.bist_macro_fail*"]
reason = "BIST acknowledge, busy and per-macro results from clk to tck, each a level that is stable while the TAP reads it"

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

# The supply enters from the chip's TopMetal2 trunks at six taps a rail, three
# on each leg's centreline. Each point is the centre of the net's TopMetal1
# strap nearest the tap.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
sources.VDD = [
  ["TopMetal1",  784.8,  390.0],
  ["TopMetal1",  784.8, 1170.0],
  ["TopMetal1",  784.8, 1951.0],
  ["TopMetal1",  624.8,  480.0],
  ["TopMetal1", 1904.8,  480.0],
  ["TopMetal1", 3104.8,  480.0],
]
sources.VSS = [
  ["TopMetal1",  744.8,  390.0],
  ["TopMetal1",  744.8, 1170.0],
  ["TopMetal1",  744.8, 1951.0],
  ["TopMetal1",  584.8,  480.0],
  ["TopMetal1", 1864.8,  480.0],
  ["TopMetal1", 3144.8,  480.0],
]

# The virus run writes each line-buffer bank only every fourth cycle, so each
# bank gets the power of a write in every cycle on top. The typical Liberty
# gives 58.92 pJ on A_CLK for a write (A_MEN, A_WEN, not A_REN), and
# 58.92 pJ x 106 MHz = 6.25 mW.
macro_mw.RM_IHPSG13_2P_1024x32_c2_bm_bist = 6.25
