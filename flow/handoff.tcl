source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(IN_DB)

# netlist without the physical-only cells
set physical {}
foreach master [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_R] {
  lappend physical $master
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

# parasitics
# The kit has one set of extraction rules for every corner, so each corner's file holds the same values. A
# layout that still holds shorts or opens is extracted with them, since a hand-off without parasitics helps
# no one.
source $::env(PNR_HOOKS)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_layout $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach spef $::env(OUT_SPEFS) {
  write_spef $spef
}
