# ============================================================================
# check_views.tcl    Hand-off views read back by the tools
# ============================================================================

# openroad -no_init -exit scripts/check_views.tcl, from the project root, with
# BUILD set. VIEW_MODE (default func) names the mode whose SDC is read, or
# VIEW_CORNER the corner whose SPEF and timing model are read, against the
# same corner's SPEF in the sign-off run SIGNOFF_DIR. Exits 1 on any
# miss.

source flow/maltase_rect/setup.tcl
source flow/lib/stage.tcl

set view_dir    $build_dir/views
set corner      [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode        [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set session     [expr {$corner eq "" ? $mode : "$corner corner"}]
set clock_ports {clk ring_clk tck}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "miss: $text"
}

proc verdict {} {
  global misses session view_dir
  if {[llength $misses] > 0} {
    puts "VIEWS CHECK FAIL: [llength $misses] misses in $view_dir ($session)"
    exit 1
  }
  puts "VIEWS CHECK PASS: $view_dir ($session)"
  exit 0
}

# A view that names an object the netlist lacks gets only a warning from the
# reader, so every warning and error while reading counts as a miss
proc read_view {label command} {
  if {[catch {tee -variable output $command} message]} {
    miss "$label: $message"
    return 0
  }
  set clean 1
  foreach line [split $output \n] {
    if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
      miss "$label: $line"
      set clean 0
    }
  }
  return $clean
}

proc compare_names {label found expected} {
  set missing {}
  foreach name $expected {
    if {$name ni $found} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0} {
    miss "$label lacks [llength $missing] ports of the netlist: [lrange $missing 0 9]"
  }
  if {[llength $extra] > 0} {
    miss "$label has [llength $extra] ports that the netlist lacks: [lrange $extra 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach lib $corner_libs([expr {$corner eq "" ? "slow" : $corner}]) {
  read_liberty $lib
}

if {![read_view netlist [list read_verilog $view_dir/$design_name.v]] ||
    ![read_view link [list link_design $design_name]]} {
  verdict
}
set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $ports] signal ports"

# Spare groups, where the spare stage placed them: every cell of its group
# report, each input on its own group's tie net, except the cells that a
# revision's patch used, which must be wired exactly as its list says
set groups_report [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : "$build_dir/reports/10_1_spares_groups.txt"}]
set used [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  if {![file exists $::env(SPARES_USED)]} {
    miss "netlist: no used spare list $::env(SPARES_USED)"
  } else {
    set channel [open $::env(SPARES_USED)]
    gets $channel
    while {[gets $channel line] >= 0} {
      set fields [regexp -all -inline {\S+} $line]
      dict set used [lindex $fields 0] [lsort [lrange $fields 6 end]]
    }
    close $channel
    if {[dict size $used] == 0} {
      miss "netlist: the used spare list $::env(SPARES_USED) is empty"
    }
  }
}
if {[file exists $groups_report]} {
  set channel [open $groups_report]
  gets $channel
  set expected 0
  set groups 0
  set used_found 0
  set spare_misses [llength $::misses]
  while {[gets $channel line] >= 0} {
    set group [lindex $line 0]
    incr groups
    foreach master [lrange $line 8 end] {
      incr expected
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match ${group}_* [$inst getName]]} continue
      if {[dict exists $used [$inst getName]]} {
        incr used_found
        set pins {}
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
          }
        }
        if {[lsort $pins] ne [dict get $used [$inst getName]]} {
          miss "netlist: used spare [$inst getName] is wired [lsort $pins], the patch list says [dict get $used [$inst getName]]"
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} {
          miss "netlist: spare input [$inst getName]/[[$iterm getMTerm] getName] not on ${group}'s tie nets"
        }
      }
    }
  }
  close $channel
  set found [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_g*]]
  if {$found != $expected || $groups == 0} {
    miss "netlist: $found spare cells, the group report lists $expected in $groups groups"
  } elseif {$used_found != [dict size $used]} {
    miss "netlist: $used_found of the [dict size $used] used spare cells of the patch list found"
  } elseif {[llength $::misses] == $spare_misses} {
    puts "netlist: $found spare cells in $groups groups, [expr {$found - $used_found}] free on their own tie nets, $used_found used as the patch lists them"
  }
} elseif {[llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_g*]] > 0} {
  miss "netlist: spare cells but no group report $groups_report"
} else {
  puts "netlist: no spare group report $groups_report and no spare cell"
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

proc file_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

if {$corner ne ""} {
  set lib_name ${design_name}_$corner
  set spef     $view_dir/$lib_name.spef

  # The SPEF's capacitance unit is that of the same corner's SPEF in the
  # sign-off run of the database (SIGNOFF_DIR, default build/signoff_revd)
  proc spef_unit {path} {
    set unit ""
    if {[file exists $path]} {
      set channel [open $path]
      while {[gets $channel line] >= 0 && ![string match {\*D_NET*} $line]} {
        regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit
      }
      close $channel
    }
    return $unit
  }
  set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff_revd"}]
  set signoff_spefs [glob -nocomplain $signoff_dir/parasitics/${corner}_*.spef]
  set signoff_spef [expr {[llength $signoff_spefs] == 1 ? [lindex $signoff_spefs 0] : "$signoff_dir/parasitics/${corner}_*.spef"}]
  set scale [spef_unit $signoff_spef]
  set unit  [spef_unit $spef]
  if {![string is double -strict $scale]} {
    miss "$corner spef: no capacitance unit in PF in sign-off's $signoff_spef"
  } elseif {![string is double -strict $unit]} {
    miss "$corner spef: no capacitance unit in PF in $spef"
  } elseif {abs($unit - $scale) > 1e-9} {
    miss "$corner spef: capacitance unit $unit PF, sign-off's $corner SPEF has $scale PF"
  } else {
    puts "$corner spef: capacitance unit $unit PF, as sign-off's"
  }

  # Every driven net annotated
  read_view "$corner spef" [list read_spef $spef]
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set dangling 0
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> dangling]} {
    miss "$corner spef: no report of unannotated drivers"
  }

  # The clock tree's dummy loads drive no net, so they have no parasitics
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
      lappend unannotated $inst_name/$pin_name
    }
  }
  if {[llength $unannotated] > 0} {
    miss "$corner spef: [llength $unannotated] drivers without parasitics: [lrange $unannotated 0 9]"
  } else {
    puts "$corner spef: every driven net annotated, $dangling unannotated drivers without a net"
  }

  # The model needs a setup, a hold and a clock-to-output arc and the tree's
  # insertion for every clock
  if {[read_view "$corner model" [list read_liberty $view_dir/$lib_name.lib]]} {
    set cell [lindex [get_lib_cells -quiet $lib_name/$design_name] 0]
    if {$cell eq ""} {
      miss "$corner model: no cell $design_name"
      verdict
    }
    set model_ports {}
    set ports_iterator [$cell liberty_port_iterator]
    while {[$ports_iterator has_next]} {
      set port [$ports_iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend model_ports [[$members next] name]
        }
        $members finish
      } elseif {[$port name] ni {VDD VSS}} {
        lappend model_ports [$port name]
      }
    }
    $ports_iterator finish
    compare_names "$corner model" $model_ports $ports

    set arcs [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      set from_name [expr {$from eq "NULL" ? [[$arc_set to] name] : [$from name]}]
      dict incr arcs "$from_name,[$arc_set role]"
    }
    set summary {}
    foreach clock $clock_ports {
      set counts {}
      foreach role {setup hold {Reg Clk to Q} {max clock tree path}} {
        set count [expr {[dict exists $arcs $clock,$role] ? [dict get $arcs $clock,$role] : 0}]
        if {$count == 0} {
          miss "$corner model: no $role arc of $clock"
        }
        lappend counts $count
      }
      lappend summary "$clock [join $counts /]"
    }
    puts "$corner model: setup/hold/output/tree arcs [join $summary {, }]"
  }

  # A model written here from the netlist and this corner's SPEF, as the
  # views write theirs. Its library takes another name, since the timer
  # keeps it beside the handed one.
  set check_dir $build_dir/views_check
  file mkdir $check_dir
  set rebuilt $check_dir/$lib_name.lib
  file delete $rebuilt
  if {[read_view "views sdc" {read_sdc constraints/views.sdc}]} {
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${lib_name}_written -cell_name $design_name $rebuilt
  }

  # The handed model equals the one written here, line by line, with numbers
  # within 0.1 ps or 0.1 fF. The area is left out, since it counts the
  # database's fill cells, and so are the VDD and VSS pins, which only the
  # database has.
  if {[file exists $rebuilt] && [file exists $view_dir/$lib_name.lib]} {
    set handed_lines {}
    set supply_pin 0
    foreach line [file_lines $view_dir/$lib_name.lib] {
      if {$supply_pin} {
        set supply_pin [expr {[string trim $line] ne "\}"}]
      } elseif {[regexp {^\s*pin\("(VDD|VSS)"\)\s*\{\s*$} $line]} {
        set supply_pin 1
      } else {
        lappend handed_lines $line
      }
    }
    set rebuilt_lines [lmap line [file_lines $rebuilt] {
      string map [list ${lib_name}_written $lib_name] $line
    }]
    set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
    set differing 0
    set largest 0.0
    set first ""
    if {[llength $handed_lines] != [llength $rebuilt_lines]} {
      miss "$corner model: [llength $handed_lines] lines, where a model from $lib_name.spef has [llength $rebuilt_lines]"
    } else {
      set line_number 0
      foreach handed $handed_lines written $rebuilt_lines {
        incr line_number
        if {$handed eq $written || [regexp {^\s*area\s*:} $handed]} {
          continue
        }
        set same [expr {[regsub -all -- $number $handed #] eq [regsub -all -- $number $written #]}]
        foreach handed_value [regexp -all -inline -- $number $handed] written_value [regexp -all -inline -- $number $written] {
          set difference [expr {abs([scan $handed_value %g] - [scan $written_value %g])}]
          if {$difference > $largest} {
            set largest $difference
          }
          if {$difference > 1e-4} {
            set same 0
          }
        }
        if {!$same} {
          incr differing
          if {$first eq ""} {
            set first "[string trim $handed] against [string trim $written] at line $line_number of $rebuilt"
          }
        }
      }
      if {$differing > 0} {
        miss "$corner model: $differing lines differ from a model written from $lib_name.spef, by up to [format %.5f $largest] (first: $first)"
      } else {
        puts "$corner model: equal to a model written from $lib_name.spef, largest difference [format %.5f $largest]"
      }
    }
  } else {
    miss "$corner model: no model written from $lib_name.spef to compare"
  }
  verdict
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_view "$mode sdc" [list read_sdc $view_dir/${design_name}_$mode.sdc]
read_view "$mode setup" {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}

# The spare flip-flops' clock pins are tied low by design; every other
# unclocked register pin is a miss
tee -variable unclocked_log {check_setup -verbose -no_clock}
set spare_pins 0
foreach line [split $unclocked_log \n] {
  if {[regexp -nocase {^\s*\[?(warning|error)} $line] || ![regexp {^\s+(\S+)/(\S+)$} $line match inst_name pin_name]} {
    continue
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  set tied 0
  if {$inst ne "NULL" && [string match spare_g*_dfrbp_* $inst_name] && $pin_name eq "CLK"} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        set tied 1
      }
    }
  }
  if {$tied} {
    incr spare_pins
  } else {
    miss "$mode setup: unclocked $inst_name/$pin_name"
  }
}
if {[regexp {There (?:is|are) (\d+) unclocked} $unclocked_log match count] && $count != $spare_pins} {
  miss "$mode setup: $count unclocked register pins, $spare_pins of them spare clock pins tied low"
}
puts "$mode setup: $spare_pins spare flip-flop clock pins tied low"
puts "$mode sdc: [llength [all_clocks]] clocks"

# Slack with the slow corner's parasitics, for the log only
if {$mode eq "func"} {
  read_view "slow spef" [list read_spef $view_dir/${design_name}_slow.spef]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$mode eq "func" && [read_view abstract [list read_lef -library $view_dir/$design_name.lef]]} {
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
    miss "abstract: no block macro $design_name"
  } else {
    set signal_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$mterm getName]
      }
    }
    compare_names abstract $signal_pins $ports

    # Supply pins at the landing points only
    foreach net_name {VDD VSS} use {POWER GROUND} {
      set mterm [$master findMTerm $net_name]
      if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        miss "abstract: no $use pin $net_name"
        continue
      }
      set centres {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $grid_top_layer} {
            miss "abstract: $net_name pin on [[$box getTechLayer] getName]"
          }
          lappend centres [format "%.3f %.3f" \
            [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
      }
      set taps [lmap tap $supply_taps($net_name) { format "%.3f %.3f" {*}$tap }]
      if {[lsort $centres] ne [lsort $taps]} {
        miss "abstract: $net_name pins centred at {[join $centres {, }]}, not at the taps"
      }
    }

    # Obstructions in the L and below TopMetal2
    set top_level [[[ord::get_db_tech] findLayer $grid_top_layer] getRoutingLevel]
    set notch_x [ord::microns_to_dbu $west_leg_width]
    set notch_y [ord::microns_to_dbu $south_leg_height]
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        miss "abstract: obstruction on [$layer getName]"
      }
      if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        miss "abstract: obstruction on [$layer getName] reaches into the notch"
      }
    }
    puts "abstract: [llength $signal_pins] signal pins, [llength [$master getObstructions]] obstructions"
  }
}

verdict
