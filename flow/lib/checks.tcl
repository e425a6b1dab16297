# ============================================================================
# checks.tcl    Checks that stop the flow
# ============================================================================

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc check_constraints {} {
  tee -variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
                -loops -generated_clocks
  }
  if {[regexp -line {^\s*Warning:} $setup_log] || [regexp {unconstrained|unclocked|no clock} $setup_log]} {
    flow_fail "check_setup is not clean"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  global west_leg_width south_leg_height
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set die   [$block getDieArea]
  set notch_x [ord::microns_to_dbu $west_leg_width]
  set notch_y [ord::microns_to_dbu $south_leg_height]
  set macros [block_macros]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      lappend faults "$name leaves the die"
    }
    if {$x1 > $notch_x && $y1 > $notch_y} {
      lappend faults "$name reaches into the notch"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "illegal macros:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] fixed, legal and apart"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    flow_fail "[llength $open] supply pins on no net, first [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "$net grid: $message"
    }
  }
}
