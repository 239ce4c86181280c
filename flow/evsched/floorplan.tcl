source $::env(FLOW_DIR)/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# partitions and ingress macros
set partitions {}
set ingress {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(BLOCK)} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    lappend ingress $inst
  }
}
set by_name {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}}
set partitions [lsort -dictionary -command $by_name $partitions]
set ingress [lsort -dictionary -command $by_name $ingress]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] instances of $::env(BLOCK), the array takes 4"
}

# die from the partitions and the channels
# Two rows of two partitions, with a channel between them and at every edge.
set master [[lindex $partitions 0] getMaster]
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set channel $::env(CHANNEL)
# The north row stands on the M4 grid, as the south row does, so that the pins of every partition meet the
# top's M4 tracks; the channel between the rows gives up what that takes.
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set south $channel
set north [expr {floor((2 * $channel + $block_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set die_width [expr {2 * $block_width + 3 * $channel}]
set die_height [expr {$north + $block_height + $channel}]
if {$die_width > 2 * $die_height} {
  error "floorplan: die $die_width x $die_height um is over twice as wide as tall"
}
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# partitions
# North row first, west before east. The west copies stand as laid out (pins east), the east copies are
# mirrored, so that every partition's pin edge faces the central channel.
set west $channel
set east [expr {2 * $channel + $block_width}]
set places [list [list $west $north R0] [list $east $north MY] [list $west $south R0] [list $east $south MY]]
foreach inst $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# ingress macros
# One column in the west channel, spread over the die's height, port 0 at the north. They are mirrored so
# that their pins face east, towards the partitions and the channel's logic.
set core [$block getCoreArea]
set master [[lindex $ingress 0] getMaster]
set macro_height [microns [$master getHeight]]
set count [llength $ingress]
set step [expr {([microns [$core dy]] - $macro_height) / ($count - 1)}]
# the pin edge on an M5 track, as in the partition
set edge [expr {[microns [$core xMin]] + [microns [$master getWidth]]}]
foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  if {[microns $track] >= $edge - 1e-6} {
    set edge [microns $track]
    break
  }
}
set x [expr {$edge - [microns [$master getWidth]]}]
set index 0
foreach inst $ingress {
  set y [expr {[microns [$core yMax]] - $macro_height - $index * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set box [$inst getBBox]
  puts [format "floorplan: %s at %.3f %.3f MY" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
  incr index
}

# channel widths
set boxes [lmap inst $partitions {$inst getBBox}]
set widths [list \
  [microns [[lindex $boxes 2] xMin]] \
  [microns [expr {[[lindex $boxes 3] xMin] - [[lindex $boxes 2] xMax]}]] \
  [expr {$die_width - [microns [[lindex $boxes 3] xMax]]}] \
  [microns [[lindex $boxes 2] yMin]] \
  [microns [expr {[[lindex $boxes 0] yMin] - [[lindex $boxes 2] yMax]}]] \
  [expr {$die_height - [microns [[lindex $boxes 0] yMax]]}]]
foreach width $widths {
  if {$width > $channel + 0.001} {
    error "floorplan: a channel of $width um, over $channel"
  }
}
puts "floorplan: channels west, centre, east, south, middle, north: $widths um"

# channel density
# Each channel keeps its cells under half of its free area, so that its tracks serve the wires that cross it.
# The placer's own density target leaves the channels beside the ingress and egress logic fuller than the
# centre, so each channel gets a partial blockage at a density that leaves room for the buffers that repair
# adds after placement.
set channel_density $::env(CHANNEL_DENSITY)
set die_box [list 0 0 $die_width $die_height]
set west_edge [microns [[lindex $boxes 2] xMin]]
set centre_left [microns [[lindex $boxes 2] xMax]]
set centre_right [microns [[lindex $boxes 3] xMin]]
set east_edge [microns [[lindex $boxes 3] xMax]]
set south_edge [microns [[lindex $boxes 2] yMin]]
set middle_bottom [microns [[lindex $boxes 2] yMax]]
set middle_top [microns [[lindex $boxes 0] yMin]]
set north_edge [microns [[lindex $boxes 0] yMax]]
set regions [list \
  [list 0 0 $west_edge $die_height] \
  [list $centre_left 0 $centre_right $die_height] \
  [list $east_edge 0 $die_width $die_height]]
foreach span [list [list $west_edge $centre_left] [list $centre_right $east_edge]] {
  lassign $span left right
  lappend regions [list $left 0 $right $south_edge] [list $left $middle_bottom $right $middle_top] \
    [list $left $north_edge $right $die_height]
}
# Each channel's density is set from what repair adds to it after the blockages are gone: the producer pins'
# port buffers in the west channel (about 3% of its free area), and in the central channel the buffers on the
# partitions' pins, which took it from 42 to 51% where the horizontal channels ended at 42 to 45%.
set densities [list $::env(WEST_CHANNEL_DENSITY) $::env(CENTRE_CHANNEL_DENSITY) $channel_density]
while {[llength $densities] < [llength $regions]} {
  lappend densities $::env(CROSS_CHANNEL_DENSITY)
}
foreach region $regions density $densities {
  create_blockage -region $region -max_density $density
}
puts "floorplan: channel densities $densities%"

# The repairs of later stages take out port buffers that gain no slack, and at the top they took out 905;
# every switching port keeps its own. The setting is stored in the design.
set_opt_config -keep_port_buffers 1

# The reset synchronizer's select is built of cells so that the reset pin reaches the core through the
# synchronizer alone in func; repair must not rebuild it.
foreach inst [$block getInsts] {
  if {[string match {u_reset_sync.u_*} [string map {\\ ""} [$inst getName]]]} {
    $inst setDoNotTouch 1
    puts "floorplan: [$inst getName] kept as it is"
  }
}

# tap cells
set halo $::env(MACRO_HALO)
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins
# Producer ports on the west edge, each port's pins level with its ingress macro; they cross the macro
# column on M6. Consumer ports on the east edge in the same order. Test ports on the south edge at the foot of
# the central channel, clock and reset on the north edge at its centre.
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  dict lappend buses $bus [expr {$bit eq "" ? 0 : $bit}]
}
proc take {bus} {
  global buses
  if {![dict exists $buses $bus]} {
    error "floorplan: the netlist has no port $bus"
  }
  set bits [lsort -integer [dict get $buses $bus]]
  dict unset buses $bus
  if {[llength $bits] == 1 && [[ord::get_db_block] findBTerm $bus] ne "NULL"} {
    return [list $bus]
  }
  return [lmap bit $bits {format {%s[%d]} $bus $bit}]
}

# one slot per port: bit b of a bus of width w belongs to port b * ports / w
proc by_port {names ports} {
  set slots [lrepeat $ports {}]
  set width [llength $names]
  set bit 0
  foreach name $names {
    set port [expr {$width < $ports ? 0 : $bit * $ports / $width}]
    lset slots $port [concat [lindex $slots $port] [list $name]]
    incr bit
  }
  return $slots
}

proc place_row {names layer edge from to} {
  set pitch [expr {($to - $from) / max([llength $names], 1)}]
  set along [expr {$from + $pitch / 2}]
  foreach name $names {
    lassign $edge axis position
    set location [expr {$axis eq "x" ? [list $position $along] : [list $along $position]}]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $pitch}]
  }
}

# The consumer ports keep to the middle of the east edge, so that the egress allocator, which closes a loop
# through every port's ready and buffer count in one cycle, spans less than the whole die.
set ports [llength $ingress]
foreach {layer x span side_buses} [list \
    M6 0 1.0 {prod_valid prod_ready prod_room_config prod_room_release prod_room_new prod_room_forward prod_event} \
    M4 $die_width $::env(CONSUMER_PIN_SPAN) {cons_valid cons_ready cons_event}] {
  set slots [lrepeat $ports {}]
  foreach bus $side_buses {
    set index 0
    foreach names [by_port [take $bus] $ports] {
      lset slots $index [concat [lindex $slots $index] $names]
      incr index
    }
  }
  set slot_height [expr {$span * ($die_height - 2 * $margin) / $ports}]
  set first_top [expr {($die_height + $ports * $slot_height) / 2}]
  for {set port 0} {$port < $ports} {incr port} {
    set top [expr {$first_top - $port * $slot_height}]
    # north first: the row runs upwards, so reverse it
    place_row [lreverse [lindex $slots $port]] $layer [list x $x] [expr {$top - $slot_height}] $top
  }
}

set test_pins {}
foreach bus {tck tms tdi tdo trst_n test_mode scan_en scan_in scan_out} {
  lappend test_pins {*}[take $bus]
}
set centre [expr {$channel + $block_width + $channel / 2}]
set span [expr {0.48 * [llength $test_pins]}]
place_row $test_pins M5 [list y 0] [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]
place_row [concat [take clk] [take rst_n]] M5 [list y $die_height] [expr {$die_width / 2 - 0.5}] \
  [expr {$die_width / 2 + 0.5}]
if {[dict size $buses] > 0} {
  error "floorplan: ports without a place: [dict keys $buses]"
}

# power grid
# Rails and M5/M6 straps in the channels; M7 straps over everything, joined to the partitions' M6 supply
# pins; M8 and M9 carry the supply from the bumps. Straps of both nets alternate, so that every bump finds its
# net's M9 straps under it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps every 4.32 um: every 2.16 um they took a quarter of the channels' M5 tracks, and the router's
# violations gathered on M5 along the central channel (runs/r19)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.88 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 10.0 -offset 2.0
# M8 and M9 straps at the layers' widest (2 um), a third of each layer to each net: the block draws about
# 4.5 W/mm2 on the workload, and straps of 1.6 um every 10 um dropped 7.5% (VDD) and 11.3% (VSS).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells $::env(BLOCK) -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# over the ingress macros the partition's denser M5 grid, which took the partition's drop from 0.65% to 0.23%
define_pdn_grid -name ingress -macro -cells $::env(MACROS) -halo {0 0 0 0}
add_pdn_stripe -grid ingress -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid ingress -layers {M4 M5}
add_pdn_connect -grid ingress -layers {M5 M6}

# The channels' M6 straps would cross the partitions in their open bands, which are left for signals; an
# obstruction over each partition cuts them there while the grid is built.
set m6 [[ord::get_db_tech] findLayer M6]
set cuts {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend cuts [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach cut $cuts {
  odb::dbObstruction_destroy $cut
}

# supply check
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "floorplan: $unconnected supply pins of cells and blocks are on no net"
}

write_db $::env(OUT_DB)
