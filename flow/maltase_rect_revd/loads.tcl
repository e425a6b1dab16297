# ============================================================================
# loads.tcl    Revision D buffers at drivers over their load limits
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob -nocomplain flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

open_stage $::env(LOADS_IN)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The nets are judged with 10% more wire capacitance than each corner's
# scale, the margin of the ECO rounds' repair_design. The router's pass
# after an extraction reroutes nets: in release 1.3's first chain an SRAM
# output passed its 64 fF limit here and broke it after this stage's route.
set load_margin 1.10
array set judged_scale [array get corner_cap_scale]
foreach corner $corners {
  set corner_cap_scale($corner) [expr {$judged_scale($corner) * $load_margin}]
}
extract_routed $::env(LOADS_OUT)_routed
array set corner_cap_scale [array get judged_scale]

# ----------------------------------------------------------------------------
# Nets over the limits
# ----------------------------------------------------------------------------

# repair_design on the routed database reports these misses and leaves
# them. In run R23b an SRAM output drove 230 um of wire to its BIST
# register at 67.5 fF against its 64 fF limit from detailed routing on.
# Each such signal net gets a buffer at its driver pin, which then drives
# the long wire. Slew and capacitance are judged at the Liberty limits,
# with the margin above; the check at the end has none.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set nets {}
foreach {match pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    flow_fail "no instance $inst_name for the pin $pin over a limit"
  }
  set db_net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
  dict set nets [$db_net getName] [list $db_net $pin]
}
puts "loads: [dict size $nets] nets over the limits"

set snapshot    [instance_snapshot]
set nets_before [instance_nets]
remove_fillers
global_route -start_incremental

set load_buffer sg13g2_buf_4
set count 0
dict for {name entry} $nets {
  lassign $entry net driver_pin
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    flow_fail "net $name over a limit has no driver pin"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  lassign [$driver getAvgXY] found x y
  if {!$found} {
    flow_fail "driver pin $driver_pin of net $name has no shape"
  }
  insert_buffer -buffer_cell $load_buffer -net $name -load_pins [get_pins $loads] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name load_buffer_$count -net_name load_net_$count
  puts "loads: $name ([llength $loads] loads) behind load_buffer_$count at $driver_pin"
  incr count
}

eco_route $snapshot $nets_before {} $report_dir/$::env(LOADS_OUT)
save_stage $::env(LOADS_OUT)

extract_routed $::env(LOADS_OUT)
report_stage $::env(LOADS_OUT) none
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
puts $report
if {[regexp {VIOLATED} $report]} {
  flow_fail "limits still broken after the load buffers"
}
