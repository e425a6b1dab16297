# ============================================================================
# check_clock_tree.tcl    Skew and insertion delay of the clk tree
# ============================================================================

# Exit status 1 on a miss and on any error, so that a check that cannot run
# never reads as a pass
proc clock_tree_fail {message} {
  puts "check_clock_tree: $message"
  puts "CLOCK TREE FAIL"
  exit 1
}

set script [file normalize [info script]]

if {[catch {

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/maltase_rect_revd/final.odb"}]
if {![file exists $database]} {
  clock_tree_fail "database $database not found"
}
# The per-corner logs and SPEFs carry the database's name: two checks of one
# build folder, such as the tree stage's and the final database's, may run
# side by side under make -j, and with shared names each overwrote the
# other's result lines (release 1.3's first make signoff, run R25)
set database_tag [file rootname [file tail $database]]

if {![info exists ::env(BUILD)]} {
  set ::env(BUILD) [file dirname $database]
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
set ::env(FLOW_SDC) constraints/func.sdc

# The specification's limits, in ns. An override is for trying the check
# itself and must never stand in the sign-off run.
set skew_limit      0.6
set insertion_limit 3.0
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}

# Revision D's settings and parasitics procedures: wire capacitance scaled
# by corner as sign-off scales it, 1.12 slow and 0.88 fast
source flow/maltase_rect_revd/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/maltase_rect_revd/lib/parasitics.tcl

# ----------------------------------------------------------------------------
# One session a corner
# ----------------------------------------------------------------------------

# With both corners loaded, the early arrivals through the test clock mux
# mixed them (0.4 ns early at the slow corner), so each corner is measured
# in a session of its own and this one only collects the results.
if {![info exists ::env(CLOCK_TREE_CORNER)]} {
  puts [format "clk_core in %s, limits %.2f ns skew and %.2f ns insertion" \
    $database $skew_limit $insertion_limit]
  if {[info exists ::env(CLOCK_SKEW_LIMIT)] || [info exists ::env(CLOCK_INSERTION_LIMIT)]} {
    puts "check_clock_tree: limits overridden, this result does not count for sign-off"
  }
  set misses 0
  foreach corner $corners {
    set log $report_dir/clock_tree_${database_tag}_$corner.log
    set ::env(CLOCK_TREE_CORNER) $corner
    catch {exec [info nameofexecutable] -no_init -exit -threads $::env(THREADS) $script >& $log}
    set lines [lsearch -all -inline -regexp [split [read [open $log]] \n] "^$corner +min"]
    if {[llength $lines] != 1} {
      puts "check_clock_tree: no result at the $corner corner, see $log"
      incr misses
      continue
    }
    puts [lindex $lines 0]
    if {![string match "* pass *" [lindex $lines 0]]} {
      incr misses
    }
  }
  if {$misses > 0} {
    puts "CLOCK TREE FAIL"
    exit 1
  }
  puts "CLOCK TREE PASS"
  exit 0
}

set corners [list $::env(CLOCK_TREE_CORNER)]
set corner  [lindex $corners 0]

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

read_views
read_db $database

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# SPEF_SLOW or SPEF_FAST names a corner's own SPEF, and SPEF one for both.
# Without one, a routed database is extracted and any other is routed
# globally for an estimate.
set_parasitics
set spef_key SPEF_[string toupper $corner]
if {[info exists ::env($spef_key)] || [info exists ::env(SPEF)]} {
  set spef [expr {[info exists ::env($spef_key)] ? $::env($spef_key) : $::env(SPEF)}]
  if {![file exists $spef]} {
    clock_tree_fail "SPEF $spef not found"
  }
  read_spef $spef
  puts "parasitics: $spef"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # extract_parasitics alone left the clock nets without wires in the
    # timer (2.245 ns where the SPEF gave 3.554 ns), so the extraction goes
    # through a SPEF as in the flow
    extract_routed clock_tree_${database_tag}_$corner
    puts "parasitics: extracted from the routed wires, capacitance scaled by [corner_cap_scale $corner] as sign-off's $corner corner"
  } else {
    foreach layer [array names route_adjustment] {
      set_global_routing_layer_adjustment $layer $route_adjustment($layer)
    }
    global_route -allow_congestion -congestion_iterations 30
    estimate_parasitics -global_routing
    puts "parasitics: estimated from a global route"
  }
}

# ----------------------------------------------------------------------------
# Sinks of clk_core
# ----------------------------------------------------------------------------

set sinks [all_registers -clock clk_core -clock_pins]
foreach inst [block_macros] {
  foreach pin_name {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    if {[$inst findITerm $pin_name] ne "NULL"} {
      lappend sinks [get_pins [$inst getName]/$pin_name]
    }
  }
}
set sink_pins [lsort -unique $sinks]
if {[llength $sink_pins] == 0} {
  clock_tree_fail "clk_core reaches no register or macro clock pin"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising edge of clk_core at a pin, early (min) or late (max), with the
# derates in force. Times count from the clock edge at the input of the SDC's
# driving cell, so they include the port's own transition and the test
# clock mux. Note that report_clock_latency adds that source latency a
# second time for this generated clock.
proc clock_arrival {pin side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk_core \^ \(clock prop} [$path tag]]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Insertion is the latest late arrival, with the 5% late derates. Skew is
# the spread of the nominal arrivals, with every derate at 1.0, so that no
# common-path pessimism enters it.
sta::worst_slack_cmd max
set latest {}
set unclocked {}
foreach pin $sink_pins {
  set late [clock_arrival $pin max]
  if {$late eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late [get_full_name $pin]]
  }
}
if {[llength $unclocked] > 0} {
  clock_tree_fail "[llength $unclocked] sinks without a clk_core arrival, first [lindex $unclocked 0]"
}

foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side 1.0 -$kind
  }
}
sta::worst_slack_cmd max
set earliest {}
set last {}
foreach pin $sink_pins {
  set nominal [clock_arrival $pin max]
  if {$nominal eq ""} {
    clock_tree_fail "no nominal clk_core arrival at [get_full_name $pin]"
  }
  if {$earliest eq "" || $nominal < [lindex $earliest 0]} {
    set earliest [list $nominal [get_full_name $pin]]
  }
  if {$last eq "" || $nominal > [lindex $last 0]} {
    set last [list $nominal [get_full_name $pin]]
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

lassign $earliest minimum first_pin
lassign $last     maximum last_pin
lassign $latest   insertion insertion_pin
set skew [expr {$maximum - $minimum}]
set result [expr {$skew > $skew_limit || $insertion > $insertion_limit ? "FAIL" : "pass"}]
puts [format "%-5s min %6.3f  max %6.3f  skew %6.3f  insertion %6.3f  %s  %d sinks, earliest %s, latest %s, latest derated %s" \
  $corner $minimum $maximum $skew $insertion $result [llength $sink_pins] $first_pin $last_pin $insertion_pin]

} message]} {
  clock_tree_fail "error: $message"
}
