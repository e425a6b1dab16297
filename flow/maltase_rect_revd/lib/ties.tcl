# ============================================================================
# ties.tcl    Tie cells shared by nearby pins
# ============================================================================

# repair_tie_fanout gives every tied pin a tie cell of its own. The tie
# cells of master_name that drive one pin each are bucketed by location in
# squares of bucket_um, and within a square up to fanout pins share the
# first cell's net. The other cells and their nets are removed.
proc share_tie_cells {master_name port_name fanout bucket_um} {
  set block  [ord::get_db_block]
  set bucket [ord::microns_to_dbu $bucket_um]
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $port_name] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} continue
    lassign [$inst getLocation] x y
    dict lappend buckets [list [expr {$x / $bucket}] [expr {$y / $bucket}]] [list $y $x $inst $net [lindex $loads 0]]
  }
  set before 0
  set after 0
  dict for {key members} $buckets {
    set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
    incr before [llength $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set keep_net [lindex $group 0 3]
      foreach member [lrange $group 1 end] {
        lassign $member - - inst net load
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      incr after
    }
  }
  puts [format "ties: %d %s cells on one pin each shared down to %d, up to %d pins within %.0f um squares" \
    $before $master_name $after $fanout $bucket_um]
}
