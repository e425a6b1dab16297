# ============================================================================
# maltase_rect_revb.toml    Sign-off configuration of revision B
# ============================================================================

include = ["signoff/maltase_rect.limits.toml", "signoff/maltase_rect.common.toml"]
design  = "$source/design.json"

# Revision B's build folder, its patched sources, and the spare stage's and
# frozen builds of revision A (-D build=... -D source=... -D spare=...
# -D frozen=...)
[vars]
build  = "build/maltase_rect_revb"
source = "build/maltase_rect_revb/source"
spare  = "build/maltase_rect_spare"
frozen = "build/maltase_rect"

# Revision B changes the function, so its own synthesis is the reference
[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# Revision B is made from spare cells in metal alone on revision A's
# database. Logic is not kept, since the function changes. The check holds
# every mask that layers names: the patch routes on Metal2 and Metal3, but a
# held net that blocks it is routed again there too, and such a net may
# have run on Metal4 and Metal5, so the masks held are those above Metal5.
[frozen]
start  = "$spare/final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only revision: spare cells of revision A's groups are wired into four registers' D nets, their nets and the held nets that blocked them are routed again on Metal2 and Metal3, and no mask above Metal5 changes"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The spare stage's goal stands for the database handed on
[[goal]]
figure = "ir_drop_mv"
max    = 8.69
