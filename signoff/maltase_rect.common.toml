# ============================================================================
# maltase_rect.common.toml    Modes, crossings and power of every configuration
# ============================================================================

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

# The specification's margins, left in every mode and corner so that later
# work on the same database does not reopen timing
[[goal]]
figure = "setup_slack_ns"
min    = 0.05

[[goal]]
figure = "hold_slack_ns"
min    = 0.02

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

# core_up in the ring node and bist_ready in the BIST are each set one clk
# cycle after the clk domain leaves reset and only fall with that reset, so
# each is that reset's level: the ring side holds grid accesses and the TAP
# holds start requests until it arrives. Synthesis merges the two registers
# into bist_ready_reg.
[[crossing]]
scheme = "reset"
from   = ["bist_ready_reg"]
reason = "the clk domain's reset level to ring_clk and to tck, each through a two-flop synchronizer"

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

# The virus window holds interior rows only, where port B reads every
# line-buffer bank of both eyes in every cycle
[[goal]]
figure = "bench_bank_read_pct"
min    = 99.5

# The sources, the chip's six landing points a rail, stand in the locked
# limits.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"

# Each eye writes one word every fourth cycle, spread over its four banks,
# so the virus run writes a bank in one cycle of sixteen on average. Each
# bank gets the power of a write in every cycle on top, which leaves the
# load one sixteenth of a write above a write in every cycle. The typical
# Liberty gives 58.92 pJ on A_CLK for a write (A_MEN, A_WEN, not A_REN), and
# 58.92 pJ x 106 MHz = 6.25 mW. Reads need no addition, since the run reads
# every bank in every cycle of the window.
macro_mw.RM_IHPSG13_2P_1024x32_c2_bm_bist = 6.25
