source $::env(FLOW_DIR)/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area, with the growth of every flop to its scan twin
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isSequential] && [string match DFF* [$master getName]]} {
    set cell_area [expr {$cell_area + max($area, $scan_area)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# core at the target utilization, taller than wide
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# The clock tree, hold and port buffers add about a tenth to the cell area after the floorplan; the core
# allows for them, so that the routed block lands at the target utilization.
set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_width [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# fixed core
# The top's floorplan and routing rest on the partition's outline and pin places, so a core size given in the
# settings holds them while the partition's logic changes, as long as the cells stay within the target
# utilization there.
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  set fixed_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {$fixed_utilization > $::env(CORE_UTILIZATION)} {
    error [format "floorplan: %.1f%% utilization in the fixed core %.3f x %.3f um, above the target %.1f%%" \
      [expr {100 * $fixed_utilization}] $core_width $core_height [expr {100 * $::env(CORE_UTILIZATION)}]]
  }
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# macros
# Columns start at the west edge, away from the pins, with every macro mirrored so that its pins face east
# towards the logic. The rings fill the columns from the outer one; the flow table comes last, in the inner
# column next to the dispatch logic that reads it. The channel between the columns holds the outer column's
# wrapper registers and hold buffers.
set rings {}
set tables {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {[string match -nocase *flow* [$inst getName]]} {
    lappend tables $inst
  } else {
    lappend rings $inst
  }
}
set macros [concat $rings $tables]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set per_column [expr {int($core_height / $macro_height)}]
if {$per_column < 1} {
  error "floorplan: a [$master getName] does not fit the core height of $core_height um"
}
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set pin_strips {}
# A register file's pins are 24 nm squares on its pin edge. Each column stands so that this edge lies on an
# M5 track: the router then drops its vias onto the pins from the channel side, clear of the register file's
# own M4 supply rails, which end 24 nm short of the pins.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [lmap track [$m5_grid getGridX] {expr {double($track) / $dbu}}]
for {set first 0; set column 0} {$first < [llength $macros]} {incr first $per_column; incr column} {
  set members [lrange $macros $first [expr {$first + $per_column - 1}]]
  set count [llength $members]
  set edge [expr {$core_left + $column * ($macro_width + $channel) + $macro_width}]
  foreach track $m5_tracks {
    if {$track >= $edge - 1e-6} {
      set edge $track
      break
    }
  }
  set x [expr {$edge - $macro_width}]
  for {set index 0} {$index < $count} {incr index} {
    # a full column stands flush with the core's ends, others sit in the middle of equal slots
    if {$count == $per_column && $count > 1} {
      set step [expr {($core_height - $macro_height) / ($count - 1)}]
      set y [expr {$core_bottom + $index * $step}]
    } else {
      set slot [expr {$core_height / $count}]
      set y [expr {$core_bottom + ($index + 0.5) * $slot - $macro_height / 2}]
    }
    set inst [lindex $members $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    set box [$inst getBBox]
    lappend pin_strips [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box yMax]) / $dbu}]]
    puts [format "floorplan: %s at %.3f %.3f MY" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

# tap cells
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# keep-outs
# A strip in front of each macro's pins stays at low density, so that the hold buffers on the macro inputs find
# room there after the clock tree. It begins behind the rows' end caps, which stand on the site grid.
set endcap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set start [expr {$halo + 2.0 * [$endcap getWidth] / $dbu + $site_width}]
foreach strip $pin_strips {
  lassign $strip x bottom top
  create_blockage -region [list [expr {$x + $start}] $bottom [expr {$x + $start + 3.0}] $top] -max_density 30
}

# M6 bands for the top
# Each band is a routing blockage on M6 across the whole block, so that the top's wires between the
# channels cross the partition there. The bands take a third of the height, spread evenly.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [expr {double([$m6 getPitchY]) / $dbu}]
set bands $::env(M6_BANDS)
set band_height [expr {round($::env(M6_BAND_SHARE) * $die_height / $bands / $m6_pitch) * $m6_pitch}]
set m6_bands {}
for {set band 0} {$band < $bands} {incr band} {
  set centre [expr {($band + 0.5) * $die_height / $bands}]
  set bottom [expr {round(($centre - $band_height / 2) / $m6_pitch) * $m6_pitch}]
  set top [expr {$bottom + $band_height}]
  odb::dbObstruction_create $block $m6 0 [expr {round($bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($top * $dbu)}]
  lappend m6_bands [list $bottom $top]
  puts [format "floorplan: M6 band %.3f to %.3f um" $bottom $top]
}

# pins
# All ports sit on the east edge, which faces the central channel of the top. Interfaces run from north to
# south as the top's logic lies along that channel: control and configuration, the port buses and their slot
# frees, clock and reset, credits and releases, egress, then the test ports towards the TAP.
set pin_groups {
  {mbist_start flush mbist_done mbist_fail busy}
  {cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata}
  {enq_valid enq_event}
  {enq_free_new enq_free_forward}
  {clk rst_n}
  {credit_valid credit_producer rel_valid rel_consumer rel_flow rel_atomic rel_credit}
  {out_count out_grant}
  {deq_valid deq_event}
  {test_mode scan_en scan_in scan_out}
}
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit
  dict lappend ports $bus [list [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ordered {}
foreach group $pin_groups {
  set names {}
  foreach bus $group {
    if {![dict exists $ports $bus]} {
      error "floorplan: the netlist has no port $bus"
    }
    foreach bit [lsort -integer -index 0 -decreasing [dict get $ports $bus]] {
      lappend names [lindex $bit 1]
    }
    dict unset ports $bus
  }
  lappend ordered $names
}
# group_index, which the top ties, sits in the gap below the first group, so that it moves no other pin
set gap_names {}
foreach bit [lsort -integer -index 0 -decreasing [dict get $ports group_index]] {
  lappend gap_names [lindex $bit 1]
}
dict unset ports group_index
if {[dict size $ports] > 0} {
  error "floorplan: ports without a place in the pin order: [dict keys $ports]"
}

set pin_count [llength [join $ordered]]
set group_gap 4
set slots [expr {$pin_count + $group_gap * ([llength $ordered] - 1)}]
set pin_pitch [expr {($core_height - 2.0) / $slots}]
set y [expr {$core_top - 1.0}]
foreach names $ordered {
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $pin_pitch}]
  }
  set gap_y [expr {$y - $pin_pitch}]
  foreach name $gap_names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $die_width $gap_y] -force_to_die_boundary
    set gap_y [expr {$gap_y - $pin_pitch}]
  }
  set gap_names {}
  set y [expr {$y - $group_gap * $pin_pitch}]
}
puts [format "floorplan: %d pins on the east edge, %.3f um apart" $pin_count $pin_pitch]

# power grid
# M1 and M2 rails, M5 straps over the whole core, the macros included, and M6 straps between the bands.
# The M6 straps are the block's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
set strap_pitch 2.88
set previous 0.0
foreach band [concat $m6_bands [list [list $die_height $die_height]]] {
  lassign $band bottom top
  set room [expr {$bottom - $previous - 1.0}]
  if {$room >= $strap_pitch} {
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
      -offset [expr {$previous + 1.0 - $core_bottom}] -number_of_straps [expr {int($room / $strap_pitch)}]
  }
  set previous $top
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macro grid has no halo, so that the core's M5 straps reach the rails in the rows next to a macro.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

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
  error "floorplan: $unconnected supply pins of cells are on no net"
}

write_db $::env(OUT_DB)
