# ============================================================================
# hold.tcl    Revision D hold repair under one scan mode
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob -nocomplain flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

# The functional constraints cut tck and ring_clk from clk, while the scan
# modes time those paths on one clock, so each scan mode gets a hold pass of
# its own on the placed trees
open_stage $::env(HOLD_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_sdc $repair_limits
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect

save_stage $::env(HOLD_OUT)
report_stage $::env(HOLD_OUT)
