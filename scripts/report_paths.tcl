# ============================================================================
# report_paths.tcl    Worst timing paths from the sign-off's parasitics
# ============================================================================

# Exit status 1 on any error, empty section or slack that departs from the
# sign-off's, so that a report that could not be written never reads as done
proc paths_fail {message} {
  puts "report_paths: $message"
  puts "PATH REPORTS FAIL"
  exit 1
}

set script [file normalize [info script]]

if {[catch {

package require json

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/maltase_rect_spare/final.odb"}]
if {![info exists ::env(SIGNOFF_DIR)]} {
  paths_fail "SIGNOFF_DIR names no sign-off output folder"
}
set signoff_dir $::env(SIGNOFF_DIR)
set out   [expr {[info exists ::env(OUT)] ? $::env(OUT) : "[file dirname $database]/paths"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : [file dirname $database]}]
set log_dir $build/reports
set ::env(DATABASE)    $database
set ::env(SIGNOFF_DIR) $signoff_dir
set ::env(OUT)         $out
set ::env(BUILD)       $build
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) [thread_count]
}

set modes {func scan_shift scan_capture}
set corner_checks(slow) {setup hold}
set corner_checks(fast) {hold}

# CORNER=slow or CORNER=fast times one corner alone
set roles {slow fast}
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  if {$::env(CORNER) ni $roles} {
    paths_fail "CORNER is one of $roles, not $::env(CORNER)"
  }
  set roles [list $::env(CORNER)]
}

# Reports by mode, check and corner
set path_reports {}
set endpoint_reports {}
foreach entry {
  {func         setup slow}
  {func         hold  fast}
  {scan_shift   hold  fast}
  {scan_capture hold  fast}
} {
  if {[lindex $entry 2] in $roles} {
    lappend path_reports $entry
  }
}
foreach mode $modes {
  foreach entry [list [list $mode setup slow] [list $mode hold fast]] {
    if {[lindex $entry 2] in $roles} {
      lappend endpoint_reports $entry
    }
  }
}

proc path_file {mode check corner} {
  return $::out/${check}_${mode}_$corner.rpt
}

proc endpoint_file {mode check corner} {
  return $::out/endpoints_${mode}_${check}_$corner.rpt
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc file_hash {file} {
  return [lindex [exec sha256sum $file] 0]
}

# Path of a sign-off input as its report names it, from its project root
proc relative_to {root path} {
  if {[string first $root/ $path] != 0} {
    paths_fail "$path does not lie in the sign-off's project root $root"
  }
  return [string range $path [string length $root/] end]
}

# The sign-off's own settings for one tool session, read back from its script
proc signoff_settings {file {names {odb libs spef sdc vars root helper}}} {
  if {![file exists $file]} {
    paths_fail "$file not found"
  }
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  foreach line [split [read_text $file] \n] {
    if {[regexp {^set ::so::\w+ } $line] && [catch {$reader eval $line} message]} {
      interp delete $reader
      paths_fail "cannot read \"$line\" of $file: $message"
    }
  }
  set settings {}
  foreach name $names {
    if {![$reader eval [list info exists ::so::$name]]} {
      interp delete $reader
      paths_fail "$file sets no ::so::$name"
    }
    dict set settings $name [$reader eval [list set ::so::$name]]
  }
  interp delete $reader
  return $settings
}

# Sign-off session of one mode and corner role, as {corner script}
proc signoff_session {mode role} {
  set found {}
  foreach file [lsort [glob -nocomplain $::signoff_dir/timing/$mode/*/sta.tcl]] {
    set vars [dict get [signoff_settings $file] vars]
    if {[dict exists $vars SIGNOFF_ROLE] && [dict get $vars SIGNOFF_ROLE] eq $role} {
      lappend found [list [dict get $vars SIGNOFF_CORNER] $file]
    }
  }
  if {[llength $found] != 1} {
    paths_fail "$::signoff_dir/timing/$mode holds [llength $found] sessions of the $role corner, not one"
  }
  return [lindex $found 0]
}

set expected {}
foreach entry $path_reports {
  lappend expected [path_file {*}$entry]
}
foreach entry $endpoint_reports {
  lappend expected [endpoint_file {*}$entry]
}

# Reports of an earlier run go first, so that none of them outlives a
# failed one
if {![info exists ::env(REPORT_PATHS_MODE)]} {
  foreach file [concat $expected [list $out/summary.rpt]] {
    file delete $file
  }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {![file exists $database]} {
  paths_fail "database $database not found"
}
set report_file $signoff_dir/report.json
if {![file exists $report_file]} {
  paths_fail "$report_file not found"
}
set report  [json::json2dict [read_text $report_file]]
set figures [dict get $report figures]
set inputs  [dict get $report inputs]

# The database must be the one that the sign-off exported and extracted, by
# its hash among the sign-off's inputs
set export [signoff_settings $signoff_dir/layout/export.tcl odb]
set timing [signoff_settings [lindex [signoff_session func slow] 1]]
set signoff_root [dict get $timing root]
set signed_database [relative_to $signoff_root [dict get $export odb]]
if {![dict exists $inputs $signed_database]} {
  paths_fail "$report_file lists no hash of its database $signed_database"
}
set database_hash [file_hash $database]
if {$database_hash ne [dict get $inputs $signed_database]} {
  paths_fail "$signoff_dir timed $signed_database (sha256 [string range [dict get $inputs $signed_database] 0 15]),\
    not $database (sha256 [string range $database_hash 0 15])"
}

# The constraints as sign-off read them, from this project's root
foreach mode $modes {
  foreach file [dict get [signoff_settings [lindex [signoff_session $mode slow] 1]] sdc] {
    set sdc [relative_to $signoff_root $file]
    if {![dict exists $inputs $sdc]} {
      paths_fail "$report_file lists no hash of $sdc"
    }
    if {![file exists $sdc] || [file_hash $sdc] ne [dict get $inputs $sdc]} {
      paths_fail "$sdc is missing or differs from the one $signoff_dir read"
    }
  }
}

set database_note  "database    $database (sha256 [string range $database_hash 0 15], signed off as $signed_database)"
set signoff_note   "sign-off    $signoff_dir ([dict get $report name], [dict get $report verdict])"

# ----------------------------------------------------------------------------
# One session a mode and corner
# ----------------------------------------------------------------------------

# Several corners in one session mix the generated clocks' latencies and give
# hold slacks that are not sign-off's, so each mode and corner is timed in a
# session of its own, as sign-off does, and this one only collects the results.
if {![info exists ::env(REPORT_PATHS_MODE)]} {
  file mkdir $out $log_dir
  puts "timing paths of $database"
  puts $signoff_note
  set misses {}
  set results {}
  foreach mode $modes {
    foreach role $roles {
      lassign [signoff_session $mode $role] corner session
      set log $log_dir/paths_${mode}_$role.log
      set ::env(REPORT_PATHS_MODE)    $mode
      set ::env(REPORT_PATHS_CORNER)  $role
      set ::env(REPORT_PATHS_SESSION) $session
      set status [catch {exec [info nameofexecutable] -no_init -exit -threads $::env(THREADS) $script >& $log}]
      set lines [split [read_text $log] \n]
      set found [lsearch -all -inline -regexp $lines "^result $mode \\S+ $role "]
      if {$status || [llength $found] != [llength $corner_checks($role)]} {
        set reasons [lsearch -all -inline -regexp $lines {^report_paths: |^\[ERROR|^Error|^Signal \d+ received}]
        set reasons [lmap reason $reasons {string map {"report_paths: " ""} $reason}]
        lappend misses "$mode at the $role corner failed ([join $reasons {; }]), see $log"
        continue
      }
      lappend results {*}$found
      puts "$mode $corner: done"
    }
  }

  # Every expected report, with its sections
  foreach file $expected {
    if {![file exists $file] || [file size $file] == 0} {
      lappend misses "[file tail $file] is missing or empty"
      continue
    }
    set text [read_text $file]
    if {[string match */endpoints_* $file]} {
      if {![regexp -line {^\s*1\s+-?\d+\.\d+\s} $text]} {
        lappend misses "[file tail $file] lists no endpoint"
      }
    } elseif {![regexp {Startpoint: } $text] || ![regexp {slack \((VIOLATED|MET)\)} $text] || ![regexp -line {^largest delays\s+\S} $text]} {
      lappend misses "[file tail $file] lacks the path or its summary"
    }
  }

  # Each result in the summary table, and its worst slack against the
  # sign-off's figure
  set table {}
  set comparison {}
  lappend comparison [format "%-13s %-6s %-16s %10s %10s %11s" Mode Check Corner Excerpt Sign-off Difference]
  foreach mode $modes {
    foreach role $roles {
      foreach check $corner_checks($role) {
        set line [lsearch -inline -regexp $results "^result $mode $check $role "]
        if {$line eq ""} {
          lappend table [format "%-13s %-6s %-6s %9s" $mode $check $role "no result"]
          lappend comparison [format "%-13s %-6s %-16s %10s" $mode $check $role "no result"]
          continue
        }
        lassign $line - - - - corner worst tns failing endpoint
        lappend table [format "%-13s %-6s %-6s %9.3f %10.3f %8d   %s" $mode $check $role $worst $tns $failing $endpoint]
        set key ${check}_slack_${mode}_${corner}_ns
        if {![dict exists $figures $key]} {
          lappend misses "$report_file has no figure $key"
          continue
        }
        set signed [dict get $figures $key]
        set difference [expr {1000.0 * ($worst - $signed)}]
        lappend comparison [format "%-13s %-6s %-16s %10.6f %10.6f %8.3f ps" $mode $check $corner $worst $signed $difference]
        if {abs($difference) > 1.0} {
          lappend misses [format "%s %s at %s: the excerpts' worst slack %.6f ns is %.3f ps from the sign-off's %.6f ns" \
            $mode $check $corner $worst $difference $signed]
        }
      }
    }
  }

  # Summary
  set lines {}
  lappend lines "Timing paths of $database"
  lappend lines $database_note
  lappend lines $signoff_note
  lappend lines "parasitics  $signoff_dir/parasitics/CORNER.spef, each corner's own extraction"
  lappend lines "constraints constraints/MODE.sdc, each mode and corner timed in a session of its own"
  lappend lines "Times in ns, with the constraints' derates as timed."
  lappend lines ""
  lappend lines [format "%-13s %-6s %-6s %9s %10s %8s   %s" Mode Check Corner Worst TNS Failing "Worst endpoint"]
  lappend lines {*}$table
  lappend lines "" "Worst slacks against $report_file, in ns"
  lappend lines {*}$comparison
  foreach entry $path_reports {
    set file [path_file {*}$entry]
    if {![file exists $file]} continue
    set text [split [read_text $file] \n]
    set start [lsearch -regexp $text {^Summary}]
    if {$start < 0} continue
    lassign $entry mode check corner
    set block [lrange $text $start+2 end]
    while {[lindex $block end] eq ""} {
      set block [lrange $block 0 end-1]
    }
    lappend lines "" "Worst $check path, $mode, $corner corner ([file tail $file])"
    lappend lines {*}$block
  }
  lappend lines ""
  if {[llength $misses] > 0} {
    lappend lines {*}$misses "PATH REPORTS FAIL"
  } else {
    lappend lines "PATH REPORTS DONE"
  }
  set channel [open $out/summary.rpt w]
  puts $channel [join $lines \n]
  close $channel

  foreach line $lines {
    puts $line
  }
  exit [expr {[llength $misses] > 0}]
}

set mode    $::env(REPORT_PATHS_MODE)
set role    $::env(REPORT_PATHS_CORNER)
set session [signoff_settings $::env(REPORT_PATHS_SESSION)]
set corner  [dict get $session vars SIGNOFF_CORNER]
set spef    [dict get $session spef]

# ----------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ----------------------------------------------------------------------------

# Read in the sign-off's order: the corner's Liberty alone, the database with
# its own technology, the SPEF, then the constraints from the project's root
suppress_message STA 1212
foreach lib [dict get $session libs] {
  read_liberty $lib
}
read_db $database

# The SPEF is read before the constraints, so that the port delays' mean
# arrivals come from the routed tree, and again after them: once the SDC has
# asked for an arrival, the timer keeps each net's reduced model, which the
# SDC's set_load does not reach.
proc read_signoff_spef {spef} {
  if {![file exists $spef]} {
    paths_fail "SPEF $spef not found"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  set status [catch {tee -quiet -variable spef_log [list read_spef $spef]} message]
  sta::set_path_divider /
  if {$status} {
    paths_fail "read_spef stopped on $spef: [string trim $spef_log] ($message)"
  }
  set misses [regexp -all -inline -line {^.*not found.*$} $spef_log]
  if {[llength $misses] > 0} {
    set count [expr {[regexp {message limit} $spef_log] ? "[llength $misses] or more" : [llength $misses]}]
    paths_fail "$count names of $spef not found in $::database, first: [lindex $misses 0]"
  }
}
read_signoff_spef $spef

source [dict get $session helper]
set ::clock_tree_built 1

dict for {name value} [dict get $session vars] {
  set ::$name $value
  set ::env($name) $value
}
foreach file [dict get $session sdc] {
  set sdc [relative_to [dict get $session root] $file]
  tee -quiet -variable sdc_log [list uplevel #0 [list source $sdc]]
  set misses [regexp -all -inline -line {^.*(?:not found|not allowed|matches nothing|no .* match).*$} $sdc_log]
  if {[llength $misses] > 0} {
    paths_fail "$sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# Checks as sign-off times them
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

read_signoff_spef $spef

# Parasitics of every driver with a load. The tree's dummy loads (clkload*)
# leave their outputs open, and the SPEF has no net for them.
tee -quiet -variable annotation_log {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation_log]
    || ![regexp {Found \d+ partially unannotated drivers} $annotation_log]} {
  paths_fail "no parasitic annotation count after reading $spef:\n$annotation_log"
}
set block [ord::get_db_block]
set missing {}
foreach {- name} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation_log] {
  set terminal [$block findITerm $name]
  if {$terminal eq "NULL"} {
    set terminal [$block findBTerm $name]
  }
  set net [expr {$terminal eq "NULL" ? "NULL" : [$terminal getNet]}]
  if {$terminal eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  paths_fail "$spef leaves [llength $missing] loaded drivers without parasitics or with part of them, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Path summary
# ----------------------------------------------------------------------------

# Delay and time columns and the pin of each pin line of a report
proc pin_lines {lines} {
  set found {}
  foreach line $lines {
    if {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time pin]} {
      lappend found [list $pin $time $delay]
    }
  }
  return $found
}

# Time and clock of the edge that opens a section of a report, empty if the
# section shows no clock
proc clock_edge {lines} {
  foreach line $lines {
    if {[regexp {(-?\d+\.\d+)\s+clock (\S+) \((?:rise|fall) edge\)} $line -> time clock]} {
      return [list $time $clock]
    }
  }
  return {}
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Clock arrivals at both ends, logic depth and the largest cell delays of
# one reported path. The pins and arrivals come from the timer; the clock
# pins and their times from the report text, so that both agree.
proc path_summary {path_end text} {
  set lines   [split $text \n]
  set split   [lsearch -regexp $lines {data arrival time\s*$}]
  set launch  [lrange $lines 0 [expr {$split - 1}]]
  set capture [lrange $lines [expr {$split + 1}] end]

  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend points [list [get_full_name $pin] [get_property $point arrival] $pin]
  }
  lassign [lindex $points 0] first_name first_arrival first_pin
  lassign [lindex $points end] last_name last_arrival

  # Launch clock pin, the line before the startpoint's output. A latch that
  # is given time shows its data pin there instead.
  set launch_pin  ""
  set launch_time ""
  set launch_pins [pin_lines $launch]
  set index [lsearch -exact -index 0 $launch_pins $first_name]
  if {$index > 0 && ![$first_pin is_top_level_port]} {
    lassign [lindex $launch_pins [expr {$index - 1}]] pin_name pin_time
    set pin [[$first_pin instance] find_pin [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
    if {[instance_of $pin_name] eq [instance_of $first_name] && $pin ne "NULL" && [sta::is_clock $pin]} {
      set launch_pin   $pin_name
      set launch_time  $pin_time
      set launch_delay [lindex $launch_pins $index 2]
    }
  }
  lassign [clock_edge $launch] launch_edge launch_clock
  if {[$first_pin is_top_level_port]} {
    set launch_text [format "none, input port %s with data at %.3f" $first_name $first_arrival]
  } elseif {$launch_pin eq ""} {
    set launch_text "no clock pin before the startpoint in the report"
  } elseif {$launch_edge eq ""} {
    set launch_text "at $launch_pin, latency ignored by the path's bound"
  } else {
    set launch_text [format "%s %.3f at %s" $launch_clock [expr {$launch_time - $launch_edge}] $launch_pin]
  }

  # Capture clock pin, the last pin of the required time's section
  lassign [clock_edge $capture] capture_edge capture_clock
  set capture_pins [pin_lines $capture]
  if {$capture_edge eq "" || [llength $capture_pins] == 0} {
    set capture_text "none, bounded by set_max_delay"
  } else {
    lassign [lindex $capture_pins end] pin_name pin_time
    set capture_text [format "%s %.3f at %s" $capture_clock [expr {$pin_time - $capture_edge}] $pin_name]
    if {[$path_end is_output_delay]} {
      append capture_text ", the output delay's reference"
    }
  }

  # Cell arcs of the data path
  set arcs {}
  set cell_total 0.0
  set buffers 0
  if {$launch_time ne ""} {
    set instance [$first_pin instance]
    lappend arcs [list $launch_delay [get_full_name $instance] [get_name [$instance cell]] "clock to output"]
    set cell_total $launch_delay
  }
  set depth 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] from_name from_arrival
    lassign [lindex $points $i] to_name to_arrival to_pin
    if {[$to_pin is_top_level_port] || ![$to_pin is_driver] || [instance_of $from_name] ne [instance_of $to_name]} {
      continue
    }
    set delay [expr {$to_arrival - $from_arrival}]
    set instance [$to_pin instance]
    set cell [$instance liberty_cell]
    lappend arcs [list $delay [get_full_name $instance] [get_name [$instance cell]] ""]
    set cell_total [expr {$cell_total + $delay}]
    incr depth
    if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      incr buffers
    }
  }
  set path_start [expr {$launch_time ne "" ? $launch_time : $first_arrival}]
  set data_total [expr {$last_arrival - $path_start}]

  set role [$path_end check_role]
  if {[$path_end is_path_delay]} {
    append role " under set_max_delay or set_min_delay"
  }
  set summary {}
  lappend summary "Summary, times in ns"
  lappend summary "--------------------"
  lappend summary [format "%-16s %s, slack %.3f" check $role [get_property $path_end slack]]
  lappend summary [format "%-16s %s" startpoint $first_name]
  lappend summary [format "%-16s %s" endpoint $last_name]
  lappend summary [format "%-16s %s" "launch clock" $launch_text]
  lappend summary [format "%-16s %s" "capture clock" $capture_text]
  set arcs_text [expr {$depth == 1 ? "cell arc" : "cell arcs"}]
  lappend summary [format "%-16s %d %s after the launch, %d of them buffers, delay cells or inverters" "logic depth" $depth $arcs_text $buffers]
  set wire_total [expr {max(0.0, $data_total - $cell_total)}]
  lappend summary [format "%-16s %.3f, %.3f in cells and %.3f in wires" "data path" $data_total $cell_total $wire_total]
  set rank 0
  foreach arc [lrange [lsort -real -decreasing -index 0 $arcs] 0 2] {
    lassign $arc delay instance master note
    set label [expr {$rank == 0 ? "largest delays" : ""}]
    set line [format "%-16s %d. %.3f  %s (%s)" $label [incr rank] $delay $instance $master]
    if {$note ne ""} {
      append line ", $note"
    }
    lappend summary $line
  }
  if {$rank == 0} {
    lappend summary [format "%-16s none, the path has no cell arc" "largest delays"]
  }
  return [join $summary \n]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The worst path end of each endpoint, worst first. Ten per path group
# cover the ten worst overall.
proc worst_ends {min_max} {
  set ends {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {$endpoint in $seen} continue
    lappend seen $endpoint
    lappend ends $path_end
  }
  return $ends
}

proc report_header {channel title} {
  global database_note signoff_note spef session mode role corner
  puts $channel "$title, mode $mode, $role corner ($corner)"
  puts $channel $database_note
  puts $channel $signoff_note
  puts $channel "parasitics  $spef"
  puts $channel "libraries   [join [lmap lib [dict get $session libs] {file tail $lib}] {, }]"
  puts $channel "constraints [join [lmap file [dict get $session sdc] {relative_to [dict get $session root] $file}] {, }]"
  puts $channel ""
}

foreach check $corner_checks($role) {
  set min_max [expr {$check eq "setup" ? "max" : "min"}]

  # Worst slack and its total over every path group, as sign-off takes them.
  # A later search frees the path ends found before it, so these come first.
  set worst [expr {1e9 * [sta::worst_slack_cmd $min_max]}]
  set tns   [expr {1e9 * [sta::total_negative_slack_cmd $min_max]}]
  set failing [sta::endpoint_violation_count $min_max]
  set ends [worst_ends $min_max]
  if {[llength $ends] == 0} {
    paths_fail "no $check paths in $mode at the $corner corner"
  }
  set worst_end [lindex $ends 0]
  if {abs([get_property $worst_end slack] - $worst) > 0.0005} {
    paths_fail [format "the worst %s path found (%.3f) is not the worst slack (%.3f) in %s at the %s corner" \
      $check [get_property $worst_end slack] $worst $mode $corner]
  }

  if {[list $mode $check $role] in [lmap entry $path_reports {list {*}$entry}]} {
    set options {-format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3}
    sta::parse_report_path_options report_paths options full 0
    tee -quiet -variable path_text [list sta::report_path_ends [list $worst_end]]
    if {![regexp {slack \((VIOLATED|MET)\)} $path_text]} {
      paths_fail "the worst $check path in $mode at the $corner corner gave no report"
    }
    set channel [open [path_file $mode $check $role] w]
    report_header $channel "Worst $check path"
    puts $channel [string trim $path_text \n]
    puts $channel ""
    puts $channel [path_summary $worst_end $path_text]
    close $channel
  }

  if {[list $mode $check $role] in [lmap entry $endpoint_reports {list {*}$entry}]} {
    set channel [open [endpoint_file $mode $check $role] w]
    report_header $channel "Ten worst $check endpoints"
    puts $channel [format "%4s %9s %9s %9s  %-10s %-18s %s" Rank Slack Arrival Required Check Clock Endpoint]
    set rank 0
    foreach path_end [lrange $ends 0 9] {
      set clock [get_property $path_end endpoint_clock]
      puts $channel [format "%4d %9.3f %9.3f %9.3f  %-10s %-18s %s" [incr rank] \
        [get_property $path_end slack] \
        [sta::time_sta_ui [$path_end data_arrival_time]] \
        [sta::time_sta_ui [$path_end data_required_time]] \
        [$path_end check_role] \
        [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}] \
        [get_full_name [get_property $path_end endpoint]]]
    }
    close $channel
  }

  puts [format "result %s %s %s %s %.6f %.6f %d %s" $mode $check $role $corner $worst $tns $failing \
    [get_full_name [get_property $worst_end endpoint]]]
}

} message]} {
  paths_fail "error: $message"
}
