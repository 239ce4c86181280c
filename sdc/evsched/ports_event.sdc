# producer and consumer ports, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set event_inputs [get_ports {prod_valid prod_event cons_ready}]
set event_outputs [get_ports {prod_ready prod_room_new prod_room_forward prod_room_release prod_room_config cons_valid cons_event}]
set_input_delay {*}$outside -max 500 $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs
set_output_delay {*}$outside -max 500 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs
