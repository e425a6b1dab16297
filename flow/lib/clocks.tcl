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
    global_route -end_incremental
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

# Move each clock buffer that drives only sinks to the centre of its sinks.
# The tree builder keeps buffers off the macros by pushing them to the
# nearest free edge, which left leaf buffers of the registers between the
# west leg's banks up to 650 um from their sinks.
proc centre_leaf_buffers {limit_um} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([string match sg13g2_buf_* [$master getName]] && ![clock_dummy_load [$iterm getInst]])} {
        set leaf 0
        break
      }
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {!$leaf || $count == 0} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $limit_um]} {
      $driver setLocation $x $y
      incr moved
    }
  }
  puts "clock: $moved leaf buffers moved to the centre of their sinks"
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

# Latest slow-corner arrival of the registers below each net of one clock
# tree, in ns, filled into the array named by below_var
proc tree_latest {net arrivals below_var} {
  upvar $below_var below
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    set value ""
    if {[dict exists $arrivals $name]} {
      set value [dict get $arrivals $name]
    } else {
      set output [clock_cell_output $inst]
      if {$output ne ""} {
        set value [tree_latest $output $arrivals below]
      }
    }
    if {$value ne "" && ($latest eq "" || $value > $latest)} {
      set latest $value
    }
  }
  set below([$net getName]) $latest
  return $latest
}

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

# Delay the early branches of one tree so that the latest register below
# every branch comes within skew_ns of the tree's latest. Buffers go in at the
# highest branch that is early as a whole, stage_ns each. The new nets are
# left to the caller's incremental route.
proc balance_tree_skew {clock root_net skew_ns stage_ns buffer pass} {
  set block [ord::get_db_block]
  set root [$block findNet $root_net]
  if {$root eq "NULL"} {
    flow_fail "clock root net $root_net not found"
  }
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[dict exists $corners slow]} {
      dict set arrivals [get_full_name $pin] [expr {1e9 * [dict get $corners slow]}]
    }
  }
  array set below {}
  set latest [tree_latest $root $arrivals below]
  set target [expr {$latest - $skew_ns}]

  set pending [list [list $root 0.0]]
  set added 0
  set branches 0
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inherited
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [clock_cell_output $inst]
      set pin [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      if {$output eq ""} {
        # A register that the tree builder hung on a branch net
        if {[dict exists $arrivals $pin]} {
          set count [expr {int(floor(($target - [dict get $arrivals $pin] - $inherited) / $stage_ns))}]
          if {$count > 0} {
            delay_clock_pin $iterm $count $buffer [string map {\\ "" \[ _ \] _ . _ / _} [$inst getName]]_skew$pass
            incr added $count
            incr branches
          }
        }
        continue
      }
      if {![info exists below([$output getName])] || $below([$output getName]) eq ""} continue
      set need [expr {$target - $below([$output getName]) - $inherited}]
      set count [expr {int(floor($need / $stage_ns))}]
      if {$count > 0} {
        set prefix [string map {\\ "" \[ _ \] _ . _ / _} [$inst getName]]_skew$pass
        delay_clock_pin $iterm $count $buffer $prefix
        incr added $count
        incr branches
      }
      lappend pending [list $output [expr {$inherited + max(0, $count) * $stage_ns}]]
    }
  }
  global_connect
  puts [format "clock: %s skew %d buffers on %d branches, latest %.3f ns, target earliest %.3f ns" \
    $clock $added $branches $latest $target]
}
