# ============================================================================
# maltase_rect_revc.toml    Sign-off configuration of revision C
# ============================================================================

include = ["signoff/maltase_rect.limits.toml", "signoff/maltase_rect.common.toml"]
design  = "$source/design.json"

# Revision C's build folder, its patched sources, and revision B's build,
# whose database it replaces on the chip (-D build=... -D source=...
# -D revb=...)
[vars]
build  = "build/maltase_rect_revc"
source = "build/maltase_rect_revc/source"
revb   = "build/maltase_rect_revb"

# Revision C has its own synthesis, which is the reference
[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# Revision C is laid out anew on every layer, so no cell, wire or mask is
# held. Only what the chip sees of the block is compared with revision B's
# final database.
[frozen]
start  = "$revb/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "an all-layer revision that the chip takes in revision B's place: the die, the core, the ports, the pin shapes and their order on each edge stay revision B's"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Revision C's own targets, each at or better than revision B's figure of
# run R20 (139.14 mW, 8.37 mV on VSS, +0.084 ns setup, +0.024 ns hold). The
# common goals on the slacks stand beside these.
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
