# ============================================================================
# time_hold_path.tcl    One hold path at the fast corner from a given SPEF
# ============================================================================

# Times the worst hold path into one pin in the functional mode at the fast
# corner, from a database and one SPEF read as sign-off reads it (one
# corner loaded, the SPEF's own capacitance unit). Run R24 used it to time
# the same path with the flow's and sign-off's parasitics.
#   FLOW_HOME=... PDK_ROOT=... ODB=... SPEF=... PIN=... openroad -no_init -exit scripts/time_hold_path.tcl
# Exit status 1 on a missing input or an unconstrained pin.

if {[catch {
  foreach name {ODB SPEF PIN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach name {ODB SPEF} {
    if {![file exists $::env($name)]} {
      error "$::env($name) not found"
    }
  }
  # The platform's cell views and the kit's SRAM views, as sign-off reads them
  foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
  read_db $::env(ODB)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set ::clock_tree_built 1
  set ::env(SIGNOFF_CORNER) fast_1p32V_m40C
  set ::env(SIGNOFF_ROLE)   fast
  set ::env(SIGNOFF_MODE)   func
  source constraints/func.sdc
  set paths [sta::find_timing_paths -path_delay min -to [get_pins $::env(PIN)] -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path ends at $::env(PIN)"
  }
  # The path objects do not outlive the next search, so the slack is read first
  set slack [expr {[[lindex $paths 0] slack] * 1e9}]
  report_checks -path_delay min -to [get_pins $::env(PIN)] \
    -format full_clock_expanded -fields {cap slew} -digits 4
  puts [format "hold slack at %s: %.4f ns" $::env(PIN) $slack]
} message]} {
  puts "time_hold_path: $message"
  exit 1
}
