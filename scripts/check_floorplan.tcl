# ============================================================================
# check_floorplan.tcl    Placed design held to the floorplan and scan targets
# ============================================================================

# openroad -no_init -exit scripts/check_floorplan.tcl, from the project root.
# DATABASE (default $BUILD/3_place.odb) and CHAINS (default
# $BUILD/scan_chains.txt) name the inputs. Exits 1 on any miss.

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

array set plan {
  util           0.53
  notch_x        1521.0
  notch_y        961.0
  edge_gap       10.0
  left_gap       130.0
  left_channel   250.0
  right_gap      20.0
  line_master    RM_IHPSG13_2P_1024x32_c2_bm_bist
  grid_master    RM_IHPSG13_1P_512x32_c2_bm_bist
  signal_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
  chains         8
}

# Snapping to sites and rows moves a macro by less than a row
set plan(slack) 3.78

set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/maltase_rect_revd"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/3_place.odb"}]
set chains   [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$build/scan_chains.txt"}]

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "miss: $text"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

proc near {value target slack} {
  return [expr {abs($value - $target) <= $slack}]
}

if {![file exists $database]} {
  puts "FLOORPLAN CHECK FAIL: $database not found"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_w die_h
set notch [list $plan(notch_x) $plan(notch_y) $die_w $die_h]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set ::env(THREADS) 1
set ::env(BUILD)   $build
source flow/maltase_rect/setup.tcl

if {$target_util > $plan(util)} {
  miss "flow target utilization $target_util is above the plan's $plan(util)"
}
if {$west_leg_width != $plan(notch_x) || $south_leg_height != $plan(notch_y)} {
  miss "flow notch corner ($west_leg_width, $south_leg_height) is not ($plan(notch_x), $plan(notch_y))"
}
if {$signal_bottom_layer ne [lindex $plan(signal_layers) 0] || $signal_top_layer ne [lindex $plan(signal_layers) end]} {
  miss "flow signal layers $signal_bottom_layer..$signal_top_layer are not Metal1..Metal5"
}
set top_routing [$block getMaxRoutingLayer]
if {$top_routing > 0 && $top_routing > [[$tech findLayer Metal5] getRoutingLevel]} {
  miss "database routing layers reach above Metal5"
}

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------

set cell_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_um2 [expr {$cell_um2 + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set l_um2 [expr {$die_w * $die_h - ($die_w - $plan(notch_x)) * ($die_h - $plan(notch_y))}]
set util [expr {$cell_um2 / $l_um2}]
puts [format "utilization over the L: %.1f %% of %.3f mm2 (target %.0f %%)" \
  [expr {100 * $util}] [expr {$l_um2 / 1e6}] [expr {100 * $plan(util)}]]
if {$util > $plan(util)} {
  miss [format "utilization %.1f %% is above %.0f %%" [expr {100 * $util}] [expr {100 * $plan(util)}]]
}

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

set intruders 0
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $notch]} {
    incr intruders
    if {$intruders <= 5} {
      miss "[string map {\\ ""} [$inst getName]] lies in the notch"
    }
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $notch]} {
    miss "row [$row getName] reaches into the notch"
  }
}
set hard_blockage 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers [box_um [$blockage getBBox]] $notch]} {
    set hard_blockage 1
  }
}
if {!$hard_blockage} {
  miss "no hard placement blockage covers the notch"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers [box_um $box] $notch]} {
      set covered 1
    }
  }
  if {!$covered} {
    miss "no routing obstruction covers the notch on [$layer getName]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set line_size [list [um [[[ord::get_db] findMaster $plan(line_master)] getWidth]] [um [[[ord::get_db] findMaster $plan(line_master)] getHeight]]]
lassign $line_size line_w line_h
set right_x0 [expr {$die_w - $plan(edge_gap) - 4 * $line_w - 3 * $plan(right_gap)}]
set seen {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name   [string map {\\ ""} [$inst getName]]
  set orient [$inst getOrient]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed"
  }
  if {$master eq $plan(line_master) && [regexp {u_line_(left|right)\.g_bank\[([0-3])\]} $name -> eye bank]} {
    set role "$eye bank $bank"
    if {$eye eq "left"} {
      set want_x [expr {$plan(edge_gap) + ($bank % 2) * ($line_w + $plan(left_gap))}]
      set want_orient [expr {$bank < 2 ? "MX" : "R0"}]
      set lower_y [expr {$plan(notch_y) + $plan(edge_gap)}]
      set place_ok [near $x0 $want_x $plan(slack)]
      if {$bank < 2} {
        set place_ok [expr {$place_ok && [near $y0 $lower_y $plan(slack)]}]
      } else {
        set place_ok [expr {$place_ok && $y0 >= $lower_y + $line_h + $plan(left_channel) - $plan(slack) && $y1 <= $die_h}]
      }
    } else {
      set want_x [expr {$right_x0 + $bank * ($line_w + $plan(right_gap))}]
      set want_orient MX
      set place_ok [expr {[near $x0 $want_x $plan(slack)] && [near $y0 $plan(edge_gap) $plan(slack)]}]
    }
  } elseif {$master eq $plan(grid_master) && [regexp {u_grid_(left|right)} $name -> eye]} {
    set role "$eye grid store"
    set want_orient R0
    set place_ok [expr {$x0 >= 0 && $x1 <= $plan(notch_x) / 2 && $y0 >= 0 && $y1 <= $plan(notch_y)}]
  } else {
    miss "$name ($master) has no place in the plan"
    continue
  }
  if {$role in $seen} {
    miss "$role appears twice"
  }
  lappend seen $role
  if {!$place_ok} {
    miss [format "%s (%s) is at (%.2f, %.2f), off its planned place" $role $name $x0 $y0]
  }
  if {$orient ne $want_orient} {
    miss "$role ($name) is $orient, not $want_orient"
  }
}
if {[llength $seen] != 10} {
  miss "[llength $seen] of the ten macros found"
}
puts "macros checked: [llength $seen]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each port group with the face its pins must touch: axis, position, span
set faces [list \
  {sensor_left_*}  [list x $plan(notch_x) $plan(notch_y) $die_h] \
  {sensor_right_*} [list y $plan(notch_y) $plan(notch_x) $die_w] \
  {match_* clk rst_n} [list y 0 0 $right_x0] \
  {ring_* tck trst_n tms tdi tdo tdo_enable test_mode scan_*} [list x 0 0 $plan(notch_y)]]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set face ""
  foreach {patterns where} $faces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set face $where
      }
    }
    if {$face ne ""} {
      break
    }
  }
  if {$face eq ""} {
    miss "port $name has no planned side"
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    miss "port $name is not placed"
    continue
  }
  lassign $face axis at low high
  foreach pin $bpins {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x0 y0 x1 y1
      if {[[$box getTechLayer] getName] ni $plan(signal_layers)} {
        miss "port $name is on [[$box getTechLayer] getName]"
      }
      if {$axis eq "x"} {
        set on_face [expr {($x0 == $at || $x1 == $at) && $y0 >= $low && $y1 <= $high}]
      } else {
        set on_face [expr {($y0 == $at || $y1 == $at) && $x0 >= $low && $x1 <= $high}]
      }
      if {!$on_face} {
        miss [format "port %s at (%.2f, %.2f) is off its face %s = %.1f, %.1f..%.1f" $name $x0 $y0 $axis $at $low $high]
      }
    }
  }
  incr pin_count
}
puts "ports checked: $pin_count"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The loads of a net, seen through buffers
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend loads {*}[net_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The ports a net reaches through buffers
proc net_ports {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend ports {*}[net_ports [[$inst findITerm X] getNet]]
    }
  }
  return $ports
}

# Registers from scan_in[k] to scan_out[k], or an error text
proc trace_chain {block k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set registers {}
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      return [list error "breaks after [llength $registers] registers"]
    }
    set next ""
    foreach load [net_loads $net] {
      set pin  [[$load getMTerm] getName]
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend registers [string map {\\ ""} [$inst getName]]
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "D" && [string match sg13g2_dllrq_* $master]} {
        set next [[$inst findITerm Q] getNet]
      } elseif {$pin eq "A" && [string match sg13g2_and2_* $master]} {
        if {"scan_out\[$k\]" in [net_ports [[$inst findITerm X] getNet]]} {
          return [list ok $registers]
        }
      }
      if {$next ne ""} {
        break
      }
    }
    if {$next eq ""} {
      return [list error "ends after [llength $registers] registers without reaching scan_out\[$k\]"]
    }
    set net $next
  }
  return [list error "does not end"]
}

if {![file exists $chains]} {
  miss "chain report $chains not found"
} else {
  set planned {}
  foreach line [split [read [open $chains]] \n] {
    if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> k length lockups first last]} {
      lappend planned [list $k $length $first $last]
    }
  }
  if {[llength $planned] != $plan(chains)} {
    miss "$chains lists [llength $planned] chains, not $plan(chains)"
  }
  foreach chain $planned {
    lassign $chain k length first last
    lassign [trace_chain $block $k] status found
    if {$status ne "ok"} {
      miss "chain $k $found"
    } elseif {[llength $found] != $length || [lindex $found 0] ne $first || [lindex $found end] ne $last} {
      miss "chain $k has [llength $found] registers from [lindex $found 0] to [lindex $found end], not $length from $first to $last"
    }
  }
  puts "scan chains checked: [llength $planned]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $misses] > 0} {
  puts "FLOORPLAN CHECK FAIL: [llength $misses] misses in $database"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $database"
