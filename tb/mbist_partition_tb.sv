`timescale 1ns/1ps

module mbist_partition_tb;

  localparam realtime PERIOD = 1.1198;
  localparam int READY_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 50000;

  logic clk = 0;
  logic rst_n = 0;
  logic mbist_start = 0;
  wire mbist_done;
  wire mbist_fail;
  wire busy;
  int cycle = 0;

  qgroup dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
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
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .busy(busy)
  );

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic stop(string message);
    $display("MBIST FAIL %s", message);
    $finish;
  endtask

  // the partition's own start, done and fail pins, which the top's controller register reads
  initial begin
    int first;

    // core reset, then the flow tables clear
    repeat (20) @(posedge clk);
    rst_n = 1;
    @(posedge clk);
    while (busy !== 1'b0 && cycle < READY_LIMIT)
      @(posedge clk);
    if (busy !== 1'b0)
      stop($sformatf("busy %b after %0d cycles of reset release", busy, cycle));
    $display("MBIST READY after %0d cycles", cycle);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      stop($sformatf("before the run: done %b fail %b", mbist_done, mbist_fail));

    @(negedge clk);
    mbist_start = 1;
    first = cycle;
    while (mbist_done !== 1'b1 && cycle - first < CYCLE_LIMIT)
      @(posedge clk);
    @(negedge clk);
    $display("MBIST cycles %0d polls 0 start %b done %b fail %b", cycle - first, mbist_start, mbist_done,
             mbist_fail);
    $finish;
  end

endmodule
