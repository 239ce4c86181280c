# The flow's constraints without port drivers, for writing timing views. A view written with a driver counts
# it into every arc, and the level above adds its own.
set sdc [file dirname [info script]]
source $sdc/clocks_func.sdc
source $sdc/clocks_scan.sdc

# The functional and scan clocks share the clk port and never run together.
set_clock_groups -physically_exclusive -group core_clk -group scan_clk

source $sdc/../common/environment.sdc
source $sdc/ports_boundary.sdc
source $sdc/ports_scan.sdc
