# ============================================================================
# clock_repair.tcl    Revision D timing repair on the balanced trees
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob -nocomplain flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}
source flow/maltase_rect_revd/checks.tcl

open_stage 4_2_balance
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_sdc $repair_limits
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_constraints
report_clock_tree 4_3_repair
save_stage 4_3_repair
report_stage 4_3_repair
