# ============================================================================
# views.tcl    Hand-off abstract, timing models, parasitics and SDC
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

# The hand-off constraints hold scan_enable, as sign-off reads them, and
# count port delays from the built trees
set ::scan_enable_free 0
set ::clock_tree_built 1

set view     $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# One corner a session for a timing model: with several loaded, a fast model
# takes the slow corner's clock-to-output and hides hold misses at the chip
switch $view {
  abstract { set corners {slow typ fast} }
  model    { set corners [list $::env(VIEW_CORNER)] }
  sdc      { }
  default  { flow_fail "unknown view $view" }
}
read_views
read_db $build_dir/final.odb

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  write_verilog -remove_cells $fill_cells $view_dir/$design_name.v

  # One extraction, written once a corner with sign-off's capacitance scale
  # of that corner as the SPEF's unit: the flow's slow and fast scales, and
  # 1.0 at the typical corner, which the flow does not time
  set corner_cap_scale(typ) 1.0
  extract_routed views/$design_name
  foreach corner $corners {
    file rename -force $view_dir/$design_name.$corner.spef $view_dir/${design_name}_$corner.spef
    puts "views: ${design_name}_$corner.spef, capacitance unit [corner_cap_scale $corner] PF"
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The tool's bloated abstract gives the outline and the signal pins. It makes
# every TopMetal1 strap a supply pin and covers the bounding box on every layer
# up to TopMetal2, so the supply pins and the obstructions are written again.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.raw.lef
  set channel [open $view_dir/$design_name.raw.lef]
  set raw_lines [split [read $channel] \n]
  close $channel
  file delete $view_dir/$design_name.raw.lef

  # Supply pins, the strap's width by 10 um at each landing point
  set tap_pin_length 10.0
  set supply_lines {}
  set tap_windows {}
  set grid_straps {}
  foreach net_name {VDD VSS} use {POWER GROUND} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $grid_top_layer} {
          lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                               [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
    lappend supply_lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;"
    foreach tap $supply_taps($net_name) {
      lassign $tap tap_x tap_y
      set pin {}
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$tap_x >= $x0 && $tap_x <= $x1 &&
            $tap_y - $tap_pin_length / 2 >= $y0 && $tap_y + $tap_pin_length / 2 <= $y1} {
          set pin [list $x0 [expr {$tap_y - $tap_pin_length / 2}] $x1 [expr {$tap_y + $tap_pin_length / 2}]]
          break
        }
      }
      if {$pin eq ""} {
        flow_fail "the $net_name tap at ($tap_x, $tap_y) has no $grid_top_layer strap of $net_name under a $tap_pin_length um pin"
      }
      lappend tap_windows $pin
      lappend supply_lines "    PORT" "      LAYER $grid_top_layer ;" \
        [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$pin] "    END"
    }
    lappend supply_lines "  END $net_name"
    lappend grid_straps {*}$straps
  }

  # Metal1 to Metal5 are covered over the L, and the notch stays free for
  # the D-PHY and CSI-2 blocks
  lassign [notch_box] notch_x notch_y die_w die_h
  set obstruction_lines [list "  OBS" "    LAYER OVERLAP ;" \
    [format "      POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;" \
       $die_w $die_w $notch_y $notch_x $notch_y $notch_x $die_h $die_h]]
  set top_level [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
      continue
    }
    lappend obstruction_lines "    LAYER [$layer getName] ;" \
      [format "      RECT  0 0 %.3f %.3f ;" $die_w $notch_y] \
      [format "      RECT  0 %.3f %.3f %.3f ;" $notch_y $notch_x $die_h]
  }

  # TopMetal1 straps are obstructions outside the pins, and TopMetal2 is the
  # chip's. The straps run upright, so the pins cut them across.
  lappend obstruction_lines "    LAYER $grid_top_layer ;"
  foreach strap $grid_straps {
    lassign $strap x0 y0 x1 y1
    set bottom $y0
    foreach window [lsort -real -index 1 $tap_windows] {
      lassign $window wx0 wy0 wx1 wy1
      if {$wx1 <= $x0 || $wx0 >= $x1 || $wy1 <= $bottom || $wy0 >= $y1} {
        continue
      }
      if {$wy0 > $bottom} {
        lappend obstruction_lines [format "      RECT  %.3f %.3f %.3f %.3f ;" $x0 $bottom $x1 $wy0]
      }
      set bottom $wy1
    }
    if {$bottom < $y1} {
      lappend obstruction_lines [format "      RECT  %.3f %.3f %.3f %.3f ;" $x0 $bottom $x1 $y1]
    }
  }
  lappend obstruction_lines "  END"

  # Tool's outline and signal pins, own supply pins and obstructions
  set abstract {}
  set skip_to ""
  set replaced 0
  foreach line $raw_lines {
    if {$skip_to ne ""} {
      if {$line eq $skip_to} {
        set skip_to ""
      }
      continue
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net_name]} {
      set skip_to "  END $net_name"
      incr replaced
      continue
    }
    if {$line eq "  OBS"} {
      set skip_to "  END"
      lappend abstract {*}$supply_lines {*}$obstruction_lines
      incr replaced
      continue
    }
    lappend abstract $line
  }
  if {$replaced != 3 || $skip_to ne ""} {
    flow_fail "the tool's abstract does not hold one VDD pin, one VSS pin and one OBS section"
  }
  set channel [open $view_dir/$design_name.lef w]
  puts -nonewline $channel [join $abstract \n]
  close $channel
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# constraints/views.sdc names the clocks on their ports and sets no driving
# cell, which write_timing_model would count into every arc
if {$view eq "model"} {
  set corner $::env(VIEW_CORNER)
  read_spef -corner $corner $view_dir/${design_name}_$corner.spef
  set ::env(FLOW_SDC) constraints/views.sdc
  read_constraints
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $view_dir/${design_name}_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the port registers, so
# each mode is read with each sign-off corner's own parasitics
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  foreach corner $corners {
    read_spef -corner $corner $view_dir/${design_name}_$corner.spef
  }
  set ::env(FLOW_SDC) constraints/$mode.sdc
  read_constraints
  write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc
}
