# ============================================================================
# clock.tcl    Revision D clock trees, sized below the taps
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob flow/maltase_rect_revd/lib/*.tcl]]] { source $file }

# ----------------------------------------------------------------------------
# Tree settings
# ----------------------------------------------------------------------------

# Revision B's trees were sg13g2_buf_16 throughout, since the tree builder's
# default cap derate of 0.01 favours the strongest buffer, and 481 dummy
# loads balanced them (run R20). Below the taps revision C builds with
# sg13g2_buf_4 leaves and sg13g2_buf_8 branches, without dummy loads, and
# then sizes each leaf to the smallest master that meets tree_slew_limit at
# its loads at the slow corner. sg13g2_buf_16 stays on the trunk. The limit
# held the typical corner's clock pins to 107 ps on a global route (trial
# R21d), under the specification's 150 ps.
set tree_buffers        {sg13g2_buf_4 sg13g2_buf_8}
set tree_root_buffer    sg13g2_buf_8
set tree_leaf_buffer    sg13g2_buf_4
set tree_slew_limit     0.180
set tree_slew_scene     slow

open_stage 3_place

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives the macros a shallow tree of their own, which clocks
# them well ahead of their read registers. Their clock pins leave the net
# before the tree is built and join the register tree afterwards.
set macro_clocks {}
foreach inst [block_macros] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match *CLK [[$iterm getMTerm] getName]] && $net ne "NULL"} {
      lappend macro_clocks [list $inst [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
set register_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match spare_g* [$inst getName]]} continue
  if {![[$inst getMaster] isBlock] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict lappend register_clocks [[$clock_pin getNet] getName] $inst
  }
}

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------

# The root buffer stands beside the test clock mux at the clk pin. A trunk of
# repeaters, one every trunk_spacing at most, runs from it to a hub, on to a
# hub in each part of the L, and from there to one tap for each group of at
# most tap_sinks registers. Each clock gate is copied until no copy has more
# than tap_sinks sinks, and each copy stands at the centre of its sinks as a
# tap of its own, with its sinks in one part of the L. The tree builder only
# builds below the taps.
set block [ord::get_db_block]
set clk_mux [$block findInst [lindex $clock_pin_cells 0]]
set clk_core [[$clk_mux findITerm X] getNet]
lassign [clock_net_sinks $clk_core] regions gates
set ::clock_trunk_nets [list $clk_core]

set parts {}
dict for {region iterms} $regions {
  set k 0
  foreach group [split_sinks $iterms $tap_sinks] {
    lassign [iterms_centre $group] x y
    lappend parts [list ${region}_$k $region $x $y registers $group]
    incr k
  }
}
foreach gate $gates {
  set gated [clock_cell_output $gate]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set name [string map {\\ "" \[ "" \] "" . _} [$gate getName]]
  set by_region [dict create]
  foreach iterm $sinks {
    dict lappend by_region [point_region {*}[iterm_centre $iterm]] $iterm
  }
  set groups {}
  dict for {region members} $by_region {
    lappend groups {*}[split_sinks $members $tap_sinks]
  }
  set k 0
  foreach group $groups {
    set copy [expr {$k == 0 ? $gate : [clone_clock_gate $gate $group ${name}_copy$k]}]
    lassign [free_point {*}[iterms_centre $group]] x y
    $copy setLocation $x $y
    lappend parts [list ${name}_$k [point_region $x $y] $x $y gate $copy]
    incr k
  }
}

lassign [$clk_mux getLocation] mux_x mux_y
set root_x [expr {$mux_x + [[$clk_mux getMaster] getWidth] / 2}]
set root_y [expr {$mux_y + [ord::microns_to_dbu 3.78]}]
set root_net [clock_trunk_buffer $clock_root clk_trunk_root $clk_core $root_x $root_y]

set hubs {}
foreach region {west corner south} {
  set members [lsearch -all -inline -index 1 $parts $region]
  if {[llength $members] == 0} continue
  dict set hubs $region [parts_centre $members]
}
set hub_x $root_x
set hub_ys [lmap region [dict keys $hubs] {expr {$region eq "west" ? [continue] : [lindex [dict get $hubs $region] 1]}}]
set hub_y [expr {round([tcl::mathop::+ {*}$hub_ys] / double([llength $hub_ys]))}]
set spacing $trunk_spacing
set hub_input [clock_trunk_chain $root_net $root_x $root_y $hub_x $hub_y $spacing $clock_root clk_trunk_hub]
set hub_net [clock_trunk_buffer $clock_root clk_trunk_hub $hub_input $hub_x $hub_y]

set tap_nets {}
dict for {region point} $hubs {
  lassign $point region_x region_y
  set region_input [clock_trunk_chain $hub_net $hub_x $hub_y $region_x $region_y $spacing $clock_root clk_trunk_${region}_hub]
  set region_net [clock_trunk_buffer $clock_root clk_trunk_$region $region_input $region_x $region_y]
  foreach {part end_net} [trunk_fanout $region_net $region_x $region_y [lsearch -all -inline -index 1 $parts $region] clk_trunk_$region] {
    lassign $part name - tap_x tap_y kind members
    if {$kind eq "gate"} {
      set iterm [$members findITerm CLK]
      $iterm disconnect
      $iterm connect $end_net
      lappend tap_nets [[clock_cell_output $members] getName]
      set count [net_load_count [clock_cell_output $members]]
    } else {
      set tap_net [clock_trunk_buffer $clock_root clk_tap_$name $end_net $tap_x $tap_y]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $tap_net
      }
      lappend tap_nets [$tap_net getName]
      set count [llength $members]
    }
    puts [format "clock: tap %-40s %4d sinks at (%.0f, %.0f)" $name $count \
      [ord::dbu_to_microns $tap_x] [ord::dbu_to_microns $tap_y]]
  }
  puts [format "clock: %s hub at (%.0f, %.0f)" $region [ord::dbu_to_microns $region_x] [ord::dbu_to_microns $region_y]]
}
puts [format "clock: hub at (%.0f, %.0f), %d trunk nets" [ord::dbu_to_microns $hub_x] \
  [ord::dbu_to_microns $hub_y] [llength $::clock_trunk_nets]]

# The trunk routes at double width and spacing
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  lappend widths   $layer_name [expr {2.0 * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spacings $layer_name [expr {2.0 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Every other clock net that drives registers directly gets its own tree.
# The spare flip-flops' clock pins sit on a tie net, which gets none.
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[string match spare_g* [$inst getName]]} continue
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set net_name [[$clock_pin getNet] getName]
  if {$net_name ni $tap_nets && [lsearch -exact [lmap net $::clock_trunk_nets {$net getName}] $net_name] < 0} {
    lappend tap_nets $net_name
  }
}
set tap_nets [lsort -unique $tap_nets]
puts "clock: trees below [join $tap_nets {, }]"

# The kit's fanout limit of 8 binds clock nets too, so leaves take at most
# eight sinks
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -clk_nets [join $tap_nets] \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $tree_leaf_buffer \
  -tree_buf $tree_root_buffer \
  -distance_between_buffers $cts_buffer_distance \
  -dont_use_dummy_load \
  -repair_clock_nets -apply_ndr none

# Each macro's clock pins share one copy of the leaf buffer of its nearest
# registers, on that buffer's input
foreach {inst pins} [macro_clock_groups $macro_clocks] {
  hang_macro_clock $inst $pins $register_clocks
}

centre_tree_buffers 40
detailed_placement

# ----------------------------------------------------------------------------
# Leaf depth and size
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival once the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
level_clock_leaves $tree_leaf_buffer $tree_root_buffer
estimate_parasitics -placement
size_clock_leaves $tree_buffers $tree_slew_limit $tree_slew_scene
report_tree_masters
detailed_placement

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# The spare flip-flops stay free while the tree is built, since a
# dont_touch flip-flop stops the tree builder (ODB-0370), and every spare
# cell is dont_touch from here on
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "clock: $spares spare cells dont_touch"

estimate_parasitics -placement
report_clock_tree 4_1_tree
save_stage 4_1_tree
