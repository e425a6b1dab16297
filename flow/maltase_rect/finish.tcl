# ============================================================================
# finish.tcl    Final database, DEF, netlist and constraints
# ============================================================================

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

# The grid ECO finishes its own chain's last stage
open_stage [expr {[info exists ::env(FINISH_IN)] ? $::env(FINISH_IN) : "6_8_sinks"}]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
extract_routed final
report_stage final none
