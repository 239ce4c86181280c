# Placement regions of the ingress read loops, top level, first global placement only.
#
# A port reads one virtual queue a cycle, and the choice runs in one cycle from its pools, slot credits and
# queue counts through the read arbiter back to them. Left free, the placer drew the pools towards the
# configuration unit and the slot credits towards the partitions' pins, up to 300 um from the rest of the
# loop (runs/r19). Each port's loop registers (PORT_REGION_REGISTERS) and every gate whose fan-out ends only
# at that port's registers, one of the loop's among them, get a region of PORT_REGION_AREA um2.
#
# The placer closes a region to all other cells, and the west column beside the register files holds the
# ports' pin registers and write paths, so the regions lie in the horizontal channels. Each port takes the
# nearest channel with room, at most PORT_REGION_LIMIT ports to a channel, side by side from the west column,
# clear of the crossing with the central channel. place.tcl removes the regions before repair.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set loop_registers $::env(PORT_REGION_REGISTERS)

# register files by port, and the partitions
set files {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_ingress\[(\d+)\]\.} $name -> port]} {
    dict set files $port $inst
  } elseif {[$master getName] eq $::env(BLOCK)} {
    lappend partitions $inst
  }
}
if {[dict size $files] == 0 || [llength $partitions] == 0} {
  error "port_regions: [dict size $files] ingress register files and [llength $partitions] partitions found"
}

# channels
set die [$block getDieArea]
set west_edge [$die xMax]
set rows {}
foreach inst $partitions {
  set box [$inst getBBox]
  set west_edge [expr {min($west_edge, [$box xMin])}]
  lappend rows [list [$box yMin] [$box yMax]]
}
set centre_left [$die xMin]
set centre_right [$die xMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMin] == $west_edge} {
    set centre_left [expr {max($centre_left, [$box xMax])}]
  } else {
    set centre_right [expr {min($centre_right, [$box xMin])}]
  }
}
set channels {}
set previous [$die yMin]
foreach row [lsort -unique -index 0 -integer $rows] {
  lassign $row bottom top
  if {$bottom > $previous} { lappend channels [list $previous $bottom] }
  set previous [expr {max($previous, $top)}]
}
if {[$die yMax] > $previous} { lappend channels [list $previous [$die yMax]] }

# each port's band of the west column, between the midpoints of the gaps to its neighbours
set ports [lsort -integer [dict keys $files]]
set spans {}
foreach port $ports {
  set box [[dict get $files $port] getBBox]
  lappend spans [list $port [$box yMin] [$box yMax]]
}
set spans [lsort -integer -index 1 $spans]
set bands {}
for {set i 0} {$i < [llength $spans]} {incr i} {
  lassign [lindex $spans $i] port bottom top
  set low [expr {$i == 0 ? [$die yMin] : ([lindex $spans $i-1 2] + $bottom) / 2}]
  set high [expr {$i == [llength $spans] - 1 ? [$die yMax] : ($top + [lindex $spans $i+1 1]) / 2}]
  dict set bands $port [expr {($low + $high) / 2}]
}

# channel of each port, the nearest ports first
set choices {}
foreach port $ports {
  set middle [dict get $bands $port]
  set ranked {}
  foreach channel $channels {
    lassign $channel bottom top
    lappend ranked [list [expr {abs(($bottom + $top) / 2 - $middle)}] $channel]
  }
  set ranked [lsort -real -index 0 $ranked]
  lappend choices [list [lindex $ranked 0 0] $port $ranked]
}
set by_channel [dict create]
foreach choice [lsort -real -index 0 $choices] {
  lassign $choice nearest port ranked
  foreach entry $ranked {
    lassign $entry distance channel
    if {![dict exists $by_channel $channel] || [llength [dict get $by_channel $channel]] < $::env(PORT_REGION_LIMIT)} {
      dict lappend by_channel $channel [list $distance $port]
      break
    }
  }
}

# boxes
set area [expr {$::env(PORT_REGION_AREA) * $dbu * $dbu}]
set boxes [dict create]
dict for {channel queue} $by_channel {
  lassign $channel bottom top
  set width [expr {round($area / ($top - $bottom))}]
  set x0 $west_edge
  foreach entry [lsort -real -index 0 $queue] {
    set port [lindex $entry 1]
    if {$x0 + $width > $centre_left && $x0 < $centre_right} {
      set x0 $centre_right
    }
    dict set boxes $port [list $x0 $bottom [expr {$x0 + $width}] $top]
    set x0 [expr {$x0 + $width}]
  }
}

# members
proc register_port {inst} {
  global loop_registers
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^g_ingress\[(\d+)\]\.u_ingress\.(.*)$} $name -> port rest]} { return other }
  regsub {[\[\$].*$} $rest {} base
  foreach register $loop_registers {
    if {$base eq $register || [string first "$register." $base] == 0} { return $port }
  }
  return p$port
}
set ::port_region_sequential [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|DHL|DLL)} [$master getName]]} {
    dict set ::port_region_sequential $inst [register_port $inst]
  }
}
set ::port_region_ends [dict create]
proc fanout_ends {inst} {
  upvar #0 port_region_ends ends
  upvar #0 port_region_sequential sequential
  if {[dict exists $ends $inst]} { return [dict get $ends $inst] }
  dict set ends $inst {}
  set result {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    if {[llength [$net getBTerms]] > 0} { lappend result other }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} { continue }
      set other [$sink getInst]
      if {[dict exists $sequential $other]} {
        lappend result [dict get $sequential $other]
      } else {
        lappend result {*}[fanout_ends $other]
      }
    }
  }
  set result [lsort -unique $result]
  dict set ends $inst $result
  return $result
}
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  if {[dict exists $::port_region_sequential $inst]} {
    set port [dict get $::port_region_sequential $inst]
    if {[string is integer $port]} { dict lappend members $port $inst }
    continue
  }
  set ends [fanout_ends $inst]
  foreach port $ports {
    if {[lsearch -exact $ends $port] < 0} { continue }
    if {[llength [lsearch -all -inline -not -regexp $ends "^p?$port\$"]] == 0} {
      dict lappend members $port $inst
    }
    break
  }
}

# The channels' partial blockages (floorplan.tcl) would leave a region under half its rows, so each is cut
# into the pieces outside the boxes, at its own density.
proc subtract {rect cut} {
  lassign $rect x0 y0 x1 y1
  lassign $cut cx0 cy0 cx1 cy1
  if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $rect] }
  set pieces {}
  if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
  if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
  set my0 [expr {max($y0, $cy0)}]
  set my1 [expr {min($y1, $cy1)}]
  if {$cx0 > $x0} { lappend pieces [list $x0 $my0 $cx0 $my1] }
  if {$cx1 < $x1} { lappend pieces [list $cx1 $my0 $x1 $my1] }
  return $pieces
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density >= 100.0} { continue }
  set box [$blockage getBBox]
  set whole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pieces [list $whole]
  foreach cut [dict values $boxes] {
    set next {}
    foreach piece $pieces { lappend next {*}[subtract $piece $cut] }
    set pieces $next
  }
  if {$pieces eq [list $whole]} { continue }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    [odb::dbBlockage_create $block {*}$piece] setMaxDensity $density
  }
}

# regions
foreach port [dict keys $boxes] {
  set region [odb::dbRegion_create $block port_loop_$port]
  odb::dbBox_create $region {*}[dict get $boxes $port]
  set group [odb::dbGroup_create $region port_loop_$port]
  set cell_area 0.0
  foreach inst [dict get $members $port] {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign [dict get $boxes $port] x0 y0 x1 y1
  puts [format "port_regions: port %d, %d cells of %.1f um2 in (%.1f %.1f %.1f %.1f)" $port \
    [llength [dict get $members $port]] [expr {$cell_area / $dbu / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
