set sdc [file dirname [info script]]
source $sdc/clocks_scan.sdc

# test mode selects the core reset pin
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free, so that its own paths are timed against its budget.

source $sdc/../common/environment.sdc
source $sdc/../common/drivers.sdc
source $sdc/ports_scan.sdc
