# ============================================================================
# clocks.tcl    Macro clock pins on the register tree
# ============================================================================

# {inst {{pin net} ...} ...} from a list of {inst pin net}
proc macro_clock_groups {macro_clocks} {
  set groups [dict create]
  foreach entry $macro_clocks {
    lassign $entry inst pin net
    dict lappend groups $inst [list $pin $net]
  }
  return $groups
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Drive one macro's clock pins from a new buffer beside the leaf buffer of the
# nearest registers of the same clock. The new buffer copies the leaf buffer
# and hangs on its input, so the macro is clocked with those registers.
proc hang_macro_clock {inst pins register_clocks} {
  global cts_fanout_limit
  set block [ord::get_db_block]
  set net_name [lindex $pins 0 1]
  if {![dict exists $register_clocks $net_name]} {
    flow_fail "no register shares clock $net_name with [$inst getName]"
  }

  set sum_x 0
  set sum_y 0
  foreach entry $pins {
    lassign [iterm_centre [$inst findITerm [lindex $entry 0]]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $pins]}]
  set pin_y [expr {$sum_y / [llength $pins]}]

  set candidates {}
  foreach register [dict get $register_clocks $net_name] {
    lassign [$register getLocation] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register]
  }
  set branch ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set leaf_driver [net_driver [[[lindex $candidate 1] findITerm CLK] getNet]]
    if {$leaf_driver eq "" || ![string match sg13g2_buf_* [[$leaf_driver getMaster] getName]]} {
      continue
    }
    set net [[$leaf_driver findITerm A] getNet]
    if {[net_load_count $net] < $cts_fanout_limit} {
      set branch $net
      break
    }
  }
  if {$branch eq ""} {
    flow_fail "no clock branch with room for [$inst getName]"
  }

  set name [string map {. _ \\ "" \[ _ \] _} [$inst getName]]_clock
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $macro_net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $macro_net
  }

  # Beside the pin edge, just outside the halo; legalization finishes it
  set macro_box [$inst getBBox]
  set outside [expr {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? [$macro_box yMax] + 12000 : [$macro_box yMin] - 16000}]
  $buffer setLocation $pin_x $outside
  $buffer setPlacementStatus PLACED
  puts "clock: [$inst getName] [llength $pins] pins on [$branch getName] through ${name}_buffer ([[$leaf_driver getMaster] getName])"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Tree fanout and balance
# ----------------------------------------------------------------------------

# Split the loads of one clock net into groups of at most limit, in order
# along the wider side of their spread, each group behind a copy of the
# net's driver placed at the group's centre
proc split_clock_net {net limit} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    flow_fail "clock net [$net getName] has no driver to copy"
  }
  set master [[$driver getMaster] getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [iterm_centre $iterm] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  set base [string map {\\ "" \[ _ \] _ . _} [$net getName]]
  for {set k 0} {$k < $groups} {incr k} {
    set group [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -buffer_cell $master -net [$net getName] \
      -load_pins [get_pins [lmap load $group {lindex $load 2}]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${base}_split_$k -net_name ${base}_split_$k
  }
  puts "clock: [$net getName] split into $groups groups behind $master"
}

# Mean arrival of each clock over its registers at one corner, in ns
proc clock_means {corner} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies] {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend values [dict get $corners $corner]
      }
    }
    if {[llength $values] > 0} {
      dict set means $clock [expr {1e9 * [tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

proc report_tree_means {clocks corner} {
  set means [clock_means $corner]
  foreach clock $clocks {
    if {![dict exists $means $clock]} {
      flow_fail "clock $clock has no register arrivals"
    }
    puts [format "clock: %-20s mean arrival %.3f ns at %s" $clock [dict get $means $clock] $corner]
  }
}

# Add buffers at the root net of one tree, one after another, until its
# mean arrival is within half a stage of the reference tree's
proc balance_clock_root {clock root_net reference corner buffer} {
  set block [ord::get_db_block]
  set net [$block findNet $root_net]
  if {$net eq "NULL"} {
    flow_fail "clock root net $root_net not found"
  }
  set means [clock_means $corner]
  set target [dict get $means $reference]
  set arrival [dict get $means $clock]
  set stage 0.0
  set count 0
  set base [string map {\\ "" \[ _ \] _ . _} $root_net]
  while {$target - $arrival > 0.5 * $stage} {
    if {$count >= 60} {
      flow_fail "$clock still [format %.3f [expr {$target - $arrival}]] ns early after $count buffers"
    }
    # insert_buffer stops on a single load before detailed placement has
    # run, so the buffer is made in the database and routed incrementally
    global_route -start_incremental
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    lassign [iterm_centre [lindex $loads 0]] x y
    set buffer_inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${base}_balance_$count]
    set buffer_net  [odb::dbNet_create $block ${base}_balance_$count]
    $buffer_net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer_inst findITerm A] connect $net
    [$buffer_inst findITerm X] connect $buffer_net
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus PLACED
    global_connect
    global_route -end_incremental -congestion_report_file $::report_dir/clock_balance_root_congestion.rpt
    estimate_parasitics -global_routing
    incr count
    set previous $arrival
    set arrival [dict get [clock_means $corner] $clock]
    set stage [expr {$arrival - $previous}]
    if {$stage <= 0.0} {
      flow_fail "a buffer on $root_net did not delay $clock"
    }
  }
  puts [format "clock: %s %d buffers on %s, mean %.3f ns against %.3f ns" $clock $count $root_net $arrival $target]
}

# Move each buffer of the tree builder to the centre of its loads, with its
# dummy loads, leaves first and then the levels above them. The tree builder
# keeps buffers off the macros by pushing them to the nearest free edge,
# which left buffers of the registers between the west leg's banks on the far
# side of a bank, up to 650 um from their loads.
proc centre_tree_buffers {limit_um} {
  set limit [ord::microns_to_dbu $limit_um]
  set moved {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [net_driver $net]
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
      set sum_x 0
      set sum_y 0
      set loads 0
      set dummies {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]] && [clock_dummy_load $inst]} {
          lappend dummies $inst
          continue
        }
        lassign [iterm_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
      if {$loads == 0} continue
      set x [expr {$sum_x / $loads}]
      set y [expr {$sum_y / $loads}]
      lassign [$driver getLocation] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        $driver setLocation $x $y
        foreach dummy $dummies {
          $dummy setLocation $x $y
        }
        dict set moved [$driver getName] 1
        incr count
      }
    }
    if {$count == 0} break
  }
  puts "clock: [dict size $moved] tree buffers moved to the centre of their loads"
}

# The tree builder's dummy loads are buffers and inverters with a floating output
proc clock_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_load_count [$iterm getNet]] > 0} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Output net of a buffer, inverter or clock gate in a clock tree
proc clock_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master] &&
      ![string match sg13g2_*gcp_* $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Put count buffers in front of one input pin of a clock tree cell
proc delay_clock_pin {iterm count buffer prefix} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [iterm_centre $iterm] x y
  for {set k 0} {$k < $count} {incr k} {
    set name ${prefix}_$k
    set buffer_inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    set buffer_net  [odb::dbNet_create $block $name]
    $buffer_net setSigType CLOCK
    [$buffer_inst findITerm A] connect $net
    [$buffer_inst findITerm X] connect $buffer_net
    $iterm disconnect
    $iterm connect $buffer_net
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus PLACED
    set net $buffer_net
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Macro boxes grown by the halo, in dbu
proc macro_keepouts {} {
  global macro_halo
  set halo [ord::microns_to_dbu $macro_halo]
  set boxes {}
  foreach inst [block_macros] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc point_in_keepout {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The point nearest (x, y) that lies on no macro
proc free_point {x y} {
  set margin [ord::microns_to_dbu 5]
  foreach box [macro_keepouts] {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set choices [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] \
                      [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
                      [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] \
                      [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $choices] 0] - x y
  }
  return [list $x $y]
}

# Points at equal steps along a polyline of {x y} vertices
proc polyline_points {vertices count} {
  set lengths {}
  set total 0
  foreach a [lrange $vertices 0 end-1] b [lrange $vertices 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    incr total $length
  }
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set distance [expr {double($total) * $k / ($count + 1)}]
    foreach a [lrange $vertices 0 end-1] b [lrange $vertices 1 end] length $lengths {
      if {$distance <= $length} {
        set fraction [expr {$length == 0 ? 0.0 : $distance / $length}]
        lappend points [list [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $fraction)}] \
                             [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $fraction)}]]
        break
      }
      set distance [expr {$distance - $length}]
    }
  }
  return [list $total $points]
}

# Repeater points from (x0, y0) to (x1, y1), one every spacing at most, on
# the shortest path of up to three straight runs whose points all miss the
# macros. The middle run of a three-run path lies beside a macro edge, so it
# can pass through a channel.
proc trunk_points {x0 y0 x1 y1 spacing} {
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
  set best ""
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
    if {$clear && ($best eq "" || $length < [lindex $best 0])} {
      set best [list $length $points]
    }
  }
  if {$best eq ""} {
    flow_fail "no clear path for the clock trunk from ($x0, $y0) to ($x1, $y1)"
  }
  return [lindex $best 1]
}

# A clock buffer at a point, driven from one net and driving a new one
proc clock_trunk_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    flow_fail "cannot create clock buffer $name"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  lassign [master_size $master] width height
  $inst setLocation [expr {$x - [ord::microns_to_dbu [expr {$width / 2}]]}] $y
  $inst setPlacementStatus PLACED
  lappend ::clock_trunk_nets $net
  return $net
}

# Repeaters from (x0, y0) towards (x1, y1), one every spacing um at most,
# the last one a segment short of the end. Returns the net at the end.
proc clock_trunk_chain {input_net x0 y0 x1 y1 spacing master prefix} {
  set net $input_net
  set k 0
  foreach point [trunk_points $x0 $y0 $x1 $y1 [ord::microns_to_dbu $spacing]] {
    lassign $point x y
    set net [clock_trunk_buffer $master ${prefix}_$k $net $x $y]
    incr k
  }
  return $net
}

# Part of the L that a point lies in
proc point_region {x y} {
  global west_leg_width south_leg_height
  if {$y > [ord::microns_to_dbu $south_leg_height]} {
    return west
  }
  if {$x > [ord::microns_to_dbu $west_leg_width]} {
    return south
  }
  return corner
}

# Register clock pins of one clock net by part of the L, and its clock gates
proc clock_net_sinks {net} {
  set regions [dict create west {} corner {} south {}]
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_*gcp_* $master] && $pin eq "CLK"} {
      lappend gates $inst
      continue
    }
    if {$pin ni {CLK GATE_N} || ![$inst isPlaced]} {
      flow_fail "clock net [$net getName] drives [$inst getName]/$pin, which is no register clock"
    }
    dict lappend regions [point_region {*}[iterm_centre $iterm]] $iterm
  }
  return [list $regions $gates]
}

# Halve a set of sinks at the median of the wider side of their spread until
# no part holds more than limit
proc split_sinks {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points [lmap iterm $iterms {list {*}[iterm_centre $iterm] $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first  [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $points $half end] {lindex $point 2}]
  return [concat [split_sinks $first $limit] [split_sinks $second $limit]]
}

# A copy of a clock gate on the same inputs, driving the given sinks from a
# net of its own
proc clone_clock_gate {gate iterms name} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$clone getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $clone setLocation {*}[$gate getLocation]
  $clone setPlacementStatus PLACED
  return $clone
}

# Centre of trunk parts, each {name region x y ...}
proc parts_centre {parts} {
  set x [expr {round([tcl::mathop::+ {*}[lmap part $parts {lindex $part 2}]] / double([llength $parts]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap part $parts {lindex $part 3}]] / double([llength $parts]))}]
  return [list $x $y]
}

# Chains from one trunk net at (x, y) to each part, with a buffer at the
# centre of each half wherever the parts outnumber the fanout limit. Returns
# {part net ...}, each part with the net at the end of its chain.
proc trunk_fanout {net x y parts prefix} {
  global cts_fanout_limit trunk_spacing clock_root
  if {[llength $parts] <= $cts_fanout_limit} {
    set ends {}
    foreach part $parts {
      lassign $part name - tap_x tap_y
      lappend ends $part [clock_trunk_chain $net $x $y $tap_x $tap_y $trunk_spacing $clock_root clk_trunk_$name]
    }
    return $ends
  }
  set xs [lmap part $parts {lindex $part 2}]
  set ys [lmap part $parts {lindex $part 3}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 2 : 3}]
  set parts [lsort -integer -index $axis $parts]
  set half [expr {[llength $parts] / 2}]
  set ends {}
  foreach side {0 1} members [list [lrange $parts 0 [expr {$half - 1}]] [lrange $parts $half end]] {
    lassign [parts_centre $members] hub_x hub_y
    set input [clock_trunk_chain $net $x $y $hub_x $hub_y $trunk_spacing $clock_root ${prefix}_${side}_hub]
    set hub_net [clock_trunk_buffer $clock_root ${prefix}_$side $input $hub_x $hub_y]
    lappend ends {*}[trunk_fanout $hub_net $hub_x $hub_y $members ${prefix}_$side]
  }
  return $ends
}

proc iterms_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# ----------------------------------------------------------------------------
# Group balance
# ----------------------------------------------------------------------------

# Earliest and latest arrival of the sinks below a clock net, in ns
proc tree_range {net arrivals} {
  set range {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    if {[dict exists $arrivals $name]} {
      set values [list [dict get $arrivals $name] [dict get $arrivals $name]]
    } else {
      set output [clock_cell_output $inst]
      if {$output eq ""} continue
      set values [tree_range $output $arrivals]
      if {$values eq ""} continue
    }
    if {$range eq ""} {
      set range $values
    } else {
      set range [list [expr {min([lindex $range 0], [lindex $values 0])}] \
                      [expr {max([lindex $range 1], [lindex $values 1])}]]
    }
  }
  return $range
}

proc clock_pin_arrivals {clock corner} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[dict exists $corners $corner]} {
      dict set arrivals [get_full_name $pin] [expr {1e9 * [dict get $corners $corner]}]
    }
  }
  return $arrivals
}

# Group entries: the tap buffers and clock gates that the clk trunk drives
proc clock_group_entries {} {
  set entries {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clk_trunk_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clk_trunk_* [[$iterm getInst] getName]]} continue
      lappend entries $iterm
    }
  }
  return $entries
}

# Delay the early groups with buffers in front of their entries, until the
# middle of every group's arrivals is within half a stage of the latest
# group's. The target stays at the first round's latest middle, and each
# round's stage is the mean delay that the previous round's buffers added.
proc balance_clock_groups {clock corner buffer} {
  set stage 0.125
  set entries [clock_group_entries]
  set target ""
  for {set round 1} {$round <= 4} {incr round} {
    set arrivals [clock_pin_arrivals $clock $corner]
    set middles {}
    foreach entry $entries {
      set range [tree_range [clock_cell_output [$entry getInst]] $arrivals]
      if {$range eq ""} {
        flow_fail "no $clock arrivals below [[$entry getInst] getName]"
      }
      lassign $range early late
      lappend middles [list $entry [expr {($early + $late) / 2}] $early $late]
    }
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap middle $middles {lindex $middle 1}]]
    }
    set added {}
    global_route -start_incremental
    foreach middle $middles {
      lassign $middle entry value early late
      set count [expr {$target - $value > 0.5 * $stage ? int(round(($target - $value) / $stage)) : 0}]
      set name [string map {\\ "" \[ _ \] _ . _ / _} [[$entry getInst] getName]]
      puts [format "clock: round %d %-44s %.3f to %.3f ns, %d buffers" $round $name $early $late $count]
      if {$count > 0} {
        delay_clock_pin $entry $count $buffer ${name}_pad${round}
        lappend added $entry $value $count
      }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $::report_dir/clock_balance_groups_congestion.rpt
    estimate_parasitics -global_routing
    if {[llength $added] == 0} {
      puts [format "clock: groups balanced to %.3f ns" $target]
      return
    }
    set arrivals [clock_pin_arrivals $clock $corner]
    set moved {}
    foreach {entry value count} $added {
      lassign [tree_range [clock_cell_output [$entry getInst]] $arrivals] early late
      lappend moved [expr {(($early + $late) / 2 - $value) / $count}]
    }
    set stage [expr {max(0.02, [tcl::mathop::+ {*}$moved] / [llength $moved])}]
    puts [format "clock: round %d stage %.3f ns" $round $stage]
  }
}
