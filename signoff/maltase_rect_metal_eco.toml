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

# One buffer gives way to a spare inverter pair. The check holds the masks
# that layers names unchanged, so it lists every mask above Metal3; the
# patch may change only Metal1 to Metal3, Via1 and Via2.
[frozen]
start  = "$spare/final.odb"
keep   = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change: one buffer's output is opened and a spare inverter pair takes its place"
