# partition boundary, against the mean clock arrival at the registers
# Both sides register the boundary signals at the pins, so inside the partition a boundary path is a wire and
# a buffer or two. The top, whose registers sit in the channel beside four partitions, gets 60% of the cycle
# outside. out_grant is the exception, since it selects the output queue heads in the cycle it arrives, and
# its short cone fits the 40% left.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary_inputs [get_ports {rst_n group_index enq_valid enq_event rel_valid rel_consumer rel_flow rel_atomic out_grant cfg_valid cfg_write cfg_addr cfg_wdata mbist_start flush scan_in}]
set boundary_outputs [get_ports {enq_free_new enq_free_forward rel_credit credit_valid credit_producer out_count deq_valid deq_event cfg_rvalid cfg_rdata mbist_done mbist_fail busy scan_out}]
set_input_delay {*}$outside -max 670 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max 670 $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs
