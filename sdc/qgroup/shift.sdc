set sdc [file dirname [info script]]
source $sdc/clocks_scan.sdc

# scan shift holds test mode high
# scan_en stays free, so that its own paths are timed against its budget.
set_case_analysis 1 [get_ports test_mode]

source $sdc/../common/environment.sdc
source $sdc/../common/drivers.sdc
source $sdc/ports_scan.sdc
