# ============================================================================
# metal_eco.tcl    Metal-only rehearsal: a buffer becomes a spare pair
# ============================================================================

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/maltase_rect/metal_lib.tcl

# The change is made on the database (METAL_STEP edit), routed in a session
# read from its DEF in which every other net is held as special wiring
# (route), and the routed nets are spliced into the DEF by
# scripts/splice_def.py before the last session (finish). The router moves
# neighbouring wires and the clk trunk when they are plain wiring (trial on
# run R18's 5_route: 44 nets and Metal1 to Metal5 changed for one buffer),
# and holding nets as special wiring works only in a session read from DEF.
set metal_step $::env(METAL_STEP)
set metal_out  11_metal_eco
set edit_def   $build_dir/11_1_edit.def
set route_def  $build_dir/11_2_route.def
set changed_file $build_dir/11_changed_nets.txt

# The patch routes on the lowest two signal layers only
set metal_eco_layers Metal2-Metal3

set ::step_label  metal_eco
set ::step_report $report_dir/${metal_out}_steps.rpt
set ::step_start [clock milliseconds]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

if {$metal_step eq "edit"} {
  set metal_in $::env(METAL_IN)
  set spef     [file rootname $metal_in].spef
  foreach file [list $metal_in $spef] {
    if {![file exists $file]} {
      flow_fail "$file not found"
    }
  }
  file delete $report_dir/${metal_out}_steps.rpt
  read_views
  read_db $metal_in
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "opened $metal_in with $spef"
  set block [ord::get_db_block]
  step_done open

  # Spare groups whose two inverters are still on their tie net
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_inv_1_0$} [$inst getName] match group]} continue
    set second [$block findInst ${group}_inv_1_1]
    if {$second eq "NULL"} continue
    set ties [lmap spare [list $inst $second] {[[$spare findITerm A] getNet] getName}]
    if {[lindex $ties 0] ne "${group}_low" || [lindex $ties 1] ne "${group}_low"} continue
    set box [$inst getBBox]
    dict set groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[dict size $groups] == 0} {
    flow_fail "no spare group with two free inverters"
  }

  # A data buffer on a single load, with a wide setup and hold margin, next
  # to a spare group, whose nets are wired on Metal3 and below and whose
  # input has at most four loads, so that the patch stays on the lowest
  # masks; the nearest such pair is taken
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} continue
    if {[$output getITermCount] != 2 || [$output getBTermCount] != 0 || [$input getBTermCount] != 0} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {group point} $groups {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance > [ord::microns_to_dbu 60] || ($best_distance ne "" && $distance >= $best_distance)} continue
      set pin [get_pins [$inst getName]/X]
      if {[get_property $pin slack_max] < 3.0 || [get_property $pin slack_min] < 0.3} continue
      if {[$input getITermCount] > 5} continue
      set layers [lsort -unique [split [join [lmap shape [concat [wire_shapes $input] [wire_shapes $output]] {lindex $shape 0}] +] +]]
      if {[llength [lmap layer $layers {expr {$layer in {Metal1 Via1 Metal2 Via2 Metal3} ? [continue] : $layer}}]] > 0} continue
      set best [list $inst $group]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "no buffer with 3 ns setup and 0.3 ns hold margin lies within 60 um of a free spare pair"
  }
  lassign $best buffer group
  set buffer_name [$buffer getName]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set tie    [$block findNet ${group}_low]
  set first  [$block findInst ${group}_inv_1_0]
  set second [$block findInst ${group}_inv_1_1]
  set load   [lindex [lmap iterm [$output getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}] 0]
  set load_pin [[$load getInst] getName]/[[$load getMTerm] getName]
  set summary [list \
    "buffer       $buffer_name ([[$buffer getMaster] getName]), output left open" \
    "spare pair   [$first getName] [$second getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away" \
    "load         $load_pin" \
    "nets         [$input getName] (input), [$output getName] (output), eco_${buffer_name}_pair (new), [$tie getName] (tie)"]
  puts "metal_eco: [join $summary "\nmetal_eco: "]"
  write_lines $report_dir/${metal_out}_before.rpt [concat $summary {""} [worst_slacks before] [pin_slacks before [list $buffer_name/X $load_pin]]]
  step_done choose

  set cells [open $build_dir/11_cells.txt w]
  dict for {name place} [cell_places] {
    puts $cells [list $name {*}$place]
  }
  close $cells

  # The buffer keeps its place and its input, and its output is left open.
  # The spare pair comes off the group's tie net.
  set middle [odb::dbNet_create $block eco_${buffer_name}_pair]
  set changed [list $input $output $middle $tie]
  set channel [open $build_dir/11_changed_before.txt w]
  foreach net $changed {
    puts $channel [list [$net getName] [wire_shapes $net]]
  }
  close $channel
  foreach object [list $first $second $tie] {
    $object setDoNotTouch 0
  }
  [$buffer findITerm X] disconnect
  [$first findITerm A] disconnect
  [$second findITerm A] disconnect
  [$first findITerm A] connect $input
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  foreach object [list $first $second $tie] {
    $object setDoNotTouch 1
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_lines $changed_file [lmap net $changed {$net getName}]
  write_def $edit_def
  step_done edit
  exit
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

if {$metal_step eq "route"} {
  read_views
  read_def $edit_def
  set block [ord::get_db_block]
  set changed [split [string trim [read [open $changed_file]]] \n]
  write_wire_digests $build_dir/11_wires_before.txt
  step_done open

  # Every routed net but the changed ones becomes special wiring, which the
  # router leaves as it is
  set held [hold_wiring $changed]
  puts "metal_eco: $held nets held as special wiring"
  step_done hold

  set_routing_layers -signal $metal_eco_layers -clock $metal_eco_layers
  global_route -congestion_report_file $report_dir/${metal_out}_congestion.rpt
  detailed_route -output_drc $report_dir/${metal_out}_drc.rpt -verbose 1
  foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      flow_fail "changed net $name has no wire after routing"
    }
  }
  if {[check_antennas -report_file $report_dir/${metal_out}_antenna.rpt] > 0} {
    flow_fail "antenna violations after the metal-only route; a diode would change the base layers"
  }
  write_def $route_def
  step_done route
  exit
}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

if {$metal_step ne "finish"} {
  flow_fail "unknown METAL_STEP $metal_step"
}
read_views
read_def $build_dir/final.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
step_done open

# Only the changed nets may have new wiring, and no cell may differ
write_wire_digests $build_dir/11_wires_after.txt
set changed [read_lines $changed_file]
set rerouted [check_unchanged $build_dir/11_wires_before.txt $build_dir/11_wires_after.txt $build_dir/11_cells.txt $changed]
set masks [changed_layers $changed [read_pairs $build_dir/11_changed_before.txt]]
step_done compare

save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
step_done save

# Slack after the patch, from an extraction of the saved database
extract_routed final
set summary [split [string trim [read [open $report_dir/${metal_out}_before.rpt]]] \n]
set load_pin [lindex [regexp -inline {^load\s+(\S+)} [lsearch -inline $summary load*]] 1]
set buffer_name [lindex [regexp -inline {^buffer\s+(\S+)} [lindex $summary 0]] 1]
regexp {spare pair\s+(\S+) (\S+),} [lsearch -inline $summary "spare pair*"] match first second
set lines $summary
lappend lines "rerouted     [llength $rerouted] nets: [join $rerouted { }]"
lappend lines "layers       [join $masks { }]"
lappend lines "" {*}[worst_slacks after] {*}[pin_slacks after [list $first/Y $second/Y $load_pin]]
write_lines $report_dir/${metal_out}.rpt $lines
step_done extract
puts "metal_eco: [llength $rerouted] nets rerouted, shapes changed on $masks"
