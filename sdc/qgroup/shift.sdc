set sdc [file dirname [info script]]
source $sdc/clocks_scan.sdc

# scan shift holds test mode and scan enable high
set_case_analysis 1 [get_ports {test_mode scan_en}]

source $sdc/../common/environment.sdc
source $sdc/../common/drivers.sdc
source $sdc/ports_scan.sdc
