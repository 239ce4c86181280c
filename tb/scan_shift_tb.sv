`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam realtime PERIOD = 5.0;

  logic clk = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];

`ifdef SCAN_TOP
  // scan_tck runs in phase with scan_clk
  evsched dut (
    .clk(clk),
    .rst_n(1'b1),
    .tck(clk),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .trst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .prod_valid('0),
    .prod_ready(),
    .prod_event('0),
    .prod_room_new(),
    .prod_room_forward(),
    .prod_room_release(),
    .prod_room_config(),
    .cons_valid(),
    .cons_ready('0),
    .cons_event()
  );
`else
  qgroup dut (
    .clk(clk),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .flush(1'b0),
    .enq_valid('0),
    .enq_event('0),
    .enq_free_new(),
    .enq_free_forward(),
    .rel_valid(1'b0),
    .rel_consumer('0),
    .rel_flow('0),
    .rel_atomic(1'b0),
    .rel_credit(),
    .credit_valid(),
    .credit_producer(),
    .out_count(),
    .out_grant('0),
    .deq_valid(),
    .deq_event(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_rvalid(),
    .cfg_rdata(),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .busy()
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // one pattern line in and one trace line out per cycle
  // Both happen in the low phase of the clock, after the falling edge, so that a falling-edge flop at a chain's
  // head still takes a whole cycle.
  initial begin
    string pattern_file;
    string trace_file;
    int cycles;
    int trace;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: needs +pattern=FILE +trace=FILE +cycles=N (at most %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN ERROR: can't write %s", trace_file);
      $finish;
    end
    #(PERIOD * 0.25);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #(PERIOD);
    end
    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
