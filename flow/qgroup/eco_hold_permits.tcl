set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl

# the hold buffer's permits count the pick made in the same cycle
# The pick register's D net carries that pick, with the reset folded in as in the permits. With r1 to r3 the
# counts' next values on the count registers' D nets, the permits become
#   permit         = permit_before & ~(pick & (r3 | r2 & r1))
#   permit_pressed = permit_pressed_before & ~(pick & ~permit_before)
# the old compares one lower while a pick is made. The counts' next values come late, so each permit ends in
# one AOI gate fed from the inputs of the old permit's inverter and the old pressed permit's NOR, and those two
# cells go.
set block [ord::get_db_block]

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances named $name"
  }
  return [lindex $found 0]
}
proc d_net {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] has no D net"
  }
  return $net
}
# the single driver of a net that loads only the given register, if its cell matches the pattern
proc sole_driver {net register pattern} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm getInst] ne $register} {
      error "eco: [$net getName] also loads [[$iterm getInst] getName]"
    }
  }
  if {$driver eq "" || ![string match $pattern [[$driver getMaster] getName]]} {
    error "eco: [$net getName] is not driven by a cell $pattern"
  }
  return $driver
}

set permit_register [find_register {u_dispatch.permit$_SDFF_PP0_}]
set pressed_register [find_register {u_dispatch.permit_pressed$_SDFF_PP0_}]
set permit_before [d_net $permit_register]
set pressed_before [d_net $pressed_register]
set permit_inverter [sole_driver $permit_before $permit_register INVx*]
set pressed_nor [sole_driver $pressed_before $pressed_register NOR2x*]
set permit_low [[$permit_inverter findITerm A] getNet]
set pressed_a [[$pressed_nor findITerm A] getNet]
set pressed_b [[$pressed_nor findITerm B] getNet]
set pick [d_net [find_register {u_scheduler.pick_valid$_SDFF_PP0_}]]
foreach bit {1 2 3} {
  set count($bit) [d_net [find_register "u_dispatch.reserved\[$bit\]\$_SDFF_PP0_"]]
}

# new cells beside the permit registers
set box [$permit_register getBBox]
set x [$box xMin]
set y [$box yMin]
set ::added {}
proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}
proc hook {inst pin net} {
  [$inst findITerm $pin] connect $net
}

set full [add_net eco_hold_permits_full]
set permit_next [add_net eco_hold_permits_permit]
set pressed_next [add_net eco_hold_permits_pressed]

set cell [add_cell AO21x2_ASAP7_75t_L eco_hold_permits_full_gate $x $y]
hook $cell A1 $count(2)
hook $cell A2 $count(1)
hook $cell B $count(3)
hook $cell Y $full
set cell [add_cell AOI21x1_ASAP7_75t_L eco_hold_permits_permit_gate $x $y]
hook $cell A1 $pick
hook $cell A2 $full
hook $cell B $permit_low
hook $cell Y $permit_next
set cell [add_cell AOI211x1_ASAP7_75t_L eco_hold_permits_pressed_gate $x $y]
hook $cell A1 $pick
hook $cell A2 $permit_low
hook $cell B $pressed_a
hook $cell C $pressed_b
hook $cell Y $pressed_next

[$permit_register findITerm D] disconnect
[$permit_register findITerm D] connect $permit_next
[$pressed_register findITerm D] disconnect
[$pressed_register findITerm D] connect $pressed_next

# the old permits' last cells
set removed [list [$permit_inverter getName] [$pressed_nor getName]]
odb::dbInst_destroy $permit_inverter
odb::dbInst_destroy $pressed_nor
odb::dbNet_destroy $permit_before
odb::dbNet_destroy $pressed_before

# placement of the new cells alone
# Every other cell is locked while the new ones are legalized, and gets its own status back after.
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $::added $inst] < 0} {
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst kept} $status {
  $inst setPlacementStatus $kept
}
check_placement -verbose
set dbu [$block getDbUnitsPerMicron]
foreach inst $::added {
  set box [$inst getBBox]
  puts [format "eco: added %s %s at (%.3f, %.3f)" [[$inst getMaster] getName] [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts "eco: removed [join $removed {, }]"

# routes of the touched nets
set touched [list $permit_low $pressed_a $pressed_b $pick $count(1) $count(2) $count(3) $full $permit_next \
  $pressed_next]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ROUTE_TIME_LIMIT)
foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    error "eco: net [$net getName] has no wire after routing"
  }
}
puts "eco: [llength $::added] cells added, [llength $removed] removed, [llength $touched] nets routed again"

# fillers, supplies and the violations left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(OUT_DRC)

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set through [get_pins -of_objects [get_nets eco_hold_permits_*]]
report_checks -path_delay max -through $through -digits 1
report_checks -path_delay min -through $through -digits 1
write_db $::env(OUT_DB)
