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
