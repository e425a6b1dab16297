# ============================================================================
# pdn.tcl    Power grid of revision D, with twin straps
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

open_stage 2_1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Rails on Metal1, Metal5 across and TopMetal1 upright. The TopMetal1 straps
# are the block's supply pins, where the chip's TopMetal2 trunks land, and
# stay exactly as in revisions A and B.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer $grid_top_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $grid_top_layer] -max_columns $top_via_columns
add_pdn_connect -grid core -layers [list Metal5 $grid_top_layer]

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5 straps
# cross each macro and carry its current up to TopMetal1
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $grid_top_layer]

pdngen

# ----------------------------------------------------------------------------
# Twin straps
# ----------------------------------------------------------------------------

# Inside each box, every TopMetal1 strap gets a twin of its own net 20 um
# east, midway to its neighbour of the other net, and every core Metal5
# strap a twin 15.12 um (four rows) north, midway between two rails like the
# grid's own straps. They are the straps and vias that the grid ECO adds to
# the routed database of revisions A and B, drawn here before placement.
# The twins are special wiring and no pins: pdngen would make a pin of every
# TopMetal1 strap of its grid.
#
# The west box and the south box's part west of x = 1920 are the grid ECO's.
# Revision B's worst points lay in the south leg east of that part (VSS
# 8.37 mV at (2689, 427), VDD 7.79 mV at (2569, 809), 8.0 to 8.4 mV over
# x = 2200 to 2800 on its virus IR maps), so the south box runs on to the
# leg's east taps. Boxes are x0 y0 x1 y1 in um and must not overlap.
set twin_boxes {
  south_leg  {  560    0 3200  961 }
  west_leg   {  760  961 1521 2352 }
}
set twin_top_shift 20.0
set twin_m5_shift  15.12

# Wire boxes {x0 y0 x1 y1} of one net's grid on one layer, in dbu
proc grid_wires {net_name layer_name} {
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

# Boxes on one layer of every via of one net's grid, in dbu
proc grid_via_shapes {net_name layer_name} {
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

# pdngen's own via for a crossing of two widths, so that a twin gets the
# same cut arrays as the grid
proc grid_via {bottom top width height} {
  foreach via [[ord::get_db_block] getVias] {
    if {[string match "via${bottom}_${top}_${width}_${height}_*" [$via getName]]} {
      return $via
    }
  }
  return NULL
}

# Twins of one net's straps of the given width inside an area, cut back
# from the blocked boxes. Boxes in dbu.
proc twin_straps {net_name layer_name width shift area blocked} {
  set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
  set half [expr {$width / 2}]
  lassign $area area_x0 area_y0 area_x1 area_y1
  set straps {}
  foreach box [grid_wires $net_name $layer_name] {
    lassign $box x0 y0 x1 y1
    if {$vertical} {
      lassign [list $x0 $x1 [expr {max($y0, $area_y0)}] [expr {min($y1, $area_y1)}] $area_x0 $area_x1] \
        across0 across1 low high area_low area_high
    } else {
      lassign [list $y0 $y1 [expr {max($x0, $area_x0)}] [expr {min($x1, $area_x1)}] $area_y0 $area_y1] \
        across0 across1 low high area_low area_high
    }
    set centre [expr {($across0 + $across1) / 2 + $shift}]
    if {$across1 - $across0 != $width || $low >= $high || $centre - $half < $area_low || $centre + $half > $area_high} continue

    # Free spans along the twin
    set spans [list [list $low $high]]
    foreach blocked_box $blocked {
      lassign $blocked_box bx0 by0 bx1 by1
      if {$vertical && $bx0 < $centre + $half && $bx1 > $centre - $half} {
        set cut [list $by0 $by1]
      } elseif {!$vertical && $by0 < $centre + $half && $by1 > $centre - $half} {
        set cut [list $bx0 $bx1]
      } else {
        continue
      }
      lassign $cut cut_low cut_high
      set next {}
      foreach span $spans {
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
      set spans $next
    }
    foreach span $spans {
      lassign $span span_low span_high
      if {$vertical} {
        lappend straps [list [expr {$centre - $half}] $span_low [expr {$centre + $half}] $span_high]
      } else {
        lappend straps [list $span_low [expr {$centre - $half}] $span_high [expr {$centre + $half}]]
      }
    }
  }
  return [lsort -unique $straps]
}

# Full crossings of upright straps over flat ones, as {x y flat_height}
proc full_crossings {upright flat} {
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

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set top_layer  [$tech findLayer $grid_top_layer]
set m5_layer   [$tech findLayer Metal5]
set top_width  [ord::microns_to_dbu $top_strap_width]
set m5_width   [ord::microns_to_dbu $m5_strap_width]
set rail       [ord::microns_to_dbu $rail_width]
set top_shift  [ord::microns_to_dbu $twin_top_shift]
set m5_shift   [ord::microns_to_dbu $twin_m5_shift]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$m5_shift % $row_height != 0} {
  flow_fail "Metal5 twin shift $twin_m5_shift um is not a whole number of rows"
}

# Obstructions (the notch) on both layers, and the macro halos on Metal5,
# where the macro grids' straps lie
set top_blocked {}
set m5_blocked  [macro_keepouts]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL"} continue
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box getTechLayer] eq $top_layer} {
    lappend top_blocked $shape
  } elseif {[$box getTechLayer] eq $m5_layer} {
    lappend m5_blocked $shape
  }
}

set stack_vias {}
foreach level {1 2 3 4 5} {
  set via [grid_via $level [expr {$level + 1}] $top_width $rail]
  if {$via eq "NULL"} {
    flow_fail "the grid has no via from level $level for a $top_strap_width um strap over a rail"
  }
  lappend stack_vias $via
}

# A Metal5 twin must tie at least two TopMetal1 straps together and a
# TopMetal1 twin must meet a Metal5 strap or a rail, or it is left out
set spacing_top  [$top_layer getSpacing $top_width]
set spacing_m5   [$m5_layer getSpacing $m5_width]
set report_lines {}
set via_total    0
set missing_vias 0
foreach {box_name box} $twin_boxes {
  set area [lmap value $box {ord::microns_to_dbu $value}]
  foreach {net_name other_name} {VDD VSS VSS VDD} {
    set blocked_top $top_blocked
    set blocked_m5  $m5_blocked
    foreach shape [concat [grid_wires $other_name $grid_top_layer] [grid_via_shapes $other_name $grid_top_layer]] {
      lappend blocked_top [box_grow $shape $spacing_top]
    }
    foreach shape [concat [grid_wires $other_name Metal5] [grid_via_shapes $other_name Metal5]] {
      lappend blocked_m5 [box_grow $shape $spacing_m5]
    }
    set tops  [twin_straps $net_name $grid_top_layer $top_width $top_shift $area $blocked_top]
    set flats [twin_straps $net_name Metal5 $m5_width $m5_shift $area $blocked_m5]
    set old_tops  [grid_wires $net_name $grid_top_layer]
    set old_flats [grid_wires $net_name Metal5]
    set rails [lmap shape [grid_wires $net_name Metal1] {
      expr {[lindex $shape 3] - [lindex $shape 1] == $rail ? $shape : [continue]}
    }]
    set flats [lmap strap $flats {
      expr {[llength [full_crossings [concat $old_tops $tops] [list $strap]]] >= 2 ? $strap : [continue]}
    }]
    set rail_joints [dict create]
    foreach strap $tops {
      set points [full_crossings [list $strap] $rails]
      if {[llength $points] > 0} {
        dict set rail_joints $strap $points
      }
    }
    set tops [lmap strap $tops {
      expr {[dict exists $rail_joints $strap] || [llength [full_crossings [list $strap] [concat $old_flats $flats]]] ? $strap : [continue]}
    }]
    set joints [concat [full_crossings $tops [concat $old_flats $flats]] [full_crossings $old_tops $flats]]

    # Straps, rail stacks and TopVia1 joints
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach strap $tops {
      odb::dbSBox_create $swire $top_layer {*}$strap STRIPE
      lappend report_lines [format "%-10s %-3s %-9s x %8.2f to %8.2f  y %8.2f to %8.2f" $box_name $net_name $grid_top_layer \
        {*}[lmap index {0 2 1 3} {ord::dbu_to_microns [lindex $strap $index]}]]
      if {![dict exists $rail_joints $strap]} continue
      foreach point [dict get $rail_joints $strap] {
        lassign $point x y
        foreach via $stack_vias {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr via_total
        }
      }
    }
    foreach strap $flats {
      odb::dbSBox_create $swire $m5_layer {*}$strap STRIPE
      lappend report_lines [format "%-10s %-3s %-9s x %8.2f to %8.2f  y %8.2f to %8.2f" $box_name $net_name Metal5 \
        {*}[lmap index {0 2 1 3} {ord::dbu_to_microns [lindex $strap $index]}]]
    }
    foreach joint $joints {
      lassign $joint x y height
      set via [grid_via 5 6 $top_width $height]
      if {$via eq "NULL"} {
        incr missing_vias
        continue
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr via_total
    }
  }
}
set channel [open $report_dir/2_floorplan_twins.rpt w]
puts $channel [join $report_lines \n]
puts $channel "$via_total vias, $missing_vias crossings without a grid via"
close $channel
puts "pdn: [llength $report_lines] twin straps, $via_total vias, $missing_vias crossings without a grid via"
if {[llength $report_lines] == 0} {
  flow_fail "no twin strap fits in the boxes"
}

check_supplies
save_stage 2_floorplan

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Each of the chip's landing points must lie on a TopMetal1 pin strap of its
# own net. Sign-off takes the same points as the IR sources.
set channel [open $build_dir/supply_taps.txt w]
puts $channel [format "%-4s %-10s %9s %9s" net layer x_um y_um]
foreach net_name {VDD VSS} {
  foreach tap $supply_taps($net_name) {
    lassign $tap tap_x tap_y
    set on_pin 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $grid_top_layer &&
              $tap_x >= [ord::dbu_to_microns [$box xMin]] && $tap_x <= [ord::dbu_to_microns [$box xMax]] &&
              $tap_y >= [ord::dbu_to_microns [$box yMin]] && $tap_y <= [ord::dbu_to_microns [$box yMax]]} {
            set on_pin 1
          }
        }
      }
    }
    if {!$on_pin} {
      flow_fail "the $net_name tap at ($tap_x, $tap_y) lies on no $grid_top_layer pin of $net_name"
    }
    puts $channel [format "%-4s %-10s %9.3f %9.3f" $net_name $grid_top_layer $tap_x $tap_y]
  }
}
close $channel
