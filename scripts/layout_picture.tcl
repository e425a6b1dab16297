# ============================================================================
# layout_picture.tcl    Small PNG of a placed or routed database
# ============================================================================

# DATABASE=... PICTURE=... QT_QPA_PLATFORM=offscreen \
#   openroad -no_init -exit scripts/layout_picture.tcl

read_db $::env(DATABASE)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set picture [file normalize $::env(PICTURE)]

# Cells, macros and keep-outs; the grid and the wires would cover the cells.
# CLOCK_NETS=1 draws the routed clock nets over the macros instead.
set hidden {
  Nets/Power Nets/Ground Nets/Signal Nets/Clock
  Layers/TopMetal1 Layers/TopMetal2
}
if {[info exists ::env(CLOCK_NETS)] && $::env(CLOCK_NETS)} {
  set hidden {
    Nets/Power Nets/Ground Nets/Signal
    Layers/TopMetal1 Layers/TopMetal2
  }
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# SPARE_MARKS=1 rings every spare group, since a group is only a few
# pixels wide at this scale
set marks {}
if {[info exists ::env(SPARE_MARKS)] && $::env(SPARE_MARKS)} {
  set die [[ord::get_db_block] getDieArea]
  set die_width  [expr {double([$die dx])}]
  set die_height [expr {double([$die dy])}]
  set height [expr {round($width * $die_height / $die_width)}]
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] match group]} {
      set box [$inst getBBox]
      dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {[dict size $groups] == 0} {
    puts "picture: no spare group found"
    exit 1
  }
  dict for {group points} $groups {
    set xs [lmap {x y} $points {set x}]
    set ys [lmap {x y} $points {set y}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] / $die_width * $width)}]
    set y [expr {round((1.0 - [tcl::mathop::+ {*}$ys] / [llength $ys] / $die_height) * $height)}]
    lappend marks -draw "circle $x,$y [expr {$x + 7}],$y"
  }
  puts "picture: [dict size $groups] spare groups marked"

  # SPARE_USED names a revision's list of used spare cells, each ringed red
  set used_marks {}
  if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set channel [open $::env(SPARE_USED)]
    gets $channel
    while {[gets $channel line] >= 0} {
      set inst [[ord::get_db_block] findInst [lindex [regexp -all -inline {\S+} $line] 0]]
      if {$inst eq "NULL"} {
        puts "picture: used spare cell of $::env(SPARE_USED) not found"
        exit 1
      }
      set box [$inst getBBox]
      set x [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $die_width * $width)}]
      set y [expr {round((1.0 - ([$box yMin] + [$box yMax]) / 2.0 / $die_height) * $height)}]
      lappend used_marks -draw "circle $x,$y [expr {$x + 12}],$y"
    }
    close $channel
    if {[llength $used_marks] == 0} {
      puts "picture: $::env(SPARE_USED) lists no cell"
      exit 1
    }
    set marks [concat $marks -stroke red -strokewidth 3 $used_marks]
    puts "picture: [expr {[llength $used_marks] / 2}] used spare cells marked"
  }
  lappend options -area [list 0 0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
}

# The viewer leaves out cells narrower than a few pixels, so the picture is
# drawn at four times its width and then scaled down
set large [file rootname $picture]_large.png
save_image -width [expr {4 * $width}] {*}$options $large
set size [expr {[llength $marks] > 0 ? "${width}x${height}!" : "${width}x"}]
exec convert $large -resize $size -fill none -stroke yellow -strokewidth 2 {*}$marks -colors 64 PNG8:$picture
file delete $large
puts "picture: $picture"
