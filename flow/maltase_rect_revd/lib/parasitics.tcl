# ============================================================================
# parasitics.tcl    Wire parasitics scaled for each corner as sign-off's
# ============================================================================

# Sign-off extracts the routed wires with the kit's rules and scales their
# capacitance by corner: 1.12 at the slow corner (maximum RC) and 0.88 at
# the fast one (minimum RC), as its SPEF headers give. Revision A's stage
# library carries 1.12 at every corner, which timed the fast corner's hold
# with 27% more wire capacitance than sign-off: on R23b's final database the
# worst hold path read +0.088 ns by the flow's extraction and +0.021 ns by
# sign-off's (run R24). These procedures replace revision A's
# set_parasitics and extract_routed in the sessions of this flow, which source
# this folder after flow/lib; revision A's stages never read it.

proc corner_cap_scale {corner} {
  global corner_cap_scale
  if {![info exists corner_cap_scale($corner)]} {
    flow_fail "no capacitance scale set for corner $corner"
  }
  return $corner_cap_scale($corner)
}

# The platform's layer values for each corner, capacitance scaled by the
# corner's factor
proc set_parasitics {} {
  global platform_dir route_bottom_layer signal_top_layer corners
  set channel [open $platform_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  foreach corner $corners {
    set scale [corner_cap_scale $corner]
    set scaled 0
    foreach line $lines {
      if {[regexp {^\s*(#|$)} $line]} continue
      if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
        set line "$head[expr {$value * $scale}]$tail"
        incr scaled
      }
      eval $line -corner $corner
    }
    if {$scaled == 0} {
      flow_fail "no capacitance found in $platform_dir/setRC.tcl"
    }
  }
  set_routing_layers -signal $route_bottom_layer-$signal_top_layer \
                     -clock $route_bottom_layer-$signal_top_layer
}

# One extraction, written as one SPEF a corner whose capacitance unit is the
# corner's factor, and read for that corner. The note on reordered wires in
# revision A's extract_routed holds here too.
proc extract_routed {name} {
  global build_dir rcx_rules corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set ::wires_reordered 1
  write_spef $build_dir/$name.raw.spef
  set channel [open $build_dir/$name.raw.spef]
  set text [read $channel]
  close $channel
  file delete $build_dir/$name.raw.spef
  foreach corner $corners {
    set scale [corner_cap_scale $corner]
    set count [regsub -line {^\*C_UNIT\s+1\s+PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      flow_fail "no capacitance unit of 1 PF in the SPEF of $name"
    }
    set output [open $build_dir/$name.$corner.spef w]
    puts -nonewline $output $scaled
    close $output
    read_spef -corner $corner $build_dir/$name.$corner.spef
  }
}
