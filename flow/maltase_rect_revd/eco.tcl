# ============================================================================
# eco.tcl    Revision D repair on the routed database
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob -nocomplain flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

# ECO_MODE repair mends slew, capacitance, setup and hold under the
# functional constraints; hold mends hold alone, under a scan mode's
set eco_mode $::env(ECO_MODE)
set eco_in   $::env(ECO_IN)
set eco_out  $::env(ECO_OUT)
if {$eco_mode ni {repair hold}} {
  flow_fail "unknown ECO_MODE $eco_mode"
}
open_stage $eco_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_sdc $repair_limits

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Detours around the macros left some routed nets with two to three times
# the estimated capacitance, so the last repair works from the extraction
extract_routed ${eco_out}_routed
report_stage ${eco_out}_routed none

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set snapshot  [instance_snapshot]
set nets_before [instance_nets]
remove_fillers
global_route -start_incremental

if {$eco_mode eq "repair"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Only new and resized cells move in legalization; new, resized and moved
# cells lose the wires of their nets, which are routed again
eco_route $snapshot $nets_before {} $report_dir/$eco_out
save_stage $eco_out

extract_routed $eco_out
report_stage $eco_out none
