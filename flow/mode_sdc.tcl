source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(IN_DB)

# The port budgets of a mode take the mean clock arrival at the registers, so the constraints are read on
# the extracted layout with the clock tree propagated, and written with that arrival resolved.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUT_SDC)
