# Layout closes func and the scan modes in one pass, so test_mode and scan_en stay free and both pairs of
# clocks are defined.
set sdc [file dirname [info script]]
source $sdc/clocks_func.sdc
source $sdc/clocks_scan.sdc

# The functional and scan clocks share the clk and tck ports, and never run together.
set_clock_groups -physically_exclusive -group {core_clk tck} -group {scan_clk scan_tck}

# trst_n stays high in the scan modes and has 12 ns in func, so its paths are left out. It is not held by
# case analysis, which would hide its net from the repair of slew (0.72 ns at the TAP's flops in R11).
set_false_path -from [get_ports trst_n]

source $sdc/../common/environment.sdc
source $sdc/../common/drivers.sdc
source $sdc/ports_event.sdc
source $sdc/ports_tap.sdc
source $sdc/ports_scan.sdc

# Every sign-off mode holds test_mode by case analysis, so its own paths are never timed there. Here it stays
# free for the shift paths' sake, and its paths are left out: timed from the pin, they would fail hold by a
# tree's latency and let hold repair spend the setup slack of other paths.
set_false_path -from [get_ports test_mode]

