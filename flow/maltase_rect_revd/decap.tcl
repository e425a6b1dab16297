# ============================================================================
# decap.tcl    Decap beside the clock buffers, before routing
# ============================================================================

source flow/maltase_rect_revd/setup.tcl
source flow/maltase_rect_revd/spares_settings.tcl
foreach file [concat [lsort [glob flow/lib/*.tcl]] [lsort [glob flow/maltase_rect_revd/lib/*.tcl]]] {
  source $file
}

open_stage 4_cts

set block [ord::get_db_block]
set names [lmap inst [$block getInsts] {$inst getName}]
if {[llength [lsearch -all $names ${decap_prefix}_*]] > 0} {
  flow_fail "the design already holds ${decap_prefix}_* cells"
}

# ----------------------------------------------------------------------------
# Capacitance per cell
# ----------------------------------------------------------------------------

# The Liberty gives no capacitance, so it comes from the kit's transistor
# netlist with its typical models at 1.2 V
set capacitance_ff [dict create]
foreach line [split [exec scripts/decap_cap.sh] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] in $decap_cells} {
    dict set capacitance_ff [lindex $fields 0] [lindex $fields 2]
  }
}
foreach name $decap_cells {
  if {![dict exists $capacitance_ff $name]} {
    flow_fail "no capacitance for $name from scripts/decap_cap.sh"
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set hot_boxes [lmap {name box} $decap_hot_boxes {box_dbu $box}]
set targets {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set kind ""
  foreach pattern $decap_trunk_names {
    if {[string match $pattern $name]} {
      set kind trunk
    }
  }
  if {$kind eq "" && $master in $decap_gate_masters} {
    set kind gate
  }
  if {$kind eq "" && [string match sg13g2_buf_* $master]} {
    set output [clock_cell_output $inst]
    if {$output ne "" && [$output getSigType] eq "CLOCK"} {
      foreach box $hot_boxes {
        if {[box_overlaps [inst_box $inst] $box]} {
          set kind hot
        }
      }
    }
  }
  if {$kind ne ""} {
    lappend targets [list $inst $kind]
  }
}
puts "decap: [llength $targets] targets"

# ----------------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------------

# Each target gets decap in the free sites of its own row and the rows just
# above and below, widest cell first. Where the sites within reach hold less
# than the goal, every target is visited again with the reach one step
# longer, up to three times the first reach.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set masters [lmap name $decap_cells {[ord::get_db] findMaster $name}]
set free [free_spans]
set decap_lines {}
set decap_count 0
set total_ff 0.0
for {set reach $decap_reach} {$reach <= 3 * $decap_reach} {set reach [expr {$reach + $decap_reach_step}]} {
  if {$total_ff >= 1000 * $decap_goal_pf} break
  set reach_dbu [ord::microns_to_dbu $reach]
  foreach target $targets {
    lassign $target inst kind
    lassign [inst_box $inst] target_x0 target_y0 target_x1 target_y1
    foreach y [list [expr {$target_y0 - $row_height}] $target_y0 [expr {$target_y0 + $row_height}]] {
      if {![dict exists $free $y]} continue
      foreach span [dict get $free $y] {
        lassign $span span_x0 span_x1 orient origin site
        set x [expr {$origin + ((max($span_x0, $target_x0 - $reach_dbu) - $origin + $site - 1) / $site) * $site}]
        set end [expr {min($span_x1, $target_x1 + $reach_dbu)}]
        while {$x < $end} {
          set fitted 0
          foreach master $masters {
            if {$x + [$master getWidth] > $end} continue
            set decap [odb::dbInst_create $block $master [format "%s_%05d" $decap_prefix $decap_count]]
            $decap setOrient $orient
            $decap setLocation $x $y
            $decap setPlacementStatus LOCKED
            take_span free $y $x [expr {$x + [$master getWidth]}]
            lappend decap_lines [format "%-20s %-14s %9.2f %9.2f %-6s %s" [$decap getName] [$master getName] \
              [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $kind [$inst getName]]
            set total_ff [expr {$total_ff + [dict get $capacitance_ff [$master getName]]}]
            incr decap_count
            incr x [$master getWidth]
            set fitted 1
            break
          }
          if {!$fitted} {
            incr x $site
          }
        }
      }
    }
  }
  puts [format "decap: %d cells, %.1f pF within %.0f um of the targets" $decap_count [expr {$total_ff / 1000}] $reach]
}
write_table $report_dir/4_6_decap.txt [format "%-20s %-14s %9s %9s %-6s %s" instance master x_um y_um kind beside] $decap_lines
if {$total_ff < 1000 * $decap_goal_pf} {
  flow_fail [format "decap: %.1f pF placed, below the %.1f pF asked" [expr {$total_ff / 1000}] $decap_goal_pf]
}

# The cells join the supplies before they become dont_touch, since
# global_connect passes over a dont_touch cell. They are legal and LOCKED,
# so that legalization, repair and remove_fillers in later stages leave
# them (remove_fillers takes a placed decap cell as filler).
global_connect
foreach inst [$block getInsts] {
  if {[string match ${decap_prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

check_placement -verbose
check_supplies
save_stage 4_6_decap
