set sdc [file dirname [info script]]
source $sdc/clocks_scan.sdc

# scan shift holds test mode high
# scan_en stays free, so that its own paths are timed against its budget.
set_case_analysis 1 [get_ports test_mode]
# The tester holds trst_n high in the scan modes, so the TAP keeps its scan-loaded state. Timed, its release
# would reach the falling-edge tdo flop with no time left after the 2.5 ns budget.
set_case_analysis 1 [get_ports trst_n]

source $sdc/../common/environment.sdc
source $sdc/../common/drivers.sdc
source $sdc/ports_scan.sdc
