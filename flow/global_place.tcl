source $::env(FLOW_DIR)/open_stage.tcl

# regions of the top's ingress loops for this placement alone (port_regions.tcl)
if {[info exists ::env(PORT_REGION_REGISTERS)] && $::env(PORT_REGION_REGISTERS) ne ""} {
  source $::env(FLOW_DIR)/port_regions.tcl
}

# A first placement for the scan stitch: the chains are still open, so the data paths alone place the flops.
# PLACE_MAX_DENSITY caps the density that the placer allows where it swells cells for crowded routes
set ::place_cap [expr {[info exists ::env(PLACE_MAX_DENSITY)] ? \
  [list -routability_max_density $::env(PLACE_MAX_DENSITY)] : {}}]
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$::place_cap

write_db $::env(OUT_DB)
