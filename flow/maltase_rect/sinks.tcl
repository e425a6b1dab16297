# ============================================================================
# sinks.tcl    Register clock pins over the antenna ratio onto a nearer leaf
# ============================================================================

# The tree's tap groups follow the parts of the L, so a register at the edge
# of a part can hang on a leaf whose other sinks lie hundreds of um away. In
# run R12 a register at the foot of the gap between the lower left banks sat
# 400 um below its leaf buffer at the end of a Metal2 run, at an antenna
# ratio of 326 against 200, and the diodes of two repair rounds were placed
# too far away to join that run below Metal3. Such a pin moves to the
# nearest leaf net of the same gated clock that has room for one more sink.
# Two leaves carry the same clock when their paths up the tree reach the
# same root net through the same number of inverters, passing clock gates
# whose enable and test inputs are the same nets.

source flow/maltase_rect/setup.tcl
foreach file [glob flow/lib/*.tcl] {
  source $file
}

set sinks_in  $::env(SINKS_IN)
set sinks_out $::env(SINKS_OUT)
# A register moves only to a leaf buffer this close to it
set sinks_reach_um 100.0

open_stage $sinks_in
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The clock a leaf buffer passes on, as a key: the root net, the inverter
# count and the side inputs of every clock gate on the way up
proc clock_key {inst} {
  set inverters 0
  set gates {}
  while {1} {
    set master [[$inst getMaster] getName]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_*gcp_* $master] && $pin ne "CLK"} {
          lappend gates $pin=[[$iterm getNet] getName]
          continue
        }
        set input [$iterm getNet]
      }
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inverters
    }
    if {$input eq ""} {
      return [list [$inst getName] $inverters [lsort $gates]]
    }
    set driver [net_driver $input]
    if {$driver eq "" || [clock_cell_output $driver] eq ""} {
      return [list [$input getName] $inverters [lsort $gates]]
    }
    set inst $driver
  }
}

# Loads of a net that count against the fanout limit: every input pin but
# those of antenna diodes
proc fanout_loads {net} {
  global diode_cell
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} continue
    incr count
  }
  return $count
}

# Pins over the ratio in a check_antennas report, as {net instance pin}
proc antenna_pins {report} {
  set channel [open $report]
  set pins {}
  set net ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst name]} {
      set pin [list $net $inst $name]
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$pin eq ""} {
        close $channel
        flow_fail "antenna report $report: a violation outside a pin"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $channel
  return $pins
}

# ----------------------------------------------------------------------------
# Pins over the ratio
# ----------------------------------------------------------------------------

set count [check_antennas -report_file $report_dir/${sinks_out}_antenna_in.rpt]
set pins [antenna_pins $report_dir/${sinks_out}_antenna_in.rpt]
puts "sinks: $count nets and [llength $pins] pins over the antenna ratio"
if {($count > 0) != ([llength $pins] > 0)} {
  flow_fail "antenna report $report_dir/${sinks_out}_antenna_in.rpt does not match the check's count $count"
}

# Leaf buffers: clock buffers that drive a register clock pin
set leaves {}
foreach inst [$block getInsts] {
  set net [clock_cell_output $inst]
  if {$net eq "" || [$net getSigType] ne "CLOCK" ||
      ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N} && ![$iterm isOutputSignal]} {
      lappend leaves $inst
      break
    }
  }
}
set keys [dict create]
foreach leaf $leaves {
  dict set keys [$leaf getName] [clock_key $leaf]
}

set snapshot    [instance_snapshot]
set nets_before [instance_nets]
remove_fillers
global_route -start_incremental

set moved 0
set extra {}
set reach [ord::microns_to_dbu $sinks_reach_um]
foreach pin $pins {
  lassign $pin net_name inst_name pin_name
  set net  [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} {
    flow_fail "antenna report names $net_name or $inst_name, which do not exist"
  }
  if {[$net getSigType] ne "CLOCK" || $pin_name ni {CLK GATE_N}} {
    puts "sinks: $inst_name/$pin_name on $net_name is no register clock pin, left to the antenna rounds"
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![dict exists $keys [$driver getName]]} {
    puts "sinks: $net_name has no leaf buffer, left to the antenna rounds"
    continue
  }
  set key [dict get $keys [$driver getName]]
  set iterm [$inst findITerm $pin_name]
  lassign [iterm_centre $iterm] x y
  set best ""
  set best_distance $reach
  foreach leaf $leaves {
    if {$leaf eq $driver || [dict get $keys [$leaf getName]] ne $key} continue
    set leaf_net [clock_cell_output $leaf]
    if {[fanout_loads $leaf_net] >= $cts_fanout_limit} continue
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "sinks: no leaf of the same clock with room within $sinks_reach_um um of $inst_name/$pin_name, left to the antenna rounds"
    continue
  }
  set leaf_net [clock_cell_output $best]
  lassign [$driver getLocation] dx dy
  $iterm disconnect
  $iterm connect $leaf_net
  lappend extra $net $leaf_net
  incr moved
  puts [format "sinks: %s/%s from %s (%.0f um) to %s (%.0f um)" $inst_name $pin_name \
    $net_name [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]] \
    [$leaf_net getName] [ord::dbu_to_microns $best_distance]]
}
puts "sinks: $moved register clock pins moved"

# The trunk's nets go too (trunk_nets)
set trunk [trunk_nets]
puts "sinks: [llength $trunk] trunk nets on the non-default rule routed again"
lappend extra {*}$trunk

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

eco_route $snapshot $nets_before $extra $report_dir/$sinks_out
save_stage $sinks_out

extract_routed $sinks_out
report_stage $sinks_out none
report_check_types -max_slew -max_capacitance -max_fanout -violators
