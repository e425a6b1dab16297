# ============================================================================
# fanout.tcl    Revision D clock nets over the fanout limit, split
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob -nocomplain flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

open_stage $::env(FANOUT_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock nets over the limit
# ----------------------------------------------------------------------------

# The balance stage's split finds load pins by name, and found none on a
# tree whose instance names hold brackets (run R28: 16 loads against 8).
# Each such net gets buffers of equal depth, one for each group of loads,
# so that every register below it moves by the same stage.
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [net_load_count $net] > $cts_fanout_limit} {
    lappend nets $net
  }
}
puts "fanout: [llength $nets] clock nets over $cts_fanout_limit loads"

set snapshot    [instance_snapshot]
set nets_before [instance_nets]
remove_fillers
global_route -start_incremental

foreach net $nets {
  set name   [$net getName]
  set driver [net_driver $net]
  set master [[$driver getMaster] getName]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [iterm_centre $iterm] x y
      lappend loads [list $x $y [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  set axis [expr {([tcl::mathfunc::max {*}[lmap load $loads {lindex $load 0}]] - [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 0}]]) >=
                  ([tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]] - [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]) ? 0 : 1}]
  set loads  [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $cts_fanout_limit - 1) / $cts_fanout_limit}]
  set size   [expr {([llength $loads] + $groups - 1) / $groups}]
  set base   [string map {\\ "" \[ _ \] _ . _} $name]
  for {set k 0} {$k < $groups} {incr k} {
    set group [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
    set pins  [get_pins [lmap load $group {lindex $load 2}]]
    if {[llength $pins] != [llength $group]} {
      flow_fail "net $name: [llength $pins] of [llength $group] load pins found"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -buffer_cell $master -net $name -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${base}_fanout_$k -net_name ${base}_fanout_$k
  }
  if {[net_load_count $net] > $cts_fanout_limit} {
    flow_fail "net $name still drives [net_load_count $net] loads"
  }
  puts "fanout: $name, [llength $loads] loads in $groups groups behind $master"
}

# The trunk's nets are routed again whole: the first run of this stage
# routed only the 3 split nets, the router mended parts of 10 trunk nets
# near them, and those were left open (run R28, sign-off's parasitics
# check), as in run R13
eco_route $snapshot $nets_before [trunk_nets] $report_dir/$::env(FANOUT_OUT)
save_stage $::env(FANOUT_OUT)

extract_routed $::env(FANOUT_OUT)
report_stage $::env(FANOUT_OUT) none

# A driver whose net is only partly extracted stands on an open net: the
# router's own report does not show it
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flow_fail "no count of partly extracted drivers in report_parasitic_annotation"
}
if {$partial > 0} {
  flow_fail "$partial drivers only partly extracted (open nets)"
}
puts "fanout: every driven net extracted whole"
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [net_load_count $net] > $cts_fanout_limit} {
    flow_fail "clock net [$net getName] drives [net_load_count $net] loads after the split"
  }
}
