# every port in the scan modes, 2.5 ns outside, against the mean clock arrival
# The top's boundary registers run on the same scan clock tree, so the budget counts from the registers' mean
# arrival as in func. Counted from the pin, each input would need a whole tree's worth of hold padding.
set scan_inputs [get_ports {rst_n group_index test_mode scan_en enq_valid enq_event rel_valid rel_consumer rel_flow rel_atomic out_grant cfg_valid cfg_write cfg_addr cfg_wdata mbist_start flush scan_in}]
set scan_outputs [get_ports {enq_free_new enq_free_forward rel_credit credit_valid credit_producer out_count deq_valid deq_event cfg_rvalid cfg_rdata mbist_done mbist_fail busy scan_out}]
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2500 -add_delay $scan_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $scan_inputs
set_output_delay {*}$scan_outside -max 2500 -add_delay $scan_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $scan_outputs
