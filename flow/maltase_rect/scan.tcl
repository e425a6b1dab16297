# ============================================================================
# scan.tcl    Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap, after the floorplan
# ----------------------------------------------------------------------------

# Every flop becomes its scan twin with SCE on scan_enable. This runs before
# the power grid, because swapping masters afterwards has crashed on SG13G2.
proc scan_swap_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block scan_enable]

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} $master_name -> q_only strength]} {
      continue
    }
    set twin [$db findMaster sg13g2_sdfrbp${q_only}_$strength]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for [$inst getName] ($master_name)"
    }

    # The twin has two more pins, so the register is made again under its
    # own name with the same nets.
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
  }

  set plain [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^sg13g2_df}]
  if {[llength $plain] > 0} {
    error "scan: [llength $plain] flops have no scan twin"
  }
  puts "scan: $swapped flops swapped to scan twins"
}

# ----------------------------------------------------------------------------
# Chain stitching, after global placement
# ----------------------------------------------------------------------------

# Eight chains from scan_in[k] to scan_out[k]. Registers are taken domain by
# domain, each domain in Hilbert order over the die, and the sequence is cut
# into eight nearly equal parts. Falling-edge registers lead chain 0, since
# one behind a rising-edge register would take its bit in the same cycle. A register whose only load is the D pin of
# another register of its domain (a synchronizer's first stage, a shift
# register) stays directly ahead of it, so that no chain ends on or leaves
# from a synchronizer's first stage.
proc scan_stitch_chains {report_file {chain_count 8}} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  # Domains
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend flops $inst
      lassign [scan_clock_root [[$inst findITerm CLK] getNet]] domain root_net
      set domain_of([$inst getName]) $domain
      set root_of($domain) $root_net
    }
  }
  if {[llength $flops] == 0} {
    error "scan: no scan flops; run scan_swap_flops after the floorplan"
  }

  # Units of registers that must stay together
  set successor [dict create]
  set has_predecessor [dict create]
  foreach inst $flops {
    set name [$inst getName]
    set next [scan_sole_successor $inst]
    if {$next ne "" && $domain_of($next) eq $domain_of($name) && ![dict exists $has_predecessor $next]} {
      dict set successor $name $next
      dict set has_predecessor $next 1
    }
  }
  set die [$block getDieArea]
  set die_width  [expr {max(1, [$die xMax] - [$die xMin])}]
  set die_height [expr {max(1, [$die yMax] - [$die yMin])}]
  set placed_in_unit [dict create]
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $has_predecessor $name]} continue
    set members [scan_unit_members $name $successor placed_in_unit]
    lappend units [list $domain_of($name) [scan_hilbert_index $inst $die $die_width $die_height] $members]
  }
  # Closed rings of sole successors have no head: cut each at any member
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $placed_in_unit $name]} continue
    dict unset has_predecessor $name
    set members [scan_unit_members $name $successor placed_in_unit]
    lappend units [list $domain_of($name) [scan_hilbert_index $inst $die $die_width $die_height] $members]
  }

  # Order, largest domain first
  foreach domain [array names root_of] {
    set size($domain) 0
  }
  foreach name [array names domain_of] {
    incr size($domain_of($name))
  }
  set domains [lsort -command [list scan_compare_size [array get size]] [array names root_of]]
  set sequence {}
  foreach domain $domains {
    foreach unit [lsort -integer -index 1 [lsearch -all -inline -index 0 $units $domain]] {
      lappend sequence [lindex $unit 2]
    }
  }

  # Cut into chains, only between units
  set total [llength $flops]
  set chains {}
  set current {}
  set done 0
  foreach members $sequence {
    set chain_index [llength $chains]
    set target [expr {round(double($total) * ($chain_index + 1) / $chain_count)}]
    if {[llength $current] > 0 && $chain_index < $chain_count - 1 &&
        abs($done + [llength $members] - $target) > abs($done - $target)} {
      lappend chains $current
      set current {}
    }
    lappend current {*}$members
    incr done [llength $members]
  }
  lappend chains $current
  if {[llength $chains] != $chain_count} {
    error "scan: $total registers gave [llength $chains] chains, not $chain_count"
  }

  # Stitch
  set test_mode_net [scan_port_net $block test_mode]
  set tie_master    [$db findMaster sg13g2_tiehi]
  set latch_master  [$db findMaster sg13g2_dllrq_1]
  set gate_master   [$db findMaster sg13g2_and2_1]
  set buffer_master [$db findMaster sg13g2_buf_4]
  set lines {}
  lappend lines [format "%-6s %7s %8s  %-40s %-40s %s" chain length lockups first last domains]
  set lockup_count 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set source_net [scan_port_net $block "scan_in\[$k\]"]
    set previous ""
    set path_domains {}
    set chain_lockups 0
    foreach name $chain {
      set inst [$block findInst $name]
      set domain $domain_of($name)
      # A falling-edge register hands its bit over half a cycle ahead of the
      # next rising edge, so it needs no lockup latch behind it.
      if {$previous ne "" && $domain_of($previous) ne $domain && ![string match *_fall $domain_of($previous)]} {
        # Lockup latch, open while the launching clock is low, so the next
        # domain's register sees the data change only on a falling edge.
        set latch_name scan_lockup_${k}_$chain_lockups
        set latch [odb::dbInst_create $block $latch_master $latch_name]
        set tie   [odb::dbInst_create $block $tie_master ${latch_name}_tie]
        set tie_net [odb::dbNet_create $block ${latch_name}_reset_n]
        set latch_net [odb::dbNet_create $block ${latch_name}_q]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $source_net
        [$latch findITerm GATE_N] connect $root_of($domain_of($previous))
        [$latch findITerm Q] connect $latch_net
        scan_place_beside $latch [$block findInst $previous]
        scan_place_beside $tie   [$block findInst $previous]
        set source_net $latch_net
        incr chain_lockups
      }
      [$inst findITerm SCD] connect $source_net
      set source_net [scan_output_net $block $inst]
      if {[lindex $path_domains end] ne $domain} {
        lappend path_domains $domain
      }
      set previous $name
    }

    # scan_out is tied low in the RTL, and is gated with test_mode here so
    # that it stays low in functional mode.
    set out_net [scan_port_net $block "scan_out\[$k\]"]
    scan_release_driver $block $out_net
    # The gate and a port buffer sit at the pin. The gate's output is
    # constant in the flow's functional constraints, so repair would never
    # see a long wire behind it.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
    set gated_net [odb::dbNet_create $block scan_out_gated_$k]
    set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$k]
    [$gate findITerm A] connect $source_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $gated_net
    [$port_buffer findITerm A] connect $gated_net
    [$port_buffer findITerm X] connect $out_net
    scan_place_at_port $gate "scan_out\[$k\]"
    scan_place_at_port $port_buffer "scan_out\[$k\]"

    incr lockup_count $chain_lockups
    lappend lines [format "%-6d %7d %8d  %-40s %-40s %s" $k [llength $chain] $chain_lockups \
      [string map {\\ ""} [lindex $chain 0]] [string map {\\ ""} [lindex $chain end]] [join $path_domains " > "]]
  }

  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  puts $channel ""
  foreach domain $domains {
    puts $channel [format "domain %-12s %6d registers, clock net %s" $domain $size($domain) [$root_of($domain) getName]]
  }
  close $channel
  puts "scan: $total registers in $chain_count chains with $lockup_count lockup latches"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# The net of a top-level port, made if the port has none
proc scan_port_net {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan: port $port_name not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  return $net
}

# The clock domain of a clock net and the net at its root. Buffers,
# inverters and clock gates are traced through. A test clock mux stands for
# the functional clock on its A0 input, and its output is the root.
proc scan_clock_root {net} {
  set root $net
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [scan_domain_name [$port getName] $inverted] $root]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [scan_domain_name [$net getName] $inverted] $root]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    switch -glob $master_name {
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*gcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_mux2_* {
        set root $net
        set net [[$inst findITerm A0] getNet]
      }
      default { return [list [scan_domain_name [$inst getName] $inverted] $root] }
    }
  }
  error "scan: clock of [$root getName] not traced"
}

# Registers behind an odd number of inverters take data on the falling edge
# and form a domain of their own
proc scan_domain_name {clock inverted} {
  return [expr {$inverted ? "${clock}_fall" : $clock}]
}

# The register whose D pin is the only load of this register's outputs,
# through buffers that repair may have put on the net
proc scan_sole_successor {inst} {
  set loads {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        return ""
      }
      set net_loads [lmap load [$net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
      set load [lindex $net_loads 0]
      if {[llength $net_loads] != 1 || ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        break
      }
      set net [[[$load getInst] findITerm X] getNet]
    }
    lappend loads {*}$net_loads
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdfrbp* [[$next getMaster] getName]] || $next eq $inst} {
    return ""
  }
  return [$next getName]
}

proc scan_unit_members {head successor placed_var} {
  upvar $placed_var placed
  set members {}
  set name $head
  while {$name ne "" && ![dict exists $placed $name]} {
    lappend members $name
    dict set placed $name 1
    set name [expr {[dict exists $successor $name] ? [dict get $successor $name] : ""}]
  }
  return $members
}

proc scan_compare_size {sizes first second} {
  set falling [expr {[string match *_fall $second] - [string match *_fall $first]}]
  if {$falling != 0} {
    return $falling
  }
  set difference [expr {[dict get $sizes $second] - [dict get $sizes $first]}]
  return [expr {$difference != 0 ? $difference : [string compare $first $second]}]
}

# Position on a Hilbert curve of 1024 x 1024 cells over the die
proc scan_hilbert_index {inst die die_width die_height} {
  lassign [$inst getLocation] x y
  set side 1024
  set hx [expr {min($side - 1, max(0, int(double($x - [$die xMin]) * $side / $die_width)))}]
  set hy [expr {min($side - 1, max(0, int(double($y - [$die yMin]) * $side / $die_height)))}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($hx & $step) > 0}]
    set ry [expr {($hy & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set hx [expr {$side - 1 - $hx}]
        set hy [expr {$side - 1 - $hy}]
      }
      lassign [list $hy $hx] hx hy
    }
  }
  return $index
}

# The net on Q, made if the register drives nothing from Q
proc scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# Take the RTL's tie or buffer off a scan_out net, and remove it once idle
proc scan_release_driver {block net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set idle 1
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set idle 0
      }
    }
    if {!$idle} continue
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        scan_release_driver $block $input
        odb::dbNet_destroy $input
      }
    }
  }
}

proc scan_place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Inside the core, level with a port's pin
proc scan_place_at_port {inst port_name} {
  set block [ord::get_db_block]
  set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 10000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 10000, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
