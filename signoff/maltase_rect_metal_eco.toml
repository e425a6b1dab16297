# ============================================================================
# maltase_rect_metal_eco.toml    Sign-off configuration of the metal ECO
# ============================================================================

include = ["signoff/maltase_rect.limits.toml", "signoff/maltase_rect.common.toml"]
design  = "design.json"

# The rehearsal's build folder, the spare stage's build it starts from and
# the frozen build (-D build=... -D spare=... -D frozen=...)
[vars]
build  = "build/maltase_rect_metal_eco"
spare  = "build/maltase_rect_spare"
frozen = "build/maltase_rect"

[files]
synth = "$frozen/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

# One buffer gives way to a spare inverter pair: only wires and vias change,
# on the layers listed
[frozen]
start  = "$spare/final.odb"
keep   = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
reason = "a metal-only change: one buffer's output is opened and a spare inverter pair takes its place"
