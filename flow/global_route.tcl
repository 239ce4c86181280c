set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl

# global route
# The M6 bands are routing obstructions of the floorplan, so the route leaves them to the parent. A route
# with overflow stops the flow here, unless ROUTE_ALLOW_CONGESTION lets a trial go on to the detailed router.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_ADJUSTMENT)
set congestion [expr {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
tee -file $::env(OUT_CONGESTION) \
  "global_route -verbose $congestion -congestion_report_file [file rootname $::env(OUT_CONGESTION)]_cells.rpt"

# repair on the routes
# A route that goes on with congestion gets hold repair alone. Its detours would have the repair of slew
# and setup chase delays that a routable layout does not have (repair_design buffered 59,000 nets on the
# top), but its clock wires are as they will be built, and they put the gated bus rows' clock up to 185 ps
# later than placement parasitics had it (runs/r21).
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
if {$congestion eq ""} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
tee -file $::env(OUT_CONGESTION) -append "global_route -end_incremental -verbose $congestion"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $::env(OUT_DB)
