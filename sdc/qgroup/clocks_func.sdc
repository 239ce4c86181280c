set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 1119.8 [get_ports clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
