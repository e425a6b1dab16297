# ============================================================================
# spares.tcl    Spare groups and decap placed before routing
# ============================================================================

# Boxes are {x0 y0 x1 y1} and points {x y}, in dbu unless named _um.

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc box_dbu {box_um} {
  return [lmap value $box_um {ord::microns_to_dbu $value}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc master_area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# clk trunk ahead of the tree
# ----------------------------------------------------------------------------

# Vertices of the path that the tree stage's trunk_points takes: the same
# candidate paths, the shortest whose repeaters all miss the macros
proc trunk_path {x0 y0 x1 y1 spacing} {
  set boxes [macro_keepouts]
  set clearance [ord::microns_to_dbu 20]
  set paths [list [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]] \
                  [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]]]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach x [list [expr {$bx0 - $clearance}] [expr {$bx1 + $clearance}]] {
      lappend paths [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
    }
    foreach y [list [expr {$by0 - $clearance}] [expr {$by1 + $clearance}]] {
      lappend paths [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
    }
  }
  set best [list {} [lindex $paths 0]]
  foreach vertices $paths {
    set length 0
    foreach a [lrange $vertices 0 end-1] b [lrange $vertices 1 end] {
      incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
    lassign [polyline_points $vertices $count] length points
    set clear 1
    foreach point $points {
      if {[point_in_keepout {*}$point $boxes]} {
        set clear 0
        break
      }
    }
    if {$clear && ([lindex $best 0] eq "" || $length < [lindex $best 0])} {
      set best [list $length $vertices]
    }
  }
  return [lindex $best 1]
}

# Paths from a trunk net at (x, y) to its parts, split as trunk_fanout splits
# them wherever the parts outnumber the fanout limit
proc trunk_fanout_paths {x y parts spacing} {
  global cts_fanout_limit
  if {[llength $parts] <= $cts_fanout_limit} {
    return [lmap part $parts {trunk_path $x $y [lindex $part 2] [lindex $part 3] $spacing}]
  }
  set xs [lmap part $parts {lindex $part 2}]
  set ys [lmap part $parts {lindex $part 3}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 2 : 3}]
  set parts [lsort -integer -index $axis $parts]
  set half [expr {[llength $parts] / 2}]
  set paths {}
  foreach members [list [lrange $parts 0 [expr {$half - 1}]] [lrange $parts $half end]] {
    lassign [parts_centre $members] hub_x hub_y
    lappend paths [trunk_path $x $y $hub_x $hub_y $spacing] {*}[trunk_fanout_paths $hub_x $hub_y $members $spacing]
  }
  return $paths
}

# Keepout boxes of the clk trunk that the tree stage will build from the
# placed sinks (revision A's tree rules): the root at the test clock mux, a
# hub above it, one hub in each part of the L, a tap at the centre of each
# group of register sinks and at each clock gate copy, and the trunk's runs
# between them with their repeaters, each run grown by the clearance
proc trunk_keepouts {clearance} {
  global clock_pin_cells tap_sinks trunk_spacing
  set block [ord::get_db_block]
  set spacing [ord::microns_to_dbu $trunk_spacing]
  set clk_mux [$block findInst [lindex $clock_pin_cells 0]]

  # The tree stage takes the macros' clock pins off the net first
  set regions [dict create west {} corner {} south {}]
  set gates {}
  foreach iterm [[[$clk_mux findITerm X] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
    if {[string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      dict lappend regions [point_region {*}[iterm_centre $iterm]] $iterm
    }
  }

  set parts {}
  dict for {region iterms} $regions {
    foreach group [split_sinks $iterms $tap_sinks] {
      lassign [iterms_centre $group] x y
      lappend parts [list tap $region $x $y]
    }
  }
  foreach gate $gates {
    set by_region [dict create]
    foreach iterm [[clock_cell_output $gate] getITerms] {
      if {![$iterm isOutputSignal]} {
        dict lappend by_region [point_region {*}[iterm_centre $iterm]] $iterm
      }
    }
    dict for {region members} $by_region {
      foreach group [split_sinks $members $tap_sinks] {
        lassign [free_point {*}[iterms_centre $group]] x y
        lappend parts [list gate [point_region $x $y] $x $y]
      }
    }
  }

  lassign [$clk_mux getLocation] mux_x mux_y
  set root_x [expr {$mux_x + [[$clk_mux getMaster] getWidth] / 2}]
  set root_y [expr {$mux_y + [ord::microns_to_dbu 3.78]}]
  set hubs [dict create]
  foreach region {west corner south} {
    set members [lsearch -all -inline -index 1 $parts $region]
    if {[llength $members] > 0} {
      dict set hubs $region [parts_centre $members]
    }
  }
  set hub_ys [lmap region [dict keys $hubs] {expr {$region eq "west" ? [continue] : [lindex [dict get $hubs $region] 1]}}]
  set hub_y [expr {round([tcl::mathop::+ {*}$hub_ys] / double([llength $hub_ys]))}]

  set paths [list [trunk_path $root_x $root_y $root_x $hub_y $spacing]]
  dict for {region point} $hubs {
    lassign $point region_x region_y
    lappend paths [trunk_path $root_x $hub_y $region_x $region_y $spacing]
    lappend paths {*}[trunk_fanout_paths $region_x $region_y [lsearch -all -inline -index 1 $parts $region] $spacing]
  }

  # The router may take either corner between two repeaters, so both are
  # kept clear
  set boxes {}
  foreach vertices $paths {
    set length 0
    foreach a [lrange $vertices 0 end-1] b [lrange $vertices 1 end] {
      incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
    set points [concat [lrange $vertices 0 0] [lindex [polyline_points $vertices $count] 1] [lrange $vertices end end]]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      lassign $a ax ay
      lassign $b bx by
      foreach run [list [list $ax $ay $bx $ay] [list $bx $ay $bx $by] [list $ax $ay $ax $by] [list $ax $by $bx $by]] {
        lassign $run x0 y0 x1 y1
        lappend boxes [box_grow [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                                      [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] $clearance]
      }
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Lattice points, each moved by up to a shift where it falls in a keepout.
# Returns {centres dropped}, the dropped points in um.
proc spare_lattice {pitch shift keepouts} {
  global spare_edge_clearance spare_macro_clearance
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edge [ord::microns_to_dbu $spare_edge_clearance]
  set notch [box_dbu [notch_box]]
  set blocked [list [box_grow $notch $edge] {*}$keepouts]
  foreach inst [block_macros] {
    lappend blocked [box_grow [inst_box $inst] [ord::microns_to_dbu $spare_macro_clearance]]
  }
  set offsets [list {0 0} [list $shift 0] [list -$shift 0] [list 0 $shift] [list 0 -$shift] \
                 [list $shift $shift] [list -$shift $shift] [list $shift -$shift] [list -$shift -$shift]]
  set centres {}
  set dropped {}
  for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
    for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
      set found 0
      foreach offset $offsets {
        lassign $offset dx dy
        set cx [expr {$x + $dx}]
        set cy [expr {$y + $dy}]
        if {$cx < $edge || $cy < $edge || $cx > [$die xMax] - $edge || $cy > [$die yMax] - $edge} continue
        set point [list $cx $cy [expr {$cx + 1}] [expr {$cy + 1}]]
        if {[lsearch -exact [lmap box $blocked {box_overlaps $point $box}] 1] < 0} {
          lappend centres [list $cx $cy]
          set found 1
          break
        }
      }
      if {!$found && ![box_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $notch]} {
        lappend dropped [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      }
    }
  }
  return [list $centres $dropped]
}

# Every cell of one group as {master_name index}, widest first
proc spare_group_members {} {
  global spare_group_cells spare_tie_low spare_tie_high
  set cells {}
  foreach {master_name count} $spare_group_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $master_name $index]
    }
  }
  lappend cells [list $spare_tie_low 0] [list $spare_tie_high 0]
  return [lsort -decreasing -command {apply {{a b} {
    expr {[[[ord::get_db] findMaster [lindex $a 0]] getWidth] - [[[ord::get_db] findMaster [lindex $b 0]] getWidth]}
  }}} $cells]
}

# One group around a centre: its cells abut in rows of at most row_length,
# the rows centred on the point and stacked outwards from its row, each
# cell in its row's orientation. Inputs go to the group's own tie cells.
# Returns the group's line of the group table.
proc place_spare_group {name cx cy row_length} {
  global spare_tie_low spare_tie_high spare_low_cells
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_of [dict create]
  foreach row [$block getRows] {
    dict set row_of [[$row getBBox] yMin] $row
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # Cells by row
  set lines {}
  set line {}
  set width 0
  foreach cell [spare_group_members] {
    set cell_width [[$db findMaster [lindex $cell 0]] getWidth]
    if {[llength $line] > 0 && $width + $cell_width > $row_length} {
      lappend lines [list $width $line]
      set line {}
      set width 0
    }
    lappend line $cell
    incr width $cell_width
  }
  lappend lines [list $width $line]

  set base_y [tcl::mathfunc::min {*}[dict keys $row_of]]
  set centre_row [expr {($cy - $base_y) / $row_height}]
  set low  [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set boxes {}
  set members {}
  foreach entry $lines step {0 1 -1 2 -2 3 -3} {
    if {$entry eq ""} break
    lassign $entry width line
    set y [expr {$base_y + ($centre_row + $step) * $row_height}]
    if {![dict exists $row_of $y]} {
      flow_fail "spare group $name at ([ord::dbu_to_microns $cx], [ord::dbu_to_microns $cy]) has no row at y [ord::dbu_to_microns $y]"
    }
    set row [dict get $row_of $y]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($cx - $width / 2 - $origin) / $site_width) * $site_width}]
    foreach cell $line {
      lassign $cell master_name index
      set master [$db findMaster $master_name]
      set short [string map {sg13g2_ ""} $master_name]
      set inst [odb::dbInst_create $block $master ${name}_${short}_$index]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend boxes [inst_box $inst]
      lappend members $short
      incr x [$master getWidth]
      if {$master_name eq $spare_tie_low} {
        [$inst findITerm L_LO] connect $low
      } elseif {$master_name eq $spare_tie_high} {
        [$inst findITerm L_HI] connect $high
      } else {
        set net [expr {$master_name in $spare_low_cells ? $low : $high}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
    }
  }
  set extent [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
                   [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
  return [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %4d  %s" $name [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] \
    {*}[lmap value $extent {ord::dbu_to_microns $value}] [llength $members] [join [lsort $members] " "]]
}

proc write_table {path header lines} {
  set channel [open $path w]
  puts $channel $header
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Free sites of a legal placement, row by row: a dict from a row's y to its
# free spans {x0 x1 orient origin site}, every x on the row's site grid
proc free_spans {} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [inst_box $blockage]
    }
  }
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach blocked $hard {
      lassign $blocked bx0 by0 bx1 by1
      if {$y >= $by0 && $y < $by1} {
        lappend cuts [list $bx0 $bx1]
      }
    }
    set cuts [lsort -integer -index 0 $cuts]
    set site   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set start  [$box xMin]
    foreach cut [concat $cuts [list [list [$box xMax] [$box xMax]]]] {
      lassign $cut cut_x0 cut_x1
      if {$cut_x1 <= $start} continue
      set end [expr {min($cut_x0, [$box xMax])}]
      set x0 [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
      set x1 [expr {$origin + (($end - $origin) / $site) * $site}]
      if {$x1 > $x0} {
        dict lappend free $y [list $x0 $x1 [$row getOrient] $origin $site]
      }
      set start [expr {max($start, $cut_x1)}]
      if {$start >= [$box xMax]} break
    }
  }
  return $free
}

# Take x0..x1 out of row y's free spans
proc take_span {free_name y x0 x1} {
  upvar $free_name free
  set next {}
  foreach span [dict get $free $y] {
    lassign $span span_x0 span_x1 orient origin site
    if {$x1 <= $span_x0 || $x0 >= $span_x1} {
      lappend next $span
      continue
    }
    if {$x0 > $span_x0} {
      lappend next [list $span_x0 $x0 $orient $origin $site]
    }
    if {$x1 < $span_x1} {
      lappend next [list $x1 $span_x1 $orient $origin $site]
    }
  }
  dict set free $y $next
}
