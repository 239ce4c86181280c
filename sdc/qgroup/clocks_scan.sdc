set_units -time ps -capacitance fF

# scan clock on the same port
create_clock -name scan_clk -period 5000 -add [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
