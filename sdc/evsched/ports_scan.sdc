# every port in the scan modes, 2.5 ns outside
# The DPU fabric's registers behind the event ports run on the same balanced clock in the scan modes, so these
# ports count from the registers' mean arrival as in func. The other ports count from the pin.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set event_inputs [get_ports {prod_valid prod_event cons_ready}]
set event_outputs [get_ports {prod_ready prod_room_new prod_room_forward prod_room_release prod_room_config cons_valid cons_event}]
set_input_delay {*}$scan_outside -max 2500 -add_delay $event_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $event_inputs
set_output_delay {*}$scan_outside -max 2500 -add_delay $event_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $event_outputs

set core_inputs [get_ports {rst_n test_mode scan_en scan_in}]
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay -clock scan_clk -max 2500 -add_delay $core_inputs
set_input_delay -clock scan_clk -min 0 -add_delay $core_inputs
set_input_delay -clock scan_tck -max 2500 -add_delay $tap_inputs
set_input_delay -clock scan_tck -min 0 -add_delay $tap_inputs
set_output_delay -clock scan_clk -max 2500 -add_delay [get_ports scan_out]
set_output_delay -clock scan_clk -min 0 -add_delay [get_ports scan_out]

# The tester changes scan_en only in a scan cycle without a clock pulse, before and after each capture pulse.
# The falling-edge tdo flop samples halfway through a cycle, at the end of the 2.5 ns budget, so it takes
# the new value at the next pulse's falling edge. Its previous falling edge came a whole cycle earlier.
set_multicycle_path -setup 2 -from [get_ports scan_en] -fall_to [get_clocks scan_tck]
set_multicycle_path -hold 1 -from [get_ports scan_en] -fall_to [get_clocks scan_tck]

# tdo leaves on the falling edge of tck. In the scan modes the tester strobes it on the next falling edge,
# because a rising-edge strobe would leave no time after the 2.5 ns budget.
set_output_delay -clock scan_tck -clock_fall -max 2500 -add_delay [get_ports tdo]
set_output_delay -clock scan_tck -clock_fall -min 0 -add_delay [get_ports tdo]
