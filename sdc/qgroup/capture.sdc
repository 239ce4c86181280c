set sdc [file dirname [info script]]
source $sdc/clocks_scan.sdc

# test mode selects the core reset pin
set_case_analysis 1 [get_ports test_mode]
# capture through the functional inputs
set_case_analysis 0 [get_ports scan_en]

source $sdc/../common/environment.sdc
source $sdc/../common/drivers.sdc
source $sdc/ports_scan.sdc
