# ============================================================================
# checks.tcl    Revision D's constraint check with its spare flops
# ============================================================================

# The spare flip-flops' clock pins sit on their groups' low ties from the
# placement on, so the timer reports exactly those pins as unclocked. They
# are taken out of the report, and any other warning still stops the flow.
proc check_constraints {} {
  tee -variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
                -loops -generated_clocks
  }
  set spare_pins [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_g*_dfrbp_* [$inst getName]] ? "[$inst getName]/CLK" : [continue]}
  }]]
  set lines [split $setup_log \n]
  set kept {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {![regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.} $line -> count]} {
      lappend kept $line
      continue
    }
    set pins [lsort [lmap pin [lrange $lines [expr {$index + 1}] [expr {$index + $count}]] {string trim $pin}]]
    if {$pins ne $spare_pins} {
      flow_fail "check_setup: $count unclocked register pins, not the [llength $spare_pins] spare clock pins"
    }
    puts "check_setup: [llength $spare_pins] spare flip-flop clock pins unclocked, as placed"
    incr index $count
  }
  set rest [join $kept \n]
  if {[regexp -line {^\s*Warning:} $rest] || [regexp {unconstrained|unclocked|no clock} $rest]} {
    flow_fail "check_setup is not clean"
  }
}
