`timescale 1ns/1ps

module reset_check_tb;

  localparam int PORTS = 8;
  localparam int CHAINS = 40;
  localparam int RESET_CYCLES = 6;
  localparam int WATCH_CYCLES = 400;
  localparam int CLEAR_CYCLES = 128;
  localparam logic [31:0] IDCODE = 32'h10E5_C001;

  // every input starts unknown, as at power-up
  logic clk = 1'bx;
  logic rst_n = 1'bx;
  logic tck = 1'bx;
  logic tms = 1'bx;
  logic tdi = 1'bx;
  logic trst_n = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  wire tdo;
  logic [PORTS-1:0] prod_valid = 'x;
  wire [PORTS-1:0] prod_ready;
  logic [64*PORTS-1:0] prod_event = 'x;
  wire [4*PORTS-1:0] prod_room_new;
  wire [4*PORTS-1:0] prod_room_forward;
  wire [PORTS-1:0] prod_room_release;
  wire prod_room_config;
  wire [PORTS-1:0] cons_valid;
  logic [PORTS-1:0] cons_ready = 'x;
  wire [64*PORTS-1:0] cons_event;

  real period_ns = 1.1198;
  int errors = 0;
  int cycle = 0;

  evsched dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .prod_valid(prod_valid),
    .prod_ready(prod_ready),
    .prod_event(prod_event),
    .prod_room_new(prod_room_new),
    .prod_room_forward(prod_room_forward),
    .prod_room_release(prod_room_release),
    .prod_room_config(prod_room_config),
    .cons_valid(cons_valid),
    .cons_ready(cons_ready),
    .cons_event(cons_event)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR reset check cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  // control outputs that must be known once reset has acted; tdo only after a TAP reset
  function automatic void check_known(string when, bit with_tdo);
    if ($isunknown(prod_ready))
      fail($sformatf("prod_ready %b %s", prod_ready, when));
    if ($isunknown(prod_room_new))
      fail($sformatf("prod_room_new %b %s", prod_room_new, when));
    if ($isunknown(prod_room_forward))
      fail($sformatf("prod_room_forward %b %s", prod_room_forward, when));
    if ($isunknown(prod_room_release))
      fail($sformatf("prod_room_release %b %s", prod_room_release, when));
    if ($isunknown(prod_room_config))
      fail($sformatf("prod_room_config %b %s", prod_room_config, when));
    if ($isunknown(cons_valid))
      fail($sformatf("cons_valid %b %s", cons_valid, when));
    if ($isunknown(scan_out))
      fail($sformatf("scan_out %b with scan_en low %s", scan_out, when));
    if (with_tdo && $isunknown(tdo))
      fail($sformatf("tdo %b %s", tdo, when));
  endfunction

  task automatic tck_cycle(bit mode, bit data, output logic seen);
    tms = mode;
    tdi = data;
    #10.0;
    tck = 1'b1;
    seen = tdo;
    #10.0;
    tck = 1'b0;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    logic seen;
    logic [31:0] captured;
    int rose;
    rose = -1;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1198;
    #(period_ns * 2.3);

    // the clock runs, the core is held in reset, tck stays stopped with trst_n high
    rst_n = 1'b0;
    trst_n = 1'b1;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    prod_valid = '0;
    cons_ready = '0;
    clk = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;

    // after release: known every cycle, prod_ready low while the flow tables clear
    for (int i = 0; i < WATCH_CYCLES; i++) begin
      @(negedge clk);
      check_known($sformatf("%0d cycles after reset with tck stopped", i), 0);
      if (prod_ready === '1 && rose < 0)
        rose = i;
      if (rose >= 0 && prod_ready !== '1)
        fail($sformatf("prod_ready %b fell again after reset", prod_ready));
    end
    if (rose < 0)
      fail($sformatf("prod_ready still low %0d cycles after reset", WATCH_CYCLES));
    else if (rose < CLEAR_CYCLES)
      fail($sformatf("prod_ready rose %0d cycles after reset, before the flow tables can be clear", rose));

    // start tck, pulse trst_n, then tdo must be known and IDCODE must shift out
    for (int i = 0; i < 3; i++)
      tck_cycle(1, 0, seen);
    #3.0;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    #3.0;
    for (int i = 0; i < 3; i++) begin
      tck_cycle(1, 0, seen);
      check_known($sformatf("%0d tck cycles after trst_n", i + 1), 1);
    end
    tck_cycle(0, 0, seen);
    tck_cycle(1, 0, seen);
    tck_cycle(0, 0, seen);
    tck_cycle(0, 0, seen);
    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, 0, seen);
      captured[i] = seen;
    end
    tck_cycle(1, 0, seen);
    tck_cycle(0, 0, seen);
    if (captured !== IDCODE)
      fail($sformatf("IDCODE %h after trst_n, expected %h", captured, IDCODE));
    repeat (20) begin
      @(negedge clk);
      check_known("at the end", 1);
    end

    if (errors == 0) begin
      $display("reset check: outputs known after reset, prod_ready rose %0d cycles after it", rose);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR reset check: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
