# scan and test pins in the functional modes
set_input_delay -clock core_clk -max 2500 [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk -min 0 [get_ports {test_mode scan_en}]
set_output_delay -clock core_clk -max 2500 [get_ports scan_out]
set_output_delay -clock core_clk -min 0 [get_ports scan_out]

# A chain that begins at a flop with an asynchronous reset (the TAP's registers, the synchronizers) takes its
# scan input through a mux of plain cells, which the case analysis on scan_en leaves timed. The specification's
# limits give scan ports no budget in func, so those inputs get no delay here; the others keep the 2.5 ns of
# the scan modes.
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
  set muxed_head 0
  set nets [get_nets [get_full_name $port]]
  for {set hop 0} {$hop < 64 && [llength $nets] > 0} {incr hop} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match *_scan_mux [get_full_name $cell]]} {
        set muxed_head 1
      }
      if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  if {!$muxed_head} {
    lappend core_scan_inputs $port
  }
}
set_input_delay -clock core_clk -max 2500 $core_scan_inputs
set_input_delay -clock core_clk -min 0 $core_scan_inputs

# With scan_en low every scan flop takes its functional input, so no register uses what scan_in carries here.
# The cell still times its scan input, against a budget longer than core_clk. The hold check stays.
set_false_path -setup -from $core_scan_inputs
# The tester reads scan_out only in the scan modes. The hold check stays.
set_false_path -setup -to [get_ports scan_out]
