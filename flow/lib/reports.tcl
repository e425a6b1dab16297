# ============================================================================
# reports.tcl    Stage reports and figures
# ============================================================================

# Worst slack and total negative slack of one corner, in ns
proc corner_slack {corner kind} {
  set scene [sta::find_scene $corner]
  set min_max [expr {$kind eq "setup" ? "max" : "min"}]
  set worst [expr {1e9 * [sta::worst_slack_scene $scene $min_max]}]
  set total [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
  return [list $worst $total]
}

proc report_stage {name {parasitics placement}} {
  global report_dir corners
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set lines {}
  lappend lines [format "%-22s %s" stage $name]
  lappend lines [format "%-22s %d" instances [llength [[ord::get_db_block] getInsts]]]
  lappend lines [format "%-22s %.1f %%" "utilization over L" [expr {100 * [l_utilization]}]]
  foreach corner $corners {
    foreach kind {setup hold} {
      lassign [corner_slack $corner $kind] worst tns
      lappend lines [format "%-22s worst %8.3f ns  tns %10.3f ns" "$kind $corner" $worst $tns]
    }
  }
  set summary [join $lines \n]
  puts $summary
  set channel [open $report_dir/$name.rpt w]
  puts $channel $summary
  close $channel
  set paths $report_dir/$name.paths.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $paths
  report_checks -path_delay max -scenes slow -fields {slew cap input_pins fanout} >> $paths
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}

# Insertion delay and skew of every clock over its sinks, macros included
proc report_clock_tree {name} {
  global report_dir corners
  set file $report_dir/$name.clocks.rpt
  file delete $file
  foreach corner $corners {
    report_clock_latency -scenes $corner -include_internal_latency >> $file
    report_clock_skew -setup -scenes $corner >> $file
  }
  puts [read [open $file]]
}

# Global route of a placed design for its overflow alone; nothing is saved
proc trial_global_route {name} {
  global report_dir route_adjustment
  foreach layer [array names route_adjustment] {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
  }
  tee -file $report_dir/$name.trial_grt.log \
    [list global_route -allow_congestion -verbose -congestion_iterations 30 \
       -congestion_report_file $report_dir/$name.trial_congestion.rpt]
  set log [read [open $report_dir/$name.trial_grt.log]]
  if {[regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical total]} {
    puts "trial route overflow: $total (horizontal $horizontal, vertical $vertical)"
  } else {
    puts "trial route overflow: not found in the router's report"
  }
  report_stage $name.trial_route global_routing
}
