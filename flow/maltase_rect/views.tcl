# ============================================================================
# views.tcl    Hand-off abstract, timing model, parasitics and SDC
# ============================================================================

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

# One corner a session: with several loaded, a fast model takes the slow
# corner's clock-to-output and hides hold misses at the chip level
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set view_dir $build_dir/views
file mkdir $view_dir

open_stage final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The kit's extraction rules hold one nominal model, so one SPEF serves, with
# the sign-off extraction's capacitance margin
extract_routed views/${design_name}_$corner
if {$corner eq "slow"} {
  file copy -force $view_dir/${design_name}_$corner.spef $view_dir/$design_name.spef
}
file delete $view_dir/${design_name}_$corner.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $view_dir/${design_name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and constraints
# ----------------------------------------------------------------------------

# The bloated abstract covers the whole bounding box; its obstructions are
# cut back to the L, so the notch stays free for the D-PHY and CSI-2 blocks
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  set channel [open $view_dir/$design_name.lef]
  set abstract [read $channel]
  close $channel
  lassign [notch_box] notch_x notch_y die_w die_h
  set whole [format {RECT  0 0 %s %s ;} [format %g $die_w] [format %g $die_h]]
  set l_shape [format {RECT  0 0 %g %g ;
     RECT  0 %g %g %g ;} $die_w $notch_y $notch_y $notch_x $die_h]
  if {[string first $whole $abstract] < 0} {
    flow_fail "abstract obstructions do not cover the outline as expected"
  }
  set abstract [string map [list $whole $l_shape] $abstract]
  set outline [format {  OBS
    LAYER OVERLAP ;
     POLYGON 0 0 %g 0 %g %g %g %g %g %g 0 %g ;} $die_w $die_w $notch_y $notch_x $notch_y $notch_x $die_h $die_h]
  set abstract [string map [list "  OBS" $outline] $abstract]
  set channel [open $view_dir/$design_name.lef w]
  puts -nonewline $channel $abstract
  close $channel
  write_sdc -no_timestamp $view_dir/$design_name.sdc
  write_verilog -remove_cells $fill_cells $view_dir/$design_name.v
}
