# ============================================================================
# eco_route.tcl    Routing of a routed database after an edit
# ============================================================================

# The end of an ECO stage: legalize with unchanged cells held, take the wires
# off every net whose cells are new, resized or moved (and any extra nets
# given), route them again, fill, and repair antennas in up to two rounds.
# Sourced by the stage scripts that edit a routed database after
# remove_fillers and global_route -start_incremental.
proc eco_route {snapshot nets_before extra_nets report_prefix} {
  global fill_cells diode_cell
  set held [hold_unchanged_cells $snapshot]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set touched [dict create]
  foreach net [concat [touched_nets $snapshot $nets_before] $extra_nets] {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  if {[dict size $touched] > 0} {
    eco_detailed_route ${report_prefix}_drc.rpt
  }
  for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    eco_detailed_route ${report_prefix}_drc.rpt
  }
  check_antennas -report_file ${report_prefix}_antenna.rpt
  check_placement -verbose
  check_macros
}
