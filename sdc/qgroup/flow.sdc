# Layout closes func and the scan modes in one pass, so test_mode and scan_en stay free and both clocks are
# defined. The test pins carry only scan budgets here.
set sdc [file dirname [info script]]
source $sdc/clocks_func.sdc
source $sdc/clocks_scan.sdc

# The functional and scan clocks share the clk port and never run together.
set_clock_groups -physically_exclusive -group core_clk -group scan_clk

source $sdc/../common/environment.sdc
source $sdc/../common/drivers.sdc
source $sdc/ports_boundary.sdc
source $sdc/ports_scan.sdc
