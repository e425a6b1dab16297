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
