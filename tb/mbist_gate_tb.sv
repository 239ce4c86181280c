`timescale 1ns/1ps

module mbist_gate_tb;

  localparam realtime PERIOD = 1.1198;
  localparam int IR_BITS = 4;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam int DR_BITS = 15;
  localparam logic [4:0] ALL = 5'b11111;
  localparam int READY_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 50000;

  logic clk = 0;
  logic rst_n = 0;
  wire tck;
  wire tms;
  wire tdi;
  wire trst_n;
  wire tdo;
  wire [7:0] prod_ready;
  int cycle = 0;

  tap_driver tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  evsched dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .prod_valid('0),
    .prod_ready(prod_ready),
    .prod_event('0),
    .prod_room_new(),
    .prod_room_forward(),
    .prod_room_release(),
    .prod_room_config(),
    .cons_valid(),
    .cons_ready('1),
    .cons_event()
  );

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic stop(string message);
    $display("MBIST FAIL %s", message);
    $finish;
  endtask

  // the data register: [4:0] start, [9:5] done, [14:10] fail, bit 0 nearest tdo
  task automatic access(input logic [4:0] start, output logic [14:0] captured);
    logic [63:0] bits;
    tap.shift_dr(64'(start), DR_BITS, bits);
    captured = bits[DR_BITS-1:0];
  endtask

  initial begin
    logic [63:0] instruction;
    logic [14:0] captured;
    int first;
    int polls;

    // core reset, then the flow tables clear
    repeat (20) @(posedge clk);
    rst_n = 1;
    while (prod_ready !== 8'hFF && cycle < READY_LIMIT)
      @(posedge clk);
    if (prod_ready !== 8'hFF)
      stop($sformatf("prod_ready %b after %0d cycles of reset release", prod_ready, cycle));
    $display("MBIST READY after %0d cycles", cycle);

    tap.tms_reset();
    tap.shift_ir(64'(IR_MBIST), IR_BITS, instruction);
    if (instruction[IR_BITS-1:0] !== IR_CAPTURE)
      stop($sformatf("instruction capture %b, expected %b", instruction[IR_BITS-1:0], IR_CAPTURE));
    access(5'b0, captured);
    if ($isunknown(captured) || captured[14:5] !== 10'b0)
      stop($sformatf("MBIST register before the run: fail %b done %b start %b", captured[14:10], captured[9:5],
                     captured[4:0]));

    first = cycle;
    polls = 0;
    access(ALL, captured);
    do begin
      access(ALL, captured);
      polls++;
    end while (captured[9:5] !== ALL && cycle - first < CYCLE_LIMIT);
    $display("MBIST cycles %0d polls %0d start %b done %b fail %b", cycle - first, polls, captured[4:0],
             captured[9:5], captured[14:10]);
    $finish;
  end

endmodule
