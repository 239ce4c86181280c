# procs that the layout scripts call where the router's commands go beyond OpenROAD's

# extraction of a routed layout
# The router's extraction refuses a layout that holds shorts or opens (RCX-0577). A hand-off still needs
# its parasitics, so the extraction is repeated with the faults kept, and the log says so.
proc extract_layout {rules} {
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    if {![string match *RCX-0577* $message]} {
      error $message
    }
    puts "extract_layout: $message; extracted again with the faults kept"
    extract_parasitics -ext_model_file $rules -allow_connection_faults
  }
}

# repair of setup and hold on the routed layout
# Each round repairs on extracted wires, routes the changed nets again and keeps the round only if it gains.
# With timing_only, no round repairs slew and load.
proc repair_on_routes {setup_margin rules route_args {timing_only 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin 0 \
    -extract_args [list -ext_model_file $rules] -route_args $route_args {*}[expr {$timing_only ? "-skip_design" : ""}]
}

# GDS of the routed layout, the cells' layouts merged from the kit's files; the cells named by the pattern
# have none and stay empty
proc write_layout_gds {tech cells empty out} {
  write_gds -tech $tech -cells $cells -allow_empty $empty $out
}
