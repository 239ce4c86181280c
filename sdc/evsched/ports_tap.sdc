# test access port, 40% of the tck period outside
set_input_delay -clock tck -max 8000 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 8000 [get_ports tdo]
set_output_delay -clock tck -min 0 [get_ports tdo]
