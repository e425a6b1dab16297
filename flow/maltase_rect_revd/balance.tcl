# ============================================================================
# balance.tcl    Revision D test-mode balance of the three trees
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob flow/maltase_rect_revd/lib/*.tcl]]] { source $file }

# The stage runs under the scan shift constraints, in which tck drives all
# three trees: its own TAP tree directly and the clk and ring_clk trees
# through the test clock muxes
open_stage 4_1_tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fanout of the tree roots
# ----------------------------------------------------------------------------

# The H-tree of the small TAP domain ends in one buffer with sixteen
# branches, twice the kit's fanout limit
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [net_load_count $net] > $cts_fanout_limit} {
    split_clock_net $net $cts_fanout_limit
  }
}

# A split buffer stands at the middle of its loads, which can fall on a
# macro and leave the global route with gcells of no capacity (run R28), so
# the buffers are legalized before any route
detailed_placement

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Each tree is measured by the mean slow-corner arrival at its registers,
# from a global route. The clk tree is the reference, and the TAP and ring
# trees get a chain of buffers at their roots until they come within half
# a buffer stage of it.
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -allow_congestion -congestion_iterations 30
estimate_parasitics -global_routing

# The clk tree's groups first, each by the middle of its arrivals and never
# above the latest group's
set reference tck_clk_core
balance_clock_groups $reference slow $balance_buffer

set chains {
  tck               tck_regs
  tck_ring_clk_core ring_clk_core
}
foreach {clock root_net} $chains {
  balance_clock_root $clock $root_net $reference slow $balance_buffer
}
report_tree_means [list $reference {*}[dict keys $chains]] slow

detailed_placement
check_placement -verbose
global_connect
save_stage 4_2_balance
