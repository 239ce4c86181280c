source $::env(FLOW_DIR)/open_stage.tcl

# The ingress loops' regions (port_regions.tcl) go first: the incremental placement takes no region, and
# repair and legalisation place their buffers and cells freely from where the first placement left them.
set regions [[ord::get_db_block] getRegions]
foreach region $regions {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
if {[llength $regions] > 0} {
  puts "place: [llength $regions] placement regions removed"
}

# placement with the chains
# The stitch left the flops where the first placement put them and added lockup latches and the scan_en
# tree; the placer goes on from there.
# PLACE_MAX_DENSITY caps the density that the placer allows where it swells cells for crowded routes
set ::place_cap [expr {[info exists ::env(PLACE_MAX_DENSITY)] ? \
  [list -routability_max_density $::env(PLACE_MAX_DENSITY)] : {}}]
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) {*}$::place_cap

# The channels' partial blockages at the top have spread the cells; repair finds no buffer it may place under
# them, so they go before it. The top has no other partial blockage.
if {[info exists ::env(CHANNEL_DENSITY)]} {
  set removed 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  puts "place: $removed channel blockages removed before repair"
}

# port buffers
# Every port that switches meets one buffer of its own, of a named cell, since the smallest buffer that
# buffer_ports would pick is a hold cell where those are allowed. buffer_ports leaves out the inputs that case
# analysis holds and those already on a buffer tree, so each port still without one gets it here. Unread
# inputs stay bare.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set added {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -buffer_name port_buffer
  lappend added [$bterm getName]
}
puts "place: port buffers by hand on [llength $added] ports: $added"

# electrical repair
estimate_parasitics -placement
repair_design

# setup repair
# Hold waits for the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
write_db $::env(OUT_DB)
