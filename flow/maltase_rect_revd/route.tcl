# ============================================================================
# route.tcl    Revision D global route, antennas, fill and detailed route
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob -nocomplain flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

open_stage 4_6_decap
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_sdc $repair_limits

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity held back on the lower layers keeps Metal2 uncrowded, which cuts
# the detailed router's time by half
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/5_1_congestion.rpt

estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose

global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
save_stage 5_1_global_route
report_stage 5_1_global_route global_routing

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill goes in before detailed routing, so the router sees the final rows
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1

# Routed wires differ from the global route, so diodes go in again where a
# net still breaks the ratio, and the router mends the touched nets
antenna_rounds [list detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1] \
  $report_dir/5_route_antenna.rpt

save_stage 5_route
