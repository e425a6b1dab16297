# ============================================================================
# revision_eco.tcl    Functional metal-only revision from spare cells
# ============================================================================

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}
source flow/maltase_rect/metal_lib.tcl

# The patch of scripts/eco_patch.py is made on the database (ECO_STEP edit),
# routed in a session read from its DEF in which every other net is held as
# special wiring (route), and spliced into the DEF by scripts/splice_def.py
# before the last session (finish), as in the metal-only rehearsal
set eco_step     $::env(ECO_STEP)
set eco_out      12_revision_eco
set patch_file   $build_dir/12_patch.txt
set edit_def     $build_dir/12_1_edit.def
set route_def    $build_dir/12_2_route.def
set changed_file $build_dir/12_changed_nets.txt
set used_file    $build_dir/12_spares_used.txt
set freed_file   $build_dir/12_freed_nets.txt
set routed_file  $build_dir/12_routed_nets.txt
set keepout_file $build_dir/12_keepouts.txt
set route_again  $build_dir/12_route_again

# Spare cells further than this from the register they patch are out of
# reach, because the route runs on Metal2 and Metal3 only
set spare_reach_um 200
set eco_layers     Metal2-Metal3

# A violation against a held net cannot be cleared by more iterations, so a
# round stops early and the next one frees that net
set route_iterations 20

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[$iterm getAvgXY] ne "0"} {
    return [lrange [$iterm getAvgXY] 1 2]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Violations of a router report, each as its nets, layer and box in microns
proc read_violations {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set violations {}
  foreach {match sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set nets [lmap {whole name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    lappend violations [list $nets $layer $x0 $y0 $x1 $y1]
  }
  if {[llength $violations] != [llength [regexp -all -inline {violation type} $text]]} {
    flow_fail "$path has violations that could not be read"
  }
  return $violations
}

# A net wired above Metal3, whose reroute would change those masks
proc upper_net {shapes} {
  foreach shape $shapes {
    if {[regexp {Metal[4-9]|TopMetal|Via[3-9]|TopVia} [lindex $shape 0]]} {
      return 1
    }
  }
  return 0
}

# A violation against another net: a signal net is freed for the next
# round, and around a supply net the next round's route keeps out of the
# violation's box on its layer. A freed net wired above Metal3 is routed
# again on Metal2 and Metal3, which changes those higher masks.
proc answer_violations {violations changed shapes_of} {
  global freed_file keepout_file
  set freed {}
  set kept 0
  set between 0
  foreach violation $violations {
    lassign $violation nets layer x0 y0 x1 y1
    set ours [lmap name $nets {expr {$name in $changed ? $name : [continue]}}]
    if {[llength $ours] == 0} continue
    set others [lmap name $nets {expr {$name in $changed ? [continue] : $name}}]
    if {[llength $others] == 0} {
      if {[llength [lsort -unique $ours]] > 1} {
        incr between
      }
      continue
    }
    foreach name $others {
      set shapes [{*}$shapes_of $name]
      if {[llength $shapes] == 0} {
        set channel [open $keepout_file a]
        puts $channel [list $layer $x0 $y0 $x1 $y1 $name]
        close $channel
        incr kept
      } elseif {$name ni $freed} {
        lappend freed $name
      }
    }
  }
  if {[llength $freed] > 0} {
    set channel [open $freed_file a]
    puts $channel [join $freed \n]
    close $channel
  }
  return [list $freed $kept $between]
}

proc shapes_of_held {name} {
  return [expr {[info exists ::net_shapes($name)] ? $::net_shapes($name) : {}}]
}

proc shapes_of_net {name} {
  return [wire_shapes [[ord::get_db_block] findNet $name]]
}

# The driver's output pin of a net, else its first pin
proc net_anchor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return [lindex [$net getITerms] 0]
}

set ::step_label  revision_eco
set ::step_report $report_dir/${eco_out}_steps.rpt
set ::step_start  [clock milliseconds]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

if {$eco_step eq "edit"} {
  set eco_in $::env(ECO_IN)
  set spef   [file rootname $eco_in].spef
  foreach file [list $eco_in $spef $patch_file] {
    if {![file exists $file]} {
      flow_fail "$file not found"
    }
  }
  file delete $report_dir/${eco_out}_steps.rpt $freed_file $routed_file $keepout_file
  read_views
  read_db $eco_in
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "opened $eco_in with $spef"
  set block [ord::get_db_block]
  step_done open

  # Patch entries by change
  set changes {}
  # Names keep their escaped brackets, so lines are split on white space
  # rather than read as lists
  foreach line [read_lines $patch_file] {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    set index [lindex $fields 1]
    switch [lindex $fields 0] {
      change {
        lappend changes $index
        set register($index) [lindex $fields 2]
        set kind($index)     [lindex $fields 4]
        set old_net($index)  [lindex $fields 6]
        set recipe($index)   {}
      }
      condition {}
      cell {
        lappend recipe($index) [lrange $fields 2 end]
      }
      support {}
      default {
        flow_fail "unknown patch line: $line"
      }
    }
  }
  if {[llength $changes] == 0} {
    flow_fail "$patch_file holds no change"
  }

  # Free spare cells by group and master: every input still on the group's
  # tie nets
  set free [dict create]
  set centre [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_(\w+?)_\d+_\d+$} [$inst getName] match group type]} continue
    if {$type ni {inv nand2 nor2 a21o}} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} {
        set tied 0
      }
    }
    if {!$tied} continue
    dict lappend free $group $type [$inst getName]
    dict lappend centre $group [inst_point $inst]
  }
  dict for {group points} $centre {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict set centre $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  if {[dict size $free] == 0} {
    flow_fail "no spare group has a free cell"
  }

  # Held wiring above Metal3 cannot move, so a spare cell with such a net's
  # lower shapes next to its pins is taken last: the count of those nets
  # within 1.5 um of each free cell, found through 20 um tiles
  set tile [ord::microns_to_dbu 20]
  set reach [ord::microns_to_dbu 1.5]
  set tiles [dict create]
  dict for {group names} $free {
    foreach {type name} $names {
      set box [[$block findInst $name] getBBox]
      set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      for {set tx [expr {[lindex $area 0] / $tile}]} {$tx <= [lindex $area 2] / $tile} {incr tx} {
        for {set ty [expr {[lindex $area 1] / $tile}]} {$ty <= [lindex $area 3] / $tile} {incr ty} {
          dict lappend tiles $tx,$ty [list $name {*}$area]
        }
      }
    }
  }
  set crowd [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes $net]
    if {![upper_net $shapes]} continue
    set near {}
    foreach shape $shapes {
      lassign $shape layers x0 y0 x1 y1
      if {[regexp {Metal[4-9]|TopMetal|Via[3-9]|TopVia} $layers]} continue
      for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
          if {![dict exists $tiles $tx,$ty]} continue
          foreach entry [dict get $tiles $tx,$ty] {
            lassign $entry name ax0 ay0 ax1 ay1
            if {$x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1 && $name ni $near} {
              lappend near $name
            }
          }
        }
      }
    }
    foreach name $near {
      dict incr crowd $name
    }
  }
  puts "revision_eco: [dict size $crowd] free spare cells have wiring above Metal3 within 1.5 um"
  step_done crowd

  # Before the edit: slack at each patched register's D pin
  set before {}
  foreach index $changes {
    set inst [$block findInst $register($index)]
    if {$inst eq "NULL"} {
      flow_fail "register $register($index) not found"
    }
    set d_pin [$inst findITerm D]
    if {[$d_pin getNet] eq "NULL" || [[$d_pin getNet] getName] ne $old_net($index)} {
      flow_fail "$register($index)/D is not on $old_net($index)"
    }
    lappend before {*}[pin_slacks before [list [$inst getName]/D]]
  }
  set before [concat [worst_slacks before] $before]
  step_done read

  # Each change takes the nearest group with the cells its recipe needs. A
  # net @I.nK is one that change I made and this change shares.
  set shared_nets [dict create]
  set changed_nets {}
  set records {}
  set edits {}
  foreach index $changes {
    set inst [$block findInst $register($index)]
    set d_pin [$inst findITerm D]
    set target [iterm_point $d_pin]
    set needed [dict create]
    foreach cell $recipe($index) {
      dict incr needed [lindex $cell 0]
    }
    set best ""
    set best_distance ""
    dict for {group types} $free {
      set fits 1
      dict for {type count} $needed {
        if {[llength [lsearch -all -exact $types $type]] < $count} {
          set fits 0
        }
      }
      if {!$fits} continue
      set reach [distance [dict get $centre $group] $target]
      if {$best_distance eq "" || $reach < $best_distance} {
        set best $group
        set best_distance $reach
      }
    }
    if {$best eq "" || $best_distance > [ord::microns_to_dbu $spare_reach_um]} {
      flow_fail "no spare group with [dict keys $needed] lies within $spare_reach_um um of $register($index)"
    }
    set group $best
    set high [$block findNet ${group}_high]
    set low  [$block findNet ${group}_low]
    foreach tie [list $high $low] {
      $tie setDoNotTouch 0
    }

    # Nets of the recipe
    set nets [dict create @old [$block findNet $old_net($index)] @high $high]
    set new_name eco_[regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} $register($index)] _]
    dict set nets @new [odb::dbNet_create $block ${new_name}_d]
    foreach cell $recipe($index) {
      foreach entry [lrange $cell 1 end] {
        lassign [split $entry =] pin name
        if {[dict exists $nets $name]} continue
        if {[string match @n* $name]} {
          dict set nets $name [odb::dbNet_create $block ${new_name}_[string range $name 1 end]]
          dict set shared_nets $index.[string range $name 1 end] [dict get $nets $name]
        } elseif {[regexp {^@(\d+\.n\d+)$} $name match key]} {
          if {![dict exists $shared_nets $key]} {
            flow_fail "net $name of an earlier change not made"
          }
          dict set nets $name [dict get $shared_nets $key]
        } else {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            flow_fail "condition net $name not found"
          }
          dict set nets $name $net
        }
      }
    }

    # Spare cells come off the ties and join the logic
    foreach cell $recipe($index) {
      set type [lindex $cell 0]
      set names [dict get $free $group]
      set position -1
      set best_crowd ""
      for {set at 0} {$at < [llength $names]} {incr at 2} {
        if {[lindex $names $at] ne $type} continue
        set count [expr {[dict exists $crowd [lindex $names [expr {$at + 1}]]] ? [dict get $crowd [lindex $names [expr {$at + 1}]]] : 0}]
        if {$best_crowd eq "" || $count < $best_crowd} {
          set best_crowd $count
          set position $at
        }
      }
      set spare [$block findInst [lindex $names [expr {$position + 1}]]]
      dict set free $group [lreplace $names $position [expr {$position + 1}]]
      $spare setDoNotTouch 0
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
      set joined {}
      foreach entry [lrange $cell 1 end] {
        lassign [split $entry =] pin name
        set net [dict get $nets $name]
        [$spare findITerm $pin] connect $net
        lappend edits "[$spare getName]/$pin -> [$net getName]"
        if {$name ni {@high}} {
          set anchor [net_anchor $net]
          if {$anchor ne "" && [[$anchor getInst] getName] ne [$spare getName]} {
            lappend joined [distance [inst_point $spare] [iterm_point $anchor]]
          }
        }
      }
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
          flow_fail "the recipe leaves [$spare getName]/[[$iterm getMTerm] getName] open"
        }
      }
      $spare setDoNotTouch 1
      set far [expr {[llength $joined] ? [tcl::mathfunc::max {*}$joined] : 0}]
      lappend records [format "spare %-28s group %s  %-6s change %s  %6.1f um to %s" [$spare getName] $group \
        $type $index [ord::dbu_to_microns [distance [inst_point $spare] $target]] $register($index)/D]
      set pins {}
      foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
        }
      }
      dict set used [$spare getName] [list $group $type $index $register($index) [format %.1f [ord::dbu_to_microns $far]] {*}$pins]
    }
    foreach tie [list $high $low] {
      $tie setDoNotTouch 1
    }
    $d_pin disconnect
    $d_pin connect [dict get $nets @new]
    lappend edits "$register($index)/D -> [[dict get $nets @new] getName] (was $old_net($index))"
    dict for {name net} $nets {
      if {[$net getName] ni $changed_nets} {
        lappend changed_nets [$net getName]
      }
    }
    if {[$low getName] ni $changed_nets} {
      lappend changed_nets [$low getName]
    }
  }
  step_done edit

  # Wiring before, then the changed nets lose theirs
  set channel [open $build_dir/12_changed_before.txt w]
  foreach name $changed_nets {
    set net [$block findNet $name]
    puts $channel [list $name [wire_shapes $net]]
  }
  close $channel
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set channel [open $used_file w]
  puts $channel "spare group type change register reach_um pins"
  dict for {name entry} $used {
    puts $channel [join [list $name {*}$entry] " "]
  }
  close $channel
  write_lines $changed_file $changed_nets
  write_lines $report_dir/${eco_out}_edit.rpt [concat $records {""} $edits]
  write_lines $report_dir/${eco_out}_before.rpt $before
  puts "revision_eco: [join $records "\nrevision_eco: "]"

  set cells [open $build_dir/12_cells.txt w]
  dict for {name place} [cell_places] {
    puts $cells [list $name {*}$place]
  }
  close $cells
  write_def $edit_def
  step_done write
  exit
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

if {$eco_step eq "route"} {
  read_views
  read_def $edit_def
  set block [ord::get_db_block]
  set changed [read_lines $changed_file]
  write_wire_digests $build_dir/12_wires_before.txt
  step_done open

  # Held nets that blocked an earlier round's route are freed and routed
  # with the changed ones, and their old shapes join the record
  set channel [open $build_dir/12_freed_before.txt w]
  if {[file exists $freed_file]} {
    foreach name [read_lines $freed_file] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        flow_fail "net $name blocks the route and cannot be freed"
      }
      puts $channel [list $name [wire_shapes $net]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  close $channel

  set held [hold_wiring $changed]
  puts "revision_eco: $held nets held as special wiring"
  step_done hold

  # Keep-outs from earlier rounds, each violation's box grown by 0.5 um on
  # its layer, hold the changed nets away from the supply wiring
  set keepouts 0
  if {[file exists $keepout_file]} {
    foreach line [read_lines $keepout_file] {
      lassign $line layer x0 y0 x1 y1
      set grow 0.5
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [ord::microns_to_dbu [expr {$x0 - $grow}]] [ord::microns_to_dbu [expr {$y0 - $grow}]] \
        [ord::microns_to_dbu [expr {$x1 + $grow}]] [ord::microns_to_dbu [expr {$y1 + $grow}]]
      incr keepouts
    }
  }
  puts "revision_eco: $keepouts keep-outs"

  # A route left with violations answers them for the next round, which
  # starts from the edited DEF again
  file delete $route_again
  set_routing_layers -signal $eco_layers -clock $eco_layers
  global_route -congestion_report_file $report_dir/${eco_out}_congestion.rpt
  detailed_route -output_drc $report_dir/${eco_out}_drc.rpt -verbose 1 -droute_end_iter $route_iterations
  set violations [read_violations $report_dir/${eco_out}_drc.rpt]
  if {[llength $violations] > 0} {
    lassign [answer_violations $violations $changed {shapes_of_held}] freed kept between

    puts "revision_eco: [llength $violations] routing violations, [llength $freed] held nets freed ($freed), $kept keep-outs"
    if {$between > 0 || [llength $freed] + $kept == 0} {
      flow_fail "[llength $violations] routing violations among the changed nets, see $report_dir/${eco_out}_drc.rpt"
    }
    write_lines $route_again [list [llength $violations]]
    step_done route
    exit
  }
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getITermCount] > 1 && [$net getWire] eq "NULL"} {
      flow_fail "changed net $name has no wire after routing"
    }
  }
  write_lines $routed_file $changed
  if {[check_antennas -report_file $report_dir/${eco_out}_antenna.rpt] > 0} {
    flow_fail "antenna violations after the metal-only route; a diode would change the base layers"
  }
  write_def $route_def
  step_done route
  exit
}

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

if {$eco_step ne "finish"} {
  flow_fail "unknown ECO_STEP $eco_step"
}
read_views
read_def $build_dir/final.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
step_done open

# Only the changed nets may have new wiring, and no cell may differ
write_wire_digests $build_dir/12_wires_after.txt
set changed [read_lines $routed_file]
set rerouted [check_unchanged $build_dir/12_wires_before.txt $build_dir/12_wires_after.txt $build_dir/12_cells.txt $changed]
set old_shapes [dict merge [read_pairs $build_dir/12_changed_before.txt] [read_pairs $build_dir/12_freed_before.txt]]
set masks [changed_layers $changed $old_shapes]
step_done compare

# The router checks the changed nets against held wiring, and a spacing
# rule that depends on the neighbour's width can slip through it. The
# router's own checker runs again around the changed nets, with every net
# as plain wiring, and a neighbour in a violation is freed for another
# route round.
file delete $route_again
set boxes {}
foreach name $changed {
  foreach shape [wire_shapes [$block findNet $name]] {
    lappend boxes [lrange $shape 1 4]
  }
}
set margin [ord::microns_to_dbu 5]
set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
               [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
               [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set die  [$block getDieArea]
set pitch [ord::microns_to_dbu 15]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $pitch}] $pitch
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $pitch}] $pitch
drt::check_drc -box $area -output_file $report_dir/${eco_out}_check.rpt -marker_name revision_eco
lassign [answer_violations [read_violations $report_dir/${eco_out}_check.rpt] $changed {shapes_of_net}] freed kept between
if {$between > 0} {
  flow_fail "$between violations between changed nets, see $report_dir/${eco_out}_check.rpt"
}
if {[llength $freed] + $kept > 0} {
  puts "revision_eco: violations against held wiring: [llength $freed] nets freed ($freed), $kept keep-outs, for another route round"
  write_lines $route_again [list [expr {[llength $freed] + $kept}]]
  step_done check
  exit
}
puts "revision_eco: no violation of a changed net around the change"
step_done check

save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
step_done save

# Slack after the patch, from an extraction of the saved database
extract_routed final
set registers {}
foreach line [lrange [read_lines $used_file] 1 end] {
  set name [lindex [regexp -all -inline {\S+} $line] 4]
  if {$name ni $registers} {
    lappend registers $name
  }
}
set lines [read_lines $report_dir/${eco_out}_edit.rpt]
lappend lines "" "rerouted     [llength $rerouted] nets: [join $rerouted { }]"
lappend lines "layers       [join $masks { }]"
lappend lines "" {*}[read_lines $report_dir/${eco_out}_before.rpt]
lappend lines "" {*}[worst_slacks after] {*}[pin_slacks after [lmap name $registers {string cat $name /D}]]
lappend lines "" {*}[read_lines $report_dir/${eco_out}_steps.rpt]
write_lines $report_dir/${eco_out}.rpt $lines
step_done extract
puts "revision_eco: [llength $rerouted] nets rerouted, shapes changed on $masks"
