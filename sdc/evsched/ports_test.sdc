# scan and test pins in the functional modes
set_input_delay -clock core_clk -max 2500 [get_ports {test_mode scan_en scan_in}]
set_input_delay -clock core_clk -min 0 [get_ports {test_mode scan_en scan_in}]
set_output_delay -clock core_clk -max 2500 [get_ports scan_out]
set_output_delay -clock core_clk -min 0 [get_ports scan_out]

# With scan_en low every scan flop takes its functional input, so no register uses what scan_in carries here.
# The cell still times its scan input, against a budget longer than core_clk. The hold check stays.
set_false_path -setup -from [get_ports scan_in]
# The tester reads scan_out only in the scan modes. The hold check stays.
set_false_path -setup -to [get_ports scan_out]
