# ============================================================================
# clock.tcl    Clock trees and post-tree timing repair
# ============================================================================

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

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
  if {![[$inst getMaster] isBlock] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict lappend register_clocks [[$clock_pin getNet] getName] $inst
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too: leaves take at most eight
# sinks, and the trunk gets a buffer every cts_buffer_distance.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none

# Each macro's clock pins share one copy of the leaf buffer of its nearest
# registers, on that buffer's input
foreach {inst pins} [macro_clock_groups $macro_clocks] {
  hang_macro_clock $inst $pins $register_clocks
}

centre_leaf_buffers 40

# Port delays count from the mean arrival once the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_clock_tree 4_1_tree
save_stage 4_1_tree
