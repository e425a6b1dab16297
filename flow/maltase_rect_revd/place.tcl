# ============================================================================
# place.tcl    Placement, scan, repair and spare groups of revision D
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
source flow/maltase_rect_revd/spares_settings.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

# The swapped flops' scan inputs float until the chains are stitched, so the
# constraints are checked once the chains and repair are done
open_stage 2_floorplan
check_macros
set synthesized [llength [[ord::get_db_block] getInsts]]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer next to the pin
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing-driven placement is left off: the chains are not stitched yet, and
# the registers' scan inputs would be timed as unconnected.
global_placement -density $place_density -routability_driven -skip_io \
  -pad_left 1 -pad_right 1
save_stage 3_1_global_place
report_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

if {$::env(SCAN)} {
  source flow/maltase_rect/scan.tcl
  scan_stitch_chains $build_dir/scan_chains.txt
  global_connect
  save_stage 3_2_scan
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length

# Repair of slew and fanout alone leaves chains of small buffers on the wide
# selects of the spline column store, so setup is repaired here too, ahead of
# the clock tree
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]

# Every flop has a reset pin, so each flop without a reset ties it high.
# One tie cell a pin took 6,827 tie cells and 0.86% of the L (run R23),
# so a tie cell serves up to the Liberty fanout limit of pins near it.
set tie_fanout 8
set tie_bucket 20
share_tie_cells {*}$tie_high $tie_fanout $tie_bucket
share_tie_cells {*}$tie_low $tie_fanout $tie_bucket
global_connect

# The spare flip-flops are unclocked by design, so the constraints are
# checked before the groups are added
check_constraints
save_stage 3_3_resized

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Groups come after repair, so that repair never sees their tie nets and the
# area they may take is known. The clk trunk is built at the tree stage, so
# its path is taken from the placed sinks by the tree stage's rules.
set block [ord::get_db_block]
set names [lmap inst [$block getInsts] {$inst getName}]
if {[llength [lsearch -all $names ${spare_prefix}_*]] > 0} {
  flow_fail "the design already holds ${spare_prefix}_* cells"
}

set keepouts [trunk_keepouts [ord::microns_to_dbu $spare_trunk_clearance]]
set trunk_boxes [llength $keepouts]
dict for {name box} $spare_keepouts {
  lappend keepouts [box_dbu $box]
}
lassign [spare_lattice [ord::microns_to_dbu $spare_pitch] [ord::microns_to_dbu $spare_shift] $keepouts] centres dropped
puts "spares: [llength $centres] lattice points clear, [llength $dropped] dropped, $trunk_boxes trunk keepouts"

# Groups that fit under the floorplan's utilization over the L
set group_um2 0.0
foreach cell [spare_group_members] {
  set group_um2 [expr {$group_um2 + [master_area_um2 [[ord::get_db] findMaster [lindex $cell 0]]]}]
}
set room_um2 [expr {($target_util - [l_utilization]) * [l_area_um2]}]
set fitting [expr {max(0, int(floor($room_um2 / $group_um2)))}]
set spare_group_goal [expr {int(ceil($spare_share * $synthesized / double([llength [spare_group_members]])))}]
set count [expr {min($spare_group_goal, [llength $centres], $fitting)}]
puts [format "spares: %.1f um2 a group, %.0f um2 left under %.0f %% over the L, room for %d groups, %d placed of the %d asked" \
  $group_um2 $room_um2 [expr {100 * $target_util}] $fitting $count $spare_group_goal]
if {$count == 0} {
  flow_fail "no spare group fits"
}

# Fewer groups than lattice points take every k-th point, so they stay
# spread over the whole L
set group_lines {}
for {set group 0} {$group < $count} {incr group} {
  lassign [lindex $centres [expr {int(($group + 0.5) * [llength $centres] / $count)}]] cx cy
  lappend group_lines [place_spare_group [format "%s_g%03d" $spare_prefix $group] $cx $cy \
    [ord::microns_to_dbu $spare_row_length]]
}
write_table $report_dir/3_place_spares_groups.txt [format "%-10s %8s %8s %8s %8s %8s %8s %4s  %s" \
  group x_um y_um x0_um y0_um x1_um y1_um cells masters] $group_lines
write_table $report_dir/3_place_spares_dropped.txt [format "%8s %8s" x_um y_um] \
  [lmap point $dropped {format "%8.1f %8.1f" {*}$point}]

# The cells join the supplies before they become dont_touch, since
# global_connect passes over a dont_touch cell. The flip-flops stay free
# until the tree is built, because the tree builder stops on a dont_touch
# flop (ODB-0370), and their clock pins are on the tie nets, which the tree
# stage leaves out of its trees. The tie nets are dont_touch, so that no
# repair buffers or resizes them.
global_connect
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}_* [$inst getName]] && [[$inst getMaster] getName] ne $spare_flop} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d groups, %d cells, utilization over the L %.2f %%" \
  $count [expr {$count * [llength [spare_group_members]]}] [expr {100 * [l_utilization]}]]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

save_stage 3_place
report_stage 3_place
trial_global_route 3_place
