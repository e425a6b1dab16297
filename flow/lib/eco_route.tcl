# ============================================================================
# eco_route.tcl    Antenna rounds, and the routing of a routed database
#                  after an edit
# ============================================================================

# Diodes go in where a routed net still breaks the ratio, and the router
# mends the touched nets, in up to two rounds; route is the routing command
# as a list. The last check writes its report.
proc antenna_rounds {route report} {
  global fill_cells diode_cell
  for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    {*}$route
  }
  check_antennas -report_file $report
}

# Nets on a non-default rule: the clk trunk. An ECO routes them again whole.
# When the router mended only part of such a net near a pin, it wrote some
# of the net's Metal4 segments back as points, and ten trunk nets were left
# open at sign-off while its own check passed them (run R13, first
# attempt); nets that it routes from scratch come out whole.
proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# The end of an ECO stage, after remove_fillers, global_route
# -start_incremental and the edits: legalize with unchanged cells held, take
# the wires off every net whose cells are new, resized or moved (and any
# extra nets given), route them again, fill, and run the antenna rounds.
# Reports go to report_prefix with _congestion, _drc and _antenna added.
proc eco_route {snapshot nets_before extra_nets report_prefix} {
  global fill_cells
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
  global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt

  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  # After an extraction in this session the router runs even with no net
  # to route, to mend the reordered wires (run R14b: a repair round that
  # routed nothing saved 16,265 Metal2 minimum-area violations)
  if {[dict size $touched] > 0 || $::wires_reordered} {
    eco_detailed_route ${report_prefix}_drc.rpt
  }
  antenna_rounds [list eco_detailed_route ${report_prefix}_drc.rpt] ${report_prefix}_antenna.rpt
  check_placement -verbose
  check_macros
}
