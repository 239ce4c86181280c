# a DEF takes the views that it was made with
if {[string match *.def $::env(DATABASE)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "design [$block getName]"

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box {shape} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] \
    [microns [$shape yMax]]]
}

# cells by threshold, and areas
# Fill, decap and tap cells are no logic cells; taps count in the utilization, as the placer counts them.
set flavors [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    puts $out "macro [$master getName] [$inst getName] [box [$inst getBBox]] [$inst getOrient]"
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    error "small_targets: no threshold in cell $name"
  }
  dict incr flavors $flavor
}
dict for {flavor count} $flavors {
  puts $out "cells $flavor $count"
}
puts $out [format "area cells %.3f macros %.3f" $cell_area $macro_area]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
close $out
