# ============================================================================
# maltase_rect_revd.toml    Sign-off configuration of revision D
# ============================================================================

include = ["signoff/maltase_rect.limits.toml", "signoff/maltase_rect.common.toml"]
design  = "$source/design.json"

# The build folder, its patched sources, and revision C's floorplan database
# built from release 1.3's commit (-D build=... -D source=... -D reference=...)
[vars]
build     = "build/maltase_rect_revd"
source    = "build/maltase_rect_revd/source"
reference = "build/revc_reference/build/maltase_rect_revc"

# Revision D has its own synthesis, which is the reference
[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# Revision D is laid out anew on every layer, so no cell, wire or mask is
# held. Only what the chip sees of the block is compared with revision C's
# floorplan database.
[frozen]
start  = "$reference/2_1_floorplan.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "an all-layer revision that the chip takes in revision C's place: the die, the ports, the pin shapes and their order on each edge stay revision C's"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Revision C's targets, which revision D keeps. The common goals on the
# slacks stand beside these.
[[goal]]
figure = "power_mw"
max    = 131.0

[[goal]]
figure = "ir_drop_mv"
max    = 8.37

[[goal]]
figure = "setup_slack_ns"
min    = 0.10

[[goal]]
figure = "hold_slack_ns"
min    = 0.04
