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

proc set_parasitics {} {
  global platform_dir route_bottom_layer signal_top_layer
  source $platform_dir/setRC.tcl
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
