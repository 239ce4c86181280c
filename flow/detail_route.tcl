set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl

# detailed route
# A route that has not closed in ROUTE_TIME_LIMIT seconds ends with its violations, which the report counts.
set route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
detailed_route {*}$route_args -verbose 1

# repair on extracted wires
# The estimates of global route miss the near misses of setup and hold that extraction finds; each round
# repairs, routes the changes and keeps the round only if it gains.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin 0 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] -route_args $route_args

# antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing; it runs so that a kit with rules
# stops here.
set antennas [check_antennas]
if {$antennas > 0} {
  error "route: $antennas nets break the antenna rules"
}

# fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# violations left
detailed_route -check_only -output_drc $::env(OUT_DRC)
write_db $::env(OUT_DB)
