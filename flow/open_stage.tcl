source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
}
read_sdc $::env(SDC)
