set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_stage.tcl
source $::env(PNR_HOOKS)

# ECO on the routed layout
# The estimates of global route miss the near misses of setup and hold that extraction finds. Each round
# repairs on extracted wires, routes the changed nets again and keeps the round only if it gains.
# ECO_TIMING_ONLY leaves out the rounds' repair of slew and load.
set route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
set timing_only [expr {[info exists ::env(ECO_TIMING_ONLY)] && $::env(ECO_TIMING_ONLY)}]
repair_on_routes $::env(SETUP_MARGIN) $::env(PLATFORM_DIR)/rcx_patterns.rules $route_args $timing_only

# antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing; it runs so that a kit with rules
# stops here.
set antennas [check_antennas]
if {$antennas > 0} {
  error "eco: $antennas nets break the antenna rules"
}

# fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# violations left
detailed_route -check_only -output_drc $::env(OUT_DRC)
write_db $::env(OUT_DB)
