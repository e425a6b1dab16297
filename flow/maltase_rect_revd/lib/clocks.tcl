# ============================================================================
# clocks.tcl    Revision D tree sizing and group balance
# ============================================================================

# ----------------------------------------------------------------------------
# Tree buffer sizing
# ----------------------------------------------------------------------------

# Buffers below the taps: every buffer on a clock net but the trunk's and
# the tree builder's dummy loads, before the balance stage adds its own
proc clock_tree_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match clk_trunk_* $name] || [string match clk_tap_* $name]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "CLOCK"} continue
    if {[net_load_count $output] == 0} continue
    lappend buffers $inst
  }
  return $buffers
}

# Worst slew at the loads of a buffer, rise or fall, at one scene, in ns
proc load_slew {inst scene} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      set slew [$vertex slew_scenes_string $rf [list $scene] max 0 6]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Levels above the leaves: 0 for a buffer that drives no tree buffer, and
# one more than its highest child otherwise
proc tree_heights {buffers} {
  set names [dict create]
  foreach inst $buffers {
    dict set names [$inst getName] $inst
  }
  set heights [dict create]
  foreach inst $buffers {
    tree_height $inst $names heights
  }
  return $heights
}

proc tree_height {inst names heights_name} {
  upvar $heights_name heights
  set name [$inst getName]
  if {[dict exists $heights $name]} {
    return [dict get $heights $name]
  }
  set height 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set child [$iterm getInst]
    if {[dict exists $names [$child getName]]} {
      set height [expr {max($height, 1 + [tree_height $child $names heights])}]
    }
  }
  dict set heights $name $height
  return $height
}

# Each leaf becomes the smallest of masters whose loads see at most
# slew_limit at the scene. The branches keep the tree builder's
# sg13g2_buf_8: with sg13g2_buf_4 branches the slowest group's insertion
# rose by 0.43 ns (trial R21c). A leaf over the limit with the largest
# master is split in two when its parent has room.
proc size_clock_leaves {masters slew_limit scene_name} {
  global cts_fanout_limit
  set db [ord::get_db]
  set scene [sta::find_scene $scene_name]
  for {set pass 1} {$pass <= 2} {incr pass} {
    set buffers [clock_tree_buffers]
    set heights [tree_heights $buffers]
    set counts [dict create]
    set over {}
    foreach inst $buffers {
      if {[dict get $heights [$inst getName]] > 0} continue
      foreach master $masters {
        if {[[$inst getMaster] getName] ne $master} {
          $inst swapMaster [$db findMaster $master]
        }
        set slew [load_slew $inst $scene]
        if {$slew <= $slew_limit} break
      }
      dict incr counts $master
      if {$slew > $slew_limit} {
        lappend over [list $inst $slew]
      }
    }
    dict for {master count} $counts {
      puts [format "clock: sizing pass %d %-16s %5d leaves" $pass $master $count]
    }
    set split 0
    foreach entry $over {
      lassign $entry inst slew
      set parent [[$inst findITerm A] getNet]
      puts [format "clock: %s (%s) %.3f ns at its loads" [$inst getName] [[$inst getMaster] getName] $slew]
      if {[net_load_count $parent] < $cts_fanout_limit && [net_load_count [[$inst findITerm X] getNet]] > 1} {
        split_clock_leaf $inst
        incr split
      }
    }
    if {$split == 0} break
    estimate_parasitics -placement
  }
}

# Bring every leaf of a tap's tree to the depth of its deepest leaves. A
# branch that drives registers besides buffers gets a leaf for them, and a
# leaf that sits a level high gets a buffer in front of it, each a master
# of the level that it stands for. Without dummy loads the tree builder
# leaves such sinks one buffer stage early.
proc level_clock_leaves {leaf_master branch_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffers [clock_tree_buffers]
  set names [dict create]
  foreach inst $buffers {
    dict set names [$inst getName] $inst
  }
  set heights [tree_heights $buffers]

  # Registers on branches
  set added 0
  foreach inst $buffers {
    if {[dict get $heights [$inst getName]] == 0} continue
    set registers {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [dict exists $names [[$iterm getInst] getName]]} continue
      lappend registers $iterm
    }
    if {[llength $registers] == 0} continue
    set name [$inst getName]_registers
    set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [[$inst findITerm X] getNet]
    [$leaf findITerm X] connect $net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $net
    }
    $leaf setLocation {*}[iterms_centre $registers]
    $leaf setPlacementStatus PLACED
    incr added
  }
  puts "clock: $added branches with registers got a leaf"

  # Depth of each leaf below its tree's root, and the deepest of each tree
  set buffers [clock_tree_buffers]
  set names [dict create]
  foreach inst $buffers {
    dict set names [$inst getName] $inst
  }
  set heights [tree_heights $buffers]
  set depths [dict create]
  set deepest [dict create]
  foreach inst $buffers {
    if {[dict get $heights [$inst getName]] > 0} continue
    set depth 1
    set up $inst
    while {1} {
      set driver [net_driver [[$up findITerm A] getNet]]
      if {$driver eq "" || ![dict exists $names [$driver getName]]} break
      set up $driver
      incr depth
    }
    set root [$up getName]
    dict set depths [$inst getName] [list $root $depth]
    if {![dict exists $deepest $root] || [dict get $deepest $root] < $depth} {
      dict set deepest $root $depth
    }
  }
  set padded 0
  dict for {name entry} $depths {
    lassign $entry root depth
    set missing [expr {[dict get $deepest $root] - $depth}]
    if {$missing <= 0} continue
    delay_clock_pin [[dict get $names $name] findITerm A] $missing $branch_master ${name}_level
    incr padded
  }
  puts "clock: $padded leaves a level high got a buffer in front"
}

# A leaf's sinks in two halves along the wider side of their spread, the
# second half behind a copy of the leaf on the same input net
proc split_clock_leaf {inst} {
  set block [ord::get_db_block]
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [list {*}[iterm_centre $iterm] $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set name [$inst getName]_split
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block $name]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  set moved [lmap load [lrange $loads $half end] {lindex $load 2}]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [iterms_centre $moved] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set kept [lmap load [lrange $loads 0 [expr {$half - 1}]] {lindex $load 2}]
  lassign [iterms_centre $kept] x y
  $inst setLocation $x $y
  puts "clock: [$inst getName] split, [llength $moved] of [llength $loads] sinks behind $name"
}

# Tree buffers by master, leaves and branches apart
proc report_tree_masters {} {
  set buffers [clock_tree_buffers]
  set heights [tree_heights $buffers]
  set counts [dict create]
  foreach inst $buffers {
    set kind [expr {[dict get $heights [$inst getName]] == 0 ? "leaf" : "branch [dict get $heights [$inst getName]]"}]
    dict incr counts "[[$inst getMaster] getName] $kind"
  }
  foreach key [lsort [dict keys $counts]] {
    puts [format "clock: tree %-28s %5d" $key [dict get $counts $key]]
  }
}

# ----------------------------------------------------------------------------
# Group balance
# ----------------------------------------------------------------------------

# Middle of the arrivals below each group entry, as {entry middle early late}
proc group_middles {entries arrivals clock} {
  set middles {}
  foreach entry $entries {
    set range [tree_range [clock_cell_output [$entry getInst]] $arrivals]
    if {$range eq ""} {
      flow_fail "no $clock arrivals below [[$entry getInst] getName]"
    }
    lassign $range early late
    lappend middles [list $entry [expr {($early + $late) / 2}] $early $late]
  }
  return $middles
}

# Delay the early groups with buffers in front of their entries, towards
# the middle of the latest group's arrivals. Each group takes whole buffers
# only while they fit under the target: revision A's rounding put one group
# 0.142 ns above it (release 1.1). The first round counts with first_stage,
# which lies above a buffer's delay. Later rounds count with the larger of
# the group's own measured stage and the mean over all groups, since one
# group's first buffer moved it by 0.035 ns and its next ones by 0.13 ns
# each (trial R21b). A group that still ends above the target loses buffers
# again until it is under.
proc balance_clock_groups {clock corner buffer {first_stage 0.200}} {
  set entries [clock_group_entries]
  set middles [group_middles $entries [clock_pin_arrivals $clock $corner] $clock]
  set target [tcl::mathfunc::max {*}[lmap middle $middles {lindex $middle 1}]]
  set stages [dict create]
  set pads [dict create]
  set mean $first_stage
  for {set round 1} {$round <= 4} {incr round} {
    set added {}
    global_route -start_incremental
    foreach middle $middles {
      lassign $middle entry value early late
      set name [string map {\\ "" \[ _ \] _ . _ / _} [[$entry getInst] getName]]
      set stage [expr {[dict exists $stages $name] ? max([dict get $stages $name], $mean) : $mean}]
      set count [expr {max(0, int(floor(($target - $value) / $stage)))}]
      puts [format "clock: round %d %-44s %.3f to %.3f ns, %d buffers" $round $name $early $late $count]
      if {$count > 0} {
        delay_clock_pin $entry $count $buffer ${name}_pad${round}
        lappend added $entry $name $value $count
        dict incr pads $name $count
      }
    }
    global_connect
    global_route -end_incremental -congestion_report_file $::report_dir/clock_balance_groups_congestion.rpt
    estimate_parasitics -global_routing
    if {[llength $added] == 0} break
    set middles [group_middles $entries [clock_pin_arrivals $clock $corner] $clock]
    set moved {}
    foreach {entry name value count} $added {
      set now [lindex [lsearch -exact -inline -index 0 $middles $entry] 1]
      dict set stages $name [expr {($now - $value) / $count}]
      lappend moved [dict get $stages $name]
    }
    set mean [expr {max(0.02, [tcl::mathop::+ {*}$moved] / [llength $moved])}]
    puts [format "clock: round %d mean stage %.3f ns" $round $mean]
  }

  # Groups above the target give back buffers
  for {set round 1} {$round <= 3} {incr round} {
    set removed 0
    global_route -start_incremental
    foreach middle $middles {
      lassign $middle entry value
      set name [string map {\\ "" \[ _ \] _ . _ / _} [[$entry getInst] getName]]
      if {$value <= $target || ![dict exists $pads $name] || [dict get $pads $name] == 0} continue
      set count [expr {min([dict get $pads $name], int(ceil(($value - $target) / $mean)))}]
      for {set k 0} {$k < $count} {incr k} {
        remove_clock_pad $entry
      }
      dict incr pads $name [expr {-$count}]
      incr removed $count
      puts [format "clock: %s %.3f ns above %.3f ns, %d buffers removed" $name $value $target $count]
    }
    global_connect
    global_route -end_incremental -congestion_report_file $::report_dir/clock_balance_groups_congestion.rpt
    estimate_parasitics -global_routing
    if {$removed == 0} break
    set middles [group_middles $entries [clock_pin_arrivals $clock $corner] $clock]
  }
  foreach middle $middles {
    lassign $middle entry value early late
    set name [string map {\\ "" \[ _ \] _ . _ / _} [[$entry getInst] getName]]
    set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
    puts [format "clock: group %-44s %.3f to %.3f ns, middle %.3f ns under the target by %.3f, %d buffers" \
      $name $early $late $value [expr {$target - $value}] $count]
  }
  puts [format "clock: groups balanced to %.3f ns" $target]
}

# Take out the pad buffer that drives one entry pin
proc remove_clock_pad {iterm} {
  set net [$iterm getNet]
  set pad [net_driver $net]
  set input [[$pad findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $pad
  if {[net_load_count $net] == 0} {
    odb::dbNet_destroy $net
  }
}
