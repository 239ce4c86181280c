source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(IN_DB)

# netlist without the physical-only cells
set physical {}
foreach master [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# parasitics, one set of rules for every corner in this kit
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
