# ============================================================================
# eco.tcl    Timing and electrical repair on the routed database
# ============================================================================

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

open_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Detours around the macros left some routed nets with two to three times
# the estimated capacitance, so the last repair works from the extraction
extract_routed 6_1_routed
report_stage 6_1_routed none

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set snapshot  [instance_snapshot]
set nets_before [instance_nets]
remove_fillers
global_route -start_incremental

# Clock skew from the extracted tree. Balanced on a global route, the tree
# came out 0.88 ns wide once routed (run R07), with the estimate's late
# branches early and its early ones late.
balance_tree_skew clk_core clk_core $tree_skew_target $balance_stage $balance_buffer eco

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
# Only new and resized cells move in legalization
set held [hold_unchanged_cells $snapshot]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# New, resized and moved cells lose the wires of their nets
set touched [touched_nets $snapshot $nets_before]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
if {[llength $touched] > 0} {
  eco_detailed_route $report_dir/6_eco_drc.rpt
}

for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  eco_detailed_route $report_dir/6_eco_drc.rpt
}
check_antennas -report_file $report_dir/6_eco_antenna.rpt

check_placement -verbose
check_macros
save_stage 6_eco

extract_routed 6_eco
report_stage 6_eco none
