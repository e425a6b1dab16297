# ============================================================================
# grid_eco.tcl    Added grid straps and spread clock buffers
# ============================================================================

source flow/maltase_rect/setup.tcl
source flow/maltase_rect/grid_eco_settings.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc step_done {name} {
  global report_dir grid_out
  set now [clock seconds]
  set line [format "%-30s %6.1f min" $name [expr {($now - $::step_start) / 60.0}]]
  set ::step_start $now
  puts "grid_eco: $line"
  set channel [open $report_dir/${grid_out}_steps.rpt a]
  puts $channel $line
  close $channel
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# What is left of low..high once every cut {low high} is taken out
proc cut_intervals {low high cuts} {
  set free [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set next {}
    foreach span $free {
      lassign $span span_low span_high
      if {$cut_high <= $span_low || $cut_low >= $span_high} {
        lappend next $span
        continue
      }
      if {$cut_low > $span_low} {
        lappend next [list $span_low $cut_low]
      }
      if {$cut_high < $span_high} {
        lappend next [list $cut_high $span_high]
      }
    }
    set free $next
  }
  return $free
}

# Wire boxes {x0 y0 x1 y1} of one net's grid on one layer
proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Boxes on one layer of every via of one net's grid
proc via_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      lassign [$box getViaXY] x y
      foreach part [[$box getBlockVia] getBoxes] {
        if {[$part getTechLayer] ne "NULL" && [[$part getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# The grid's own via between two layers for a crossing of two widths, found
# by pdngen's name for it, so that new crossings get the same cut arrays
proc grid_via {bottom top width height {required 1}} {
  set pattern "via${bottom}_${top}_${width}_${height}_*"
  foreach via [[ord::get_db_block] getVias] {
    if {[string match $pattern [$via getName]]} {
      return $via
    }
  }
  if {$required} {
    flow_fail "the grid has no via named like $pattern"
  }
  return NULL
}

# Routing obstructions on one layer
proc layer_obstructions {layer_name} {
  set boxes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc macro_keepouts {halo} {
  set boxes {}
  foreach inst [block_macros] {
    set box [$inst getBBox]
    lappend boxes [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halo]
  }
  return $boxes
}

# Straps to add for one net inside an area: a twin of each strap of the
# grid's width at each shift across the strap, cut back from the other net's
# shapes and the blocked boxes. Boxes in DBU.
proc plan_straps {net_name other_name layer_name width shifts area blocked} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set half [expr {$width / 2}]
  set spacing [$layer getSpacing $width]
  foreach box [concat [strap_boxes $other_name $layer_name] [via_boxes $other_name $layer_name]] {
    lappend blocked [grow $box $spacing]
  }
  lassign $area area_x0 area_y0 area_x1 area_y1
  set straps {}
  foreach box [strap_boxes $net_name $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$vertical} {
      lassign [list $x0 $x1 $y0 $y1 $area_x0 $area_x1 $area_y0 $area_y1] across0 across1 along0 along1 \
        area_across0 area_across1 area_along0 area_along1
    } else {
      lassign [list $y0 $y1 $x0 $x1 $area_y0 $area_y1 $area_x0 $area_x1] across0 across1 along0 along1 \
        area_across0 area_across1 area_along0 area_along1
    }
    if {$across1 - $across0 != $width} continue
    foreach shift $shifts {
      set centre [expr {($across0 + $across1) / 2 + $shift}]
      set low  [expr {max($along0, $area_along0)}]
      set high [expr {min($along1, $area_along1)}]
      if {$centre - $half < $area_across0 || $centre + $half > $area_across1 || $low >= $high} continue
      set cuts {}
      foreach block $blocked {
        lassign $block bx0 by0 bx1 by1
        if {$vertical && $bx0 < $centre + $half && $bx1 > $centre - $half} {
          lappend cuts [list $by0 $by1]
        } elseif {!$vertical && $by0 < $centre + $half && $by1 > $centre - $half} {
          lappend cuts [list $bx0 $bx1]
        }
      }
      foreach span [cut_intervals $low $high $cuts] {
        lassign $span span_low span_high
        if {$vertical} {
          lappend straps [list [expr {$centre - $half}] $span_low [expr {$centre + $half}] $span_high]
        } else {
          lappend straps [list $span_low [expr {$centre - $half}] $span_high [expr {$centre + $half}]]
        }
      }
    }
  }
  return [lsort -unique $straps]
}

# Full crossings of upright straps over flat ones, as {x y flat_width}
proc crossings {upright flat} {
  set points {}
  foreach top $upright {
    lassign $top tx0 ty0 tx1 ty1
    foreach bottom $flat {
      lassign $bottom bx0 by0 bx1 by1
      if {$bx0 <= $tx0 && $bx1 >= $tx1 && $by0 >= $ty0 && $by1 <= $ty1} {
        lappend points [list [expr {($tx0 + $tx1) / 2}] [expr {($by0 + $by1) / 2}] [expr {$by1 - $by0}]]
      }
    }
  }
  return $points
}

proc bin_keys {layer_name box size} {
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set column [expr {$x0 / $size}]} {$column <= $x1 / $size} {incr column} {
    for {set row [expr {$y0 / $size}]} {$row <= $y1 / $size} {incr row} {
      lappend keys "$layer_name $column $row"
    }
  }
  return $keys
}

# Signal nets with a wire or via that overlaps a shape, or comes closer to
# it than the layer's spacing for the shape's width. A via is taken as its
# outline on both of its metal layers.
proc nets_near {shapes} {
  set tech  [ord::get_db_tech]
  set size  [ord::microns_to_dbu 10]
  set bins  [dict create]
  set reach {}
  foreach {layer_name box} $shapes {
    lassign $box x0 y0 x1 y1
    set width  [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set grown [grow $box [[$tech findLayer $layer_name] getSpacing $width $length]]
    foreach key [bin_keys $layer_name $grown $size] {
      dict lappend bins $key $grown
    }
    set reach [expr {$reach eq "" ? $grown : [list [expr {min([lindex $reach 0], [lindex $grown 0])}] \
      [expr {min([lindex $reach 1], [lindex $grown 1])}] [expr {max([lindex $reach 2], [lindex $grown 2])}] \
      [expr {max([lindex $reach 3], [lindex $grown 3])}]]}]
  }
  set found {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set hit 0
    $paths begin [$net getWire]
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![overlaps $box $reach]} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer_name $layers {
          foreach key [bin_keys $layer_name $box $size] {
            if {![dict exists $bins $key]} continue
            foreach grown [dict get $bins $key] {
              if {[overlaps $box $grown]} {
                set hit 1
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

proc clock_buffer {inst} {
  global grid_eco_clock_names
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern $grid_eco_clock_names {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

set grid_in  $::env(GRID_IN)
set grid_out $::env(GRID_OUT)
if {![file exists $grid_in]} {
  flow_fail "start database $grid_in not found"
}
file delete $report_dir/${grid_out}_steps.rpt
set ::step_start [clock seconds]

read_views
read_db $grid_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use_cells
puts "opened $grid_in"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set areas {}
foreach {name box} $grid_eco_strap_boxes {
  set area [lmap value $box {ord::microns_to_dbu $value}]
  dict for {other other_area} $areas {
    if {[overlaps $area $other_area]} {
      flow_fail "strap boxes $name and $other overlap"
    }
  }
  dict set areas $name $area
}
step_done open

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------

set top_layer  [$tech findLayer $grid_top_layer]
set m5_layer   [$tech findLayer Metal5]
set top_width  [ord::microns_to_dbu $top_strap_width]
set m5_width   [ord::microns_to_dbu $m5_strap_width]
set rail       [ord::microns_to_dbu $rail_width]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top_shifts [lmap shift $grid_eco_top_shifts {ord::microns_to_dbu $shift}]
set m5_shifts  [lmap shift $grid_eco_m5_shifts {ord::microns_to_dbu $shift}]
foreach shift $m5_shifts {
  if {$shift % $row_height != 0} {
    flow_fail "Metal5 shift [ord::dbu_to_microns $shift] um is not a whole number of rows"
  }
}
set top_blocked [layer_obstructions $grid_top_layer]
set m5_blocked  [concat [layer_obstructions Metal5] [macro_keepouts [ord::microns_to_dbu $macro_halo]]]

# Metal5 tracks a strap takes: those whose minimum-width wire would break
# the wide-metal spacing to it
set m5_tracks [[$block findTrackGrid $m5_layer] getGridY]
set m5_reach  [expr {$m5_width / 2 + [$m5_layer getSpacing $m5_width] + [$m5_layer getWidth] / 2}]

set stack_vias {}
foreach level {1 2 3 4} {
  lappend stack_vias [grid_via $level [expr {$level + 1}] $top_width $rail]
}
lappend stack_vias [grid_via 5 6 $top_width $rail]

# A new strap joins only its own net's straps and rails where it crosses
# them. A Metal5 strap must tie at least two TopMetal1 straps together and a
# TopMetal1 strap must meet a strap or a rail, or it is left out.
set new_shapes {}
set strap_report {}
set track_total 0
set via_total 0
set skipped_joints 0
dict for {name area} $areas {
  foreach {net_name other_name} {VDD VSS VSS VDD} {
    set net   [$block findNet $net_name]
    set tops  [plan_straps $net_name $other_name $grid_top_layer $top_width $top_shifts $area $top_blocked]
    set flats [plan_straps $net_name $other_name Metal5 $m5_width $m5_shifts $area $m5_blocked]
    set old_tops  [strap_boxes $net_name $grid_top_layer]
    set old_flats [strap_boxes $net_name Metal5]
    set rails {}
    foreach box [strap_boxes $net_name Metal1] {
      if {[lindex $box 3] - [lindex $box 1] == $rail} {
        lappend rails $box
      }
    }

    set rail_joints {}
    foreach strap $tops {
      foreach rail_box $rails {
        lassign $rail_box x0 y0 x1 y1
        if {$x0 <= [lindex $strap 0] && $x1 >= [lindex $strap 2] && $y0 >= [lindex $strap 1] && $y1 <= [lindex $strap 3]} {
          dict lappend rail_joints $strap [list [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
    }
    set flats [lmap strap $flats {expr {[llength [crossings [concat $old_tops $tops] [list $strap]]] >= 2 ? $strap : [continue]}}]
    set tops  [lmap strap $tops {expr {[llength [crossings [list $strap] [concat $old_flats $flats]]] || [dict exists $rail_joints $strap] ? $strap : [continue]}}]
    set joints [concat [crossings $tops [concat $old_flats $flats]] [crossings $old_tops $flats]]

    set swire [odb::dbSWire_create $net ROUTED]
    foreach strap $tops {
      odb::dbSBox_create $swire $top_layer {*}$strap STRIPE
      lappend strap_report [format "%-11s %-3s %-9s x %8.2f to %8.2f  y %8.2f to %8.2f" $name $net_name \
        $grid_top_layer {*}[lmap value [list [lindex $strap 0] [lindex $strap 2] [lindex $strap 1] [lindex $strap 3]] {ord::dbu_to_microns $value}]]
      if {![dict exists $rail_joints $strap]} continue
      foreach point [dict get $rail_joints $strap] {
        lassign $point x y
        foreach via $stack_vias {
          odb::dbSBox_create $swire $via $x $y STRIPE
          foreach part [$via getBoxes] {
            if {[[$part getTechLayer] getType] eq "ROUTING"} {
              lappend new_shapes [[$part getTechLayer] getName] \
                [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
          }
          incr via_total
        }
      }
    }
    foreach strap $flats {
      odb::dbSBox_create $swire $m5_layer {*}$strap STRIPE
      lappend new_shapes Metal5 $strap
      set centre [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}]
      set tracks 0
      foreach track $m5_tracks {
        if {abs($track - $centre) < $m5_reach} {
          incr tracks
        }
      }
      incr track_total $tracks
      lappend strap_report [format "%-11s %-3s %-9s x %8.2f to %8.2f  y %8.2f to %8.2f  %d Metal5 tracks over %.1f um" \
        $name $net_name Metal5 {*}[lmap value [list [lindex $strap 0] [lindex $strap 2] [lindex $strap 1] [lindex $strap 3]] {ord::dbu_to_microns $value}] \
        $tracks [ord::dbu_to_microns [expr {[lindex $strap 2] - [lindex $strap 0]}]]]
    }
    foreach joint $joints {
      lassign $joint x y height
      set via [grid_via 5 6 $top_width $height 0]
      if {$via eq "NULL"} {
        incr skipped_joints
        continue
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      foreach part [$via getBoxes] {
        if {[$part getTechLayer] eq $m5_layer} {
          lappend new_shapes Metal5 [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
      incr via_total
    }
  }
}
set channel [open $report_dir/${grid_out}_straps.rpt w]
puts $channel [join $strap_report \n]
puts $channel "$via_total vias, $track_total Metal5 tracks taken, $skipped_joints crossings without a grid via"
close $channel
puts "grid_eco: [llength $strap_report] straps, $via_total vias, $track_total Metal5 tracks taken"
if {[llength $strap_report] == 0} {
  flow_fail "no strap fits in the hot-spot boxes"
}
check_supplies
step_done straps

# ----------------------------------------------------------------------------
# Signal wires in the way
# ----------------------------------------------------------------------------

set blocked_nets [nets_near $new_shapes]
set channel [open $report_dir/${grid_out}_blocked_nets.txt w]
foreach net $blocked_nets {
  puts $channel [$net getName]
}
close $channel
puts "grid_eco: [llength $blocked_nets] signal nets overlap the new straps and vias or come too close"
step_done blocked_nets

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------

set snapshot    [instance_snapshot]
set nets_before [instance_nets]
remove_fillers
global_route -start_incremental

# Each clock buffer in a hot spot moves straight away from its worst point,
# and legalization then takes it to the nearest free site
set move [ord::microns_to_dbu $grid_eco_clock_move]
set moved {}
foreach {name box hot} $grid_eco_hot_spots {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  lassign [lmap value $hot {ord::microns_to_dbu $value}] hot_x hot_y
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved || ![clock_buffer $inst]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set distance [expr {hypot($x - $hot_x, $y - $hot_y)}]
    if {$distance < 1} {
      set distance 1.0
      set x [expr {$hot_x + 1}]
    }
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + round($move * ($x - $hot_x) / $distance)}] \
                      [expr {$location_y + round($move * ($y - $hot_y) / $distance)}]
    lappend moved $inst
  }
}

# Only the moved buffers may move in legalization
set held [hold_unchanged_cells $snapshot]
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set channel [open $report_dir/${grid_out}_moved.txt w]
puts $channel [format "%-48s %-16s %9s %9s %9s %9s %7s" instance master from_x from_y to_x to_y um]
set moved_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} continue
  lassign [dict get $snapshot $name] master from_x from_y
  lassign [$inst getLocation] to_x to_y
  if {$from_x == $to_x && $from_y == $to_y} continue
  puts $channel [format "%-48s %-16s %9.2f %9.2f %9.2f %9.2f %7.1f" $name [[$inst getMaster] getName] \
    {*}[lmap value [list $from_x $from_y $to_x $to_y] {ord::dbu_to_microns $value}] \
    [ord::dbu_to_microns [expr {round(hypot($to_x - $from_x, $to_y - $from_y))}]]]
  incr moved_count
}
close $channel
puts "grid_eco: $moved_count clock buffers moved, listed in $report_dir/${grid_out}_moved.txt"
step_done clock_buffers

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The moved buffers are legal already, so the routing tail's legalization
# holds every cell. The nets in the way of the new shapes and the trunk's
# nets go with the moved buffers' nets.
eco_route $snapshot $nets_before [concat $blocked_nets [trunk_nets]] $report_dir/$grid_out
step_done route

check_supplies
save_stage $grid_out
step_done save
