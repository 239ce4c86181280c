set_units -time ps -capacitance fF

# The tester drives clk and tck with the same scan clock, in phase.
create_clock -name scan_clk -period 5000 -add [get_ports clk]
create_clock -name scan_tck -period 5000 -add [get_ports tck]
set_clock_uncertainty -setup 34 [get_clocks {scan_clk scan_tck}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_tck}]
