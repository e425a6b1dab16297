# ============================================================================
# metal_lib.tcl    Shared steps of the metal-only changes
# ============================================================================

# Sourced by metal_eco.tcl and revision_eco.tcl, which set ::step_label (the
# log prefix) and ::step_report (the step times file) first

proc step_done {name} {
  set now [clock milliseconds]
  set line [format "%-24s %8.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
  puts "$::step_label: $line"
  set channel [open $::step_report a]
  puts $channel $line
  close $channel
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}

proc read_pairs {path} {
  set pairs [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set pairs [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $pairs
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc shape_via {shape} {
  set via [$shape getTechVia]
  return [expr {$via eq "NULL" ? [$shape getVia] : $via}]
}

# Every wire and via shape of a net: the layers it covers and its box
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set layers [join [lsort -unique [lmap box [[shape_via $shape] getBoxes] {[$box getTechLayer] getName}]] +]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# One line a net, its name and a digest of its wiring; the shapes are kept
# in ::net_shapes for nets that a later round frees
proc write_wire_digests {path} {
  package require md5
  set channel [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set shapes [wire_shapes $net]
    set ::net_shapes([$net getName]) $shapes
    puts $channel [list [$net getName] [md5::md5 -hex $shapes]]
  }
  close $channel
}

# Every routed net outside the list becomes special wiring, which the
# router leaves as it is; the count of held nets is returned
proc hold_wiring {changed} {
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getName] in $changed || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [shape_via $shape]
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}

# ----------------------------------------------------------------------------
# Comparison with the start
# ----------------------------------------------------------------------------

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# The nets whose wiring differs between two digest files; any outside the
# changed list, or any cell that differs from the start, stops the session
proc check_unchanged {digests_before digests_after cells_before changed} {
  set before [read_pairs $digests_before]
  set after  [read_pairs $digests_after]
  set rerouted {}
  dict for {name digest} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $digest} {
      lappend rerouted $name
    }
  }
  set unexpected [lmap name $rerouted {expr {$name in $changed ? [continue] : $name}}]
  if {[llength $unexpected] > 0} {
    flow_fail "[llength $unexpected] nets outside the change have new wiring: [lrange $unexpected 0 9]"
  }
  set start [read_pairs $cells_before]
  set now   [cell_places]
  set moved {}
  dict for {name place} $now {
    if {![dict exists $start $name] || [dict get $start $name] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0 || [dict size $now] != [dict size $start]} {
    flow_fail "cells differ from the start database: [lrange $moved 0 9]"
  }
  return $rerouted
}

# Layers whose shapes changed, from the changed nets' wiring before (a dict
# of shape lists) and now
proc changed_layers {changed old_shapes} {
  set masks [dict create]
  foreach name $changed {
    set old [expr {[dict exists $old_shapes $name] ? [lindex [dict get $old_shapes $name] 0] : {}}]
    set new [wire_shapes [[ord::get_db_block] findNet $name]]
    foreach shape [concat $old $new] {
      if {$shape ni $old || $shape ni $new} {
        foreach layer [split [lindex $shape 0] +] {
          dict set masks $layer 1
        }
      }
    }
  }
  return [lsort [dict keys $masks]]
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc worst_slacks {label} {
  global corners
  set lines {}
  foreach corner $corners {
    lappend lines [format "%-8s %-5s setup %8.3f ns  hold %8.3f ns" $label $corner \
      [lindex [corner_slack $corner setup] 0] [lindex [corner_slack $corner hold] 0]]
  }
  return $lines
}

proc pin_slacks {label pins} {
  set lines {}
  foreach pin $pins {
    lappend lines [format "%-8s %-40s setup %8.3f ns  hold %8.3f ns" $label $pin \
      [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
  }
  return $lines
}
