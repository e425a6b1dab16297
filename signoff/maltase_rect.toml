# ============================================================================
# maltase_rect.toml    Sign-off configuration of maltase_rect
# ============================================================================

include = ["signoff/maltase_rect.limits.toml", "signoff/maltase_rect.common.toml"]
design  = "design.json"

# The build folder of the layout under judgement (-D build=...)
[vars]
build = "build/maltase_rect"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"
