# ============================================================================
# eco.tcl    Scripted ECO on the routed database
# ============================================================================

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

open_stage 5_route

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# None yet. An edit removes fill where it places cells, routes incrementally
# with global_route -start_incremental and -end_incremental, destroys the
# wires of every touched net, runs detailed_route and fills again.

check_placement -verbose
check_macros
save_stage 6_eco
