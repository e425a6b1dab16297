# ============================================================================
# maltase_rect_spare.toml    Sign-off configuration of the spare stage
# ============================================================================

include = ["signoff/maltase_rect.limits.toml", "signoff/maltase_rect.common.toml"]
design  = "design.json"

# The spare stage's build folder, the grid ECO's build it starts from and
# the frozen build (-D build=... -D grid=... -D frozen=...)
[vars]
build  = "build/maltase_rect_spare"
grid   = "build/maltase_rect_grid"
frozen = "build/maltase_rect"

# The stage changes no logic, so the frozen synthesis stays the reference
[files]
synth = "$frozen/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# Spare groups and decap go into free sites of the grid ECO's final
# database. Every cell of that database keeps its place, its master and its
# connections, and the clock tree is the grid ECO's.
[frozen]
start  = "$grid/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare groups are new cells with tied inputs and open outputs that no function reaches, and the clock tree check counts their flip-flops as added registers"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The grid ECO's goal stands: three quarters of the frozen database's 11.59
# mV (run R13b), 0.75 x 11.59 = 8.69 mV, on each rail by scripts/ir_rails.py
[[goal]]
figure = "ir_drop_mv"
max    = 8.69
