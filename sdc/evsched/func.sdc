set sdc [file dirname [info script]]
source $sdc/clocks_func.sdc

# functional mode holds test and scan controls low
set_case_analysis 0 [get_ports {test_mode scan_en}]

source $sdc/../common/environment.sdc
source $sdc/../common/drivers.sdc
source $sdc/ports_event.sdc
source $sdc/ports_tap.sdc
source $sdc/ports_reset.sdc
source $sdc/ports_test.sdc
