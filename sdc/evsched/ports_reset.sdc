# asynchronous resets
# A zero delay gives each reset a start point. The bounds below replace recovery and removal.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock tck 0 [get_ports trst_n]

# rst_n asserts and releases asynchronously to core_clk, and the reset synchronizer resolves the release.
# The bound keeps its assertion within one core_clk period of the synchronizer's flops. The pin's other path,
# into the test-mode select, carries nothing while test_mode is 0.
set_max_delay 1119.8 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_sync.*/RESETN]
# no removal check on an asynchronous release
set_false_path -hold -from [get_ports rst_n]
# trst_n resets the TAP asynchronously. The bound gives it the 60% of the tck period that tms and tdi get
# inside the block.
set_max_delay 12000 -ignore_clock_latency -from [get_ports trst_n]
# no removal check on an asynchronous release
set_false_path -hold -from [get_ports trst_n]
