set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl

# global route
# The M6 bands are routing obstructions of the floorplan, so the route leaves them to the parent. A route
# with overflow stops the flow here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
tee -file $::env(OUT_CONGESTION) {global_route -verbose}

# repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
tee -file $::env(OUT_CONGESTION) -append {global_route -end_incremental -verbose}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $::env(OUT_DB)
