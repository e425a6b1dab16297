# ============================================================================
# stage.tcl    Opening and saving the flow's stage databases
# ============================================================================

proc read_views {} {
  global tech_lef cell_lef sram_dir macro_masters corners corner_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $corner_libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that matches nothing leaves paths untimed without stopping STA,
# so every "not found" warning while reading the SDC stops the flow.
proc read_constraints {} {
  set sdc $::env(FLOW_SDC)
  if {![file exists $sdc]} {
    flow_fail "constraints $sdc not found"
  }
  tee -variable sdc_log [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*(?:not found|not allowed|matches nothing|no .* match).*$} $sdc_log]
  if {[llength $misses] > 0} {
    flow_fail "$sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# The platform's layer values, with every capacitance scaled by
# estimate_cap_scale
proc set_parasitics {} {
  global platform_dir route_bottom_layer signal_top_layer estimate_cap_scale
  set channel [open $platform_dir/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set scaled 0
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
      set line "$head[expr {$value * $estimate_cap_scale}]$tail"
      incr scaled
    }
    eval $line
  }
  if {$scaled == 0} {
    flow_fail "no capacitance found in $platform_dir/setRC.tcl"
  }
  set_routing_layers -signal $route_bottom_layer-$signal_top_layer \
                     -clock $route_bottom_layer-$signal_top_layer
}

proc set_dont_use_cells {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}

proc open_stage {name} {
  global build_dir
  read_views
  read_db $build_dir/$name.odb
  read_constraints
  set_parasitics
  set_dont_use_cells
  puts "opened $name"
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $name ([stage_clock])"
}

proc stage_clock {} {
  set seconds [expr {[clock seconds] - $::stage_start}]
  return [format "%d:%02d elapsed" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

set ::stage_start [clock seconds]

# Parasitics of the routed wires from the kit's extraction rules, read for
# every corner from one SPEF. Capacitance carries the sign-off extraction's
# margin of 12%, given as the SPEF's capacitance unit.
# OpenRCX reorders each routed net's wire in the session's database before it
# extracts: the reordered wires lose the router's minimum-area patches and
# gain jogs that the router cannot read. A stage that saves the database
# after an extraction must run the router first, which mends them; the flag
# tells eco_route so. Extraction in a session of its own (trial R16) left
# the router unable to connect a clk tap net (DRT-0206), so it stays here.
proc extract_routed {name} {
  global build_dir rcx_rules corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set ::wires_reordered 1
  write_spef $build_dir/$name.raw.spef
  set input  [open $build_dir/$name.raw.spef]
  set output [open $build_dir/$name.spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF} $line]} {
      set line "*C_UNIT 1.12 PF"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $build_dir/$name.raw.spef
  if {!$scaled} {
    flow_fail "no capacitance unit of 1 PF in the SPEF of $name"
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
set ::wires_reordered 0

# Sign-off extracts with the kit's nominal rules and scales their
# capacitance by corner, maximum RC at the slow corner and minimum RC at the
# fast one. The scale is asked of the installed sign-off, from the function
# that writes its SPEFs' capacitance unit, so that parasitics handed to the
# chip carry exactly its figures.
proc signoff_cap_scale {corner} {
  global rcx_rules
  set rc_corners {slow max typ nom fast min}
  if {![dict exists $rc_corners $corner]} {
    error "no sign-off RC corner for $corner"
  }
  set launcher [auto_execok signoff]
  if {$launcher eq ""} {
    error "signoff is not installed"
  }
  set home [file dirname [file dirname [exec readlink -f [lindex $launcher 0]]]]
  set query {import pathlib, sys, types
sys.path.insert(0, sys.argv[1])
from signoff import sta
print(sta.capacitance_scale(types.SimpleNamespace(rc=sys.argv[2], rcx=pathlib.Path(sys.argv[3]))))}
  set scale [exec python3 -I -B -c $query $home [dict get $rc_corners $corner] $rcx_rules]
  if {![string is double -strict $scale]} {
    error "sign-off gave no capacitance scale for $corner: $scale"
  }
  return $scale
}

# Name, master and place of every instance, to find what an ECO touched
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Nets of every instance that is new, resized or moved since the snapshot,
# the nets that an unchanged instance's pins left or joined (repair_timing's
# pin swaps change no master and no place: run R14b's repair round swapped
# the inputs of one gate, and the two nets were saved with wires to the old
# pins), and the remaining nets of removed instances
proc touched_nets {snapshot {nets_before {}}} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set name  [$inst getName]
    set now   [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set pairs [instance_pin_nets $inst]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
      foreach pair $pairs {
        lappend names [lindex $pair 1]
      }
    } elseif {[dict exists $nets_before $name]} {
      set before [dict get $nets_before $name]
      foreach pair [concat $before $pairs] {
        if {$pair ni $before || $pair ni $pairs} {
          lappend names [lindex $pair 1]
        }
      }
    }
  }
  dict for {name pairs} $nets_before {
    if {[$block findInst $name] ne "NULL"} continue
    foreach pair $pairs {
      lappend names [lindex $pair 1]
    }
  }
  set touched [dict create]
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
  return [dict values $touched]
}

# Pin and signal net of each connected pin of an instance
proc instance_pin_nets {inst} {
  set pairs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pairs [list [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  return $pairs
}

# Pins and signal nets of every instance, for touched_nets
proc instance_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set nets [$inst getName] [instance_pin_nets $inst]
  }
  return $nets
}

# Lock every instance that is unchanged since the snapshot, and return them
proc hold_unchanged_cells {snapshot} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

# Detailed route of a routed database after an edit. The router can't read
# back some of its own short jogs at macro and port pins (DRT-1010, a
# non-orthogonal wire), so those nets lose their wires and it starts again.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route -output_drc $report -verbose 1]} message]} {
      return
    }
    set nets {}
    foreach {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $route_log] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      flow_fail "detailed route stopped: $message"
    }
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
      odb::dbWire_destroy [$net getWire]
    }
    # Named here, since without a name the incremental route writes its
    # congestion report to a binary-named file in the working folder
    global_route -end_incremental -congestion_report_file [file rootname $report]_jogs_congestion.rpt
    puts "eco: [llength $nets] nets with unreadable jogs routed again"
  }
  flow_fail "detailed route still stopped after $attempt attempts"
}
