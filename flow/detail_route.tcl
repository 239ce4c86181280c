set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl

# detailed route
# A route that has not closed in ROUTE_TIME_LIMIT seconds ends with its violations, which the eco stage
# counts after its repair.
set route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
detailed_route {*}$route_args -verbose 1
write_db $::env(OUT_DB)
