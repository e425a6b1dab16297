# ============================================================================
# slew.tcl    Buffers at the drivers of routed nets over the slew limit
# ============================================================================

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

open_stage $::env(SLEW_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_routed $::env(SLEW_OUT)_routed

# ----------------------------------------------------------------------------
# Nets over the limit
# ----------------------------------------------------------------------------

# repair_design on the routed database reports these misses but, with no
# estimate to work from, leaves them (run R10: a 750 um net from an
# sg13g2_o21ai_1 at 2.58 ns against 2.51 ns). Each such signal net gets a
# buffer next to its driver, which then drives the long wire.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set nets {}
foreach {match pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set net [get_nets -of_objects [get_pins $pin]]
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
  dict set nets [$db_net getName] $db_net
}
puts "slew: [dict size $nets] nets over the limit"

set snapshot    [instance_snapshot]
set nets_before [instance_nets]
remove_fillers
global_route -start_incremental

set slew_buffer sg13g2_buf_4
set count 0
dict for {name net} $nets {
  set driver [net_driver $net]
  if {$driver eq ""} {
    flow_fail "net $name over the slew limit has no driver cell"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $slew_buffer -net $name -load_pins [get_pins $loads] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_buffer_$count -net_name slew_net_$count
  puts "slew: $name ([llength $loads] loads) behind slew_buffer_$count"
  incr count
}

eco_route $snapshot $nets_before {} $report_dir/$::env(SLEW_OUT)
save_stage $::env(SLEW_OUT)

extract_routed $::env(SLEW_OUT)
report_stage $::env(SLEW_OUT) none
report_check_types -max_slew -max_capacitance -violators
