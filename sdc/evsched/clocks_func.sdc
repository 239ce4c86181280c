set_units -time ps -capacitance fF

# core and test access clocks
create_clock -name core_clk -period 1119.8 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 34 [get_clocks {core_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk tck}]

# tck <-> core_clk crossings
# The MBIST start bits enter core_clk through two-flop synchronizers. The bound holds the path to one core_clk
# period, so the first stage settles within a cycle of its own clock.
set_max_delay 1119.8 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# The MBIST done and fail bits enter tck through two-flop synchronizers. The same bound keeps them within one
# core_clk period of each other, so fail, which is final before done rises, is never seen after done.
set_max_delay 1119.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# tck runs asynchronously to core_clk, so the crossings have no hold relation. The synchronizers resolve them.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# the same for the other direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
