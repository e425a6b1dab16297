# ============================================================================
# spares.tcl    Spare cell groups and decap on the final database
# ============================================================================

source flow/maltase_rect/setup.tcl
source flow/maltase_rect/spares_settings.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc to_um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_dbu {box} {
  return [lmap value $box {um $value}]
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

proc overlaps_any {box boxes} {
  foreach other $boxes {
    if {[overlaps $box $other]} {
      return 1
    }
  }
  return 0
}

# Free sites, row by row: a dict from a row's y to its free spans
# {x0 x1 orient origin}, every x in dbu and on the row's site grid
proc free_spans {} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    dict for {y spans} $taken {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
    lappend ::hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cuts [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach blocked $::hard_blockages {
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

# Place an instance at x in row y, with the row's orientation
proc place_in_row {inst free_name y x orient} {
  upvar $free_name free
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set width [[$inst getMaster] getWidth]
  take_span free $y $x [expr {$x + $width}]
}

# The free site nearest a point for a cell of the given width, within reach
# across the rows and outside the keepouts: {y x orient} or {}
proc nearest_site {free_name px py width reach keepouts} {
  upvar $free_name free
  set best {}
  set best_cost {}
  dict for {y spans} $free {
    set dy [expr {abs($y - $py)}]
    if {$dy > $reach} continue
    foreach span $spans {
      lassign $span x0 x1 orient origin site
      set x0 [expr {$origin + (($x0 - $origin + $site - 1) / $site) * $site}]
      set x1 [expr {$origin + (($x1 - $origin) / $site) * $site}]
      if {$x1 - $x0 < $width} continue
      set x [expr {$px - $width / 2}]
      set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set cost [expr {abs($x + $width / 2 - $px) + $dy}]
      if {$cost > $reach || ($best_cost ne "" && $cost >= $best_cost)} continue
      if {[overlaps_any [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]] $keepouts]} continue
      set best [list $y $x $orient]
      set best_cost $cost
    }
  }
  return $best
}

# Boxes of every wire and via shape of the given nets on the given layers
proc net_shapes {nets layer_names} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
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
          if {$layer_name in $layer_names} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            break
          }
        }
      }
    }
  }
  return $boxes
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
# Start database
# ----------------------------------------------------------------------------

set spare_in  $::env(SPARE_IN)
set spare_out $::env(SPARE_OUT)
if {![file exists $spare_in]} {
  flow_fail "start database $spare_in not found"
}
set ::hard_blockages {}

read_views
read_db $spare_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use_cells
puts "opened $spare_in"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_height $::row_height
set names [lmap inst [$block getInsts] {$inst getName}]
foreach prefix [list $spare_prefix $decap_prefix] {
  if {[llength [lsearch -all $names ${prefix}_*]] > 0} {
    flow_fail "the start database already holds ${prefix}_* cells"
  }
}

set snapshot    [instance_snapshot]
set nets_before [instance_nets]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Keepouts
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set notch [list [um $west_leg_width] [um $south_leg_height] $die_x1 $die_y1]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set cell_keepouts {}
dict for {name box} $spare_keepouts {
  lappend cell_keepouts [box_dbu $box]
}

# The trunk's wires, grown by the clearance, keep groups off its path
set trunk_boxes {}
foreach box [net_shapes [trunk_nets] {Metal1 Metal2 Metal3 Metal4 Metal5}] {
  lappend trunk_boxes [grow $box [um $spare_trunk_clearance]]
}
foreach name $decap_trunk_names {
  foreach inst [$block getInsts] {
    if {[string match $name [$inst getName]]} {
      set box [$inst getBBox]
      lappend trunk_boxes [grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [um $spare_trunk_clearance]]
    }
  }
}
puts "spares: [llength $trunk_boxes] trunk boxes, [llength $macro_boxes] macros"
lappend cell_keepouts {*}$trunk_boxes

proc centre_allowed {x y} {
  global die_x1 die_y1 notch macro_boxes cell_keepouts spare_macro_clearance spare_edge_clearance
  set edge [um $spare_edge_clearance]
  if {$x < $edge || $y < $edge || $x > $die_x1 - $edge || $y > $die_y1 - $edge} {
    return 0
  }
  set point [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
  if {[overlaps $point [grow $::notch $edge]]} {
    return 0
  }
  foreach box $macro_boxes {
    if {[overlaps $point [grow $box [um $spare_macro_clearance]]]} {
      return 0
    }
  }
  return [expr {![overlaps_any $point $cell_keepouts]}]
}

# ----------------------------------------------------------------------------
# Routed Metal1
# ----------------------------------------------------------------------------

# Routed Metal1 and Via1 of the signal nets, row by row, grown by the Metal1
# spacing. No new cell goes within reach of them, because the routing of
# this stage mends only the nets it routes, and decap next to routed Metal1
# broke M1.b.
set metal1 [$tech findLayer Metal1]
set spacing [$metal1 getSpacing]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
set metal1_by_row [dict create]
foreach net $signal_nets {
  foreach box [net_shapes [list $net] {Metal1}] {
    lassign $box x0 y0 x1 y1
    set first [expr {($y0 - $spacing - $row_base) / $row_height - 1}]
    set last  [expr {($y1 + $spacing - $row_base) / $row_height + 1}]
    for {set index $first} {$index <= $last} {incr index} {
      set y [expr {$row_base + $index * $row_height}]
      if {$y + $row_height + $spacing > $y0 && $y - $spacing < $y1} {
        dict lappend metal1_by_row $y [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] [$net getName]]
      }
    }
  }
}


# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Spare cells take sites clear of routed Metal1 only
set free [free_spans]
set clear $free
dict for {y intervals} $metal1_by_row {
  if {![dict exists $clear $y]} continue
  foreach interval $intervals {
    take_span clear $y {*}[lrange $interval 0 1]
  }
}
set pitch [um $spare_pitch]
set shift [um $spare_shift]
set reach [um $spare_reach]
set tie_low_master  [[ord::get_db] findMaster $spare_tie_low]
set tie_high_master [[ord::get_db] findMaster $spare_tie_high]
set group_lines {}
set dropped {}
set group 0
set spare_insts {}

for {set row_y [expr {$pitch / 2}]} {$row_y < $die_y1} {incr row_y $pitch} {
  for {set row_x [expr {$pitch / 2}]} {$row_x < $die_x1} {incr row_x $pitch} {

    # Centre
    set centre {}
    foreach offset [list {0 0} [list $shift 0] [list -$shift 0] [list 0 $shift] [list 0 -$shift] \
                    [list $shift $shift] [list -$shift $shift] [list $shift -$shift] [list -$shift -$shift]] {
      lassign $offset dx dy
      if {[centre_allowed [expr {$row_x + $dx}] [expr {$row_y + $dy}]]} {
        set centre [list [expr {$row_x + $dx}] [expr {$row_y + $dy}]]
        break
      }
    }
    if {$centre eq ""} {
      if {![overlaps [list $row_x $row_y [expr {$row_x + 1}] [expr {$row_y + 1}]] $notch]} {
        lappend dropped [format "%8.1f %8.1f" [to_um $row_x] [to_um $row_y]]
      }
      continue
    }
    lassign $centre cx cy
    set name [format "%s_g%03d" $spare_prefix $group]

    # Cells, widest first, each in the free site nearest the centre
    set cells {}
    foreach {master_name count} $spare_group_cells {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master_name $index]
      }
    }
    lappend cells [list $spare_tie_low 0] [list $spare_tie_high 0]
    set cells [lsort -decreasing -command {apply {{a b} {
      expr {[[[ord::get_db] findMaster [lindex $a 0]] getWidth] - [[[ord::get_db] findMaster [lindex $b 0]] getWidth]}
    }}} $cells]
    set trial $clear
    set placed {}
    foreach cell $cells {
      lassign $cell master_name index
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        flow_fail "no master $master_name"
      }
      set site [nearest_site trial $cx $cy [$master getWidth] $reach $cell_keepouts]
      if {$site eq ""} break
      lassign $site y x orient
      take_span trial $y $x [expr {$x + [$master getWidth]}]
      lappend placed [list $master_name $index $y $x $orient]
    }
    if {[llength $placed] < [llength $cells]} {
      lappend dropped [format "%8.1f %8.1f  no room" [to_um $cx] [to_um $cy]]
      continue
    }

    # Instances and ties
    set low  [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set members {}
    foreach item $placed {
      lassign $item master_name index y x orient
      set short [string map {sg13g2_ ""} $master_name]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_${short}_$index]
      place_in_row $inst free $y $x $orient
      take_span clear $y $x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend spare_insts $inst
      lappend members $short
      if {$master_name eq $spare_tie_low} {
        [$inst findITerm L_LO] connect $low
        continue
      }
      if {$master_name eq $spare_tie_high} {
        [$inst findITerm L_HI] connect $high
        continue
      }
      set net [expr {$master_name in $spare_low_cells ? $low : $high}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    set boxes [lmap inst [lrange $spare_insts end-[expr {[llength $placed] - 1}] end] {$inst getBBox}]
    set extent [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                     [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    lappend group_lines [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %4d  %s" $name [to_um $cx] [to_um $cy] \
      {*}[lmap value $extent {to_um $value}] [llength $members] [join [lsort $members] " "]]
    incr group
  }
}
if {$group == 0} {
  flow_fail "no spare group found room"
}
write_table $report_dir/${spare_out}_groups.txt [format "%-10s %8s %8s %8s %8s %8s %8s %4s  %s" group x_um y_um x0_um y0_um x1_um y1_um cells masters] $group_lines
write_table $report_dir/${spare_out}_dropped.txt [format "%8s %8s" x_um y_um] $dropped
puts "spares: $group groups, [llength $spare_insts] cells, [llength $dropped] lattice points without a group"

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind ""
  foreach pattern $decap_trunk_names {
    if {[string match $pattern $name]} {
      set kind trunk
    }
  }
  if {$kind eq "" && $master in $decap_gate_masters} {
    set kind gate
  }
  if {$kind eq "" && [string match sg13g2_buf_* $master]} {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
    if {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      set box [$inst getBBox]
      foreach {hot_name hot_box} $decap_hot_boxes {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [box_dbu $hot_box]]} {
          set kind hot
        }
      }
    }
  }
  if {$kind ne ""} {
    lappend targets [list $inst $kind]
  }
}

set decap_reach_dbu [um $decap_reach]
set decap_masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set decap_lines {}
set skipped [dict create]
set decap_count 0
foreach target $targets {
  lassign $target inst kind
  set box [$inst getBBox]
  set window_x0 [expr {[$box xMin] - $decap_reach_dbu}]
  set window_x1 [expr {[$box xMax] + $decap_reach_dbu}]
  foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
    if {![dict exists $free $y]} continue
    foreach span [dict get $free $y] {
      lassign $span span_x0 span_x1 orient origin site
      set x [expr {$origin + ((max($span_x0, $window_x0) - $origin + $site - 1) / $site) * $site}]
      set end [expr {min($span_x1, $window_x1)}]
      while {$x < $end} {
        set fitted 0
        set clash ""
        foreach master $decap_masters {
          set width [$master getWidth]
          if {$x + $width > $end} continue
          set cell_x0 [expr {$x - $spacing}]
          set cell_x1 [expr {$x + $width + $spacing}]
          set clash ""
          if {[dict exists $metal1_by_row $y]} {
            foreach metal [dict get $metal1_by_row $y] {
              if {[lindex $metal 0] < $cell_x1 && [lindex $metal 1] > $cell_x0} {
                set clash [lindex $metal 2]
                break
              }
            }
          }
          if {$clash ne ""} continue
          set decap [odb::dbInst_create $block $master [format "%s_%05d" $decap_prefix $decap_count]]
          place_in_row $decap free $y $x $orient
          lappend decap_lines [format "%-20s %-14s %9.2f %9.2f %-6s %s" [$decap getName] [$master getName] [to_um $x] [to_um $y] $kind [$inst getName]]
          incr decap_count
          set x [expr {$x + $width}]
          set fitted 1
          break
        }
        if {!$fitted} {
          if {$clash ne "" && ![dict exists $skipped "$y $x"]} {
            dict set skipped "$y $x" [list $site $kind [$inst getName] $clash]
          }
          set x [expr {$x + $site}]
        }
      }
    }
  }
}

# Sites left to filler, merged into stretches along each row
set skipped_lines {}
set stretch {}
foreach key [lsort -command {apply {{a b} {
  set order [expr {[lindex $a 0] - [lindex $b 0]}]
  expr {$order != 0 ? $order : [lindex $a 1] - [lindex $b 1]}
}}} [dict keys $skipped]] {
  lassign $key y x
  lassign [dict get $skipped $key] site kind target net
  if {$stretch ne "" && [lindex $stretch 0] == $y && [lindex $stretch 2] == $x} {
    lset stretch 2 [expr {$x + $site}]
    continue
  }
  if {$stretch ne ""} {
    lappend skipped_lines [format "%9.2f %9.2f %9.2f %-6s %-48s %s" [to_um [lindex $stretch 1]] [to_um [lindex $stretch 2]] [to_um [lindex $stretch 0]] {*}[lrange $stretch 3 end]]
  }
  set stretch [list $y $x [expr {$x + $site}] $kind $target $net]
}
if {$stretch ne ""} {
  lappend skipped_lines [format "%9.2f %9.2f %9.2f %-6s %-48s %s" [to_um [lindex $stretch 1]] [to_um [lindex $stretch 2]] [to_um [lindex $stretch 0]] {*}[lrange $stretch 3 end]]
}
write_table $report_dir/${spare_out}_decap.txt [format "%-20s %-14s %9s %9s %-6s %s" instance master x_um y_um kind beside] $decap_lines
write_table $report_dir/${spare_out}_decap_skipped.txt [format "%9s %9s %9s %-6s %-48s %s" x0_um x1_um y_um kind beside metal1_of] $skipped_lines
puts "spares: $decap_count decap cells beside [llength $targets] targets; [dict size $skipped] sites in [llength $skipped_lines] stretches left to filler for routed Metal1"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The new cells join the supplies before they become dont_touch, since
# global_connect passes over a dont_touch cell. They are legal already and
# stay fixed, so that legalization and remove_fillers in a later ECO leave
# them (remove_fillers takes a placed decap cell as filler, and stops on a
# placed one that is dont_touch). The routing tail holds every other cell,
# routes the tie nets and the trunk's nets, and fills. The trunk goes whole,
# since decap stands beside its buffers and a partial mend of a trunk net
# left it open (trial on run R18's 5_route, as in design review R24).
global_connect
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]] || [string match ${decap_prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
eco_route $snapshot $nets_before [trunk_nets] $report_dir/$spare_out

# No cell of the start database may have moved or changed
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict get $snapshot $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  flow_fail "[llength $moved] cells of the start database moved or changed: [lrange $moved 0 9]"
}

check_supplies
save_stage $spare_out
