`timescale 1ns/1ps

module tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input logic tdo
);

  realtime half = 10.0;
  realtime slip = 0.0;
  bit running = 1;

  // the pins change only in the processes below; the tasks leave requests for them
  bit tms_next = 1;
  bit tdi_next = 0;
  bit reset_request = 0;

  // free-running tck, offset from clk so the two stay unrelated
  initial begin
    realtime wait_time;
    tck = 0;
    #3.7;
    forever begin
      wait_time = half + slip;
      slip = 0.0;
      #(wait_time);
      tck = running ? ~tck : 1'b0;
    end
  end

  initial begin
    tms = 1;
    tdi = 0;
    forever begin
      @(negedge tck);
      tms = tms_next;
      tdi = tdi_next;
    end
  end

  // trst_n low from time zero, then on request between tck edges
  initial begin
    trst_n = 0;
    #53.7;
    trst_n = 1;
    forever begin
      @(negedge tck);
      if (reset_request) begin
        #2.3;
        trst_n = 0;
        #47.0;
        trst_n = 1;
        reset_request = 0;
      end
    end
  end

  // From the next falling edge on, tck runs at the new half period, and its rising edges come offset after the
  // edges of a clock of the given period that has an edge at reference. The falling edge keeps its time because
  // its delay is already under way.
  task automatic retime(input realtime new_half, input realtime reference, input realtime period,
                        input realtime offset);
    realtime earliest;
    realtime rise;
    @(posedge tck);
    earliest = $realtime + half + new_half;
    #(half / 2.0);
    rise = reference + offset;
    while (rise < earliest - 0.0005)
      rise += period;
    half = new_half;
    slip = rise > earliest ? rise - earliest : 0.0;
  endtask

  task automatic step(input bit mode, input bit data, output bit seen);
    tms_next = mode;
    tdi_next = data;
    @(negedge tck);
    @(posedge tck);
    seen = tdo;
  endtask

  task automatic idle(input int count);
    bit seen;
    for (int i = 0; i < count; i++)
      step(0, 0, seen);
  endtask

  task automatic async_reset();
    tms_next = 1;
    reset_request = 1;
    while (reset_request)
      @(posedge tck);
    idle(1);
  endtask

  task automatic tms_reset();
    bit seen;
    for (int i = 0; i < 5; i++)
      step(1, 0, seen);
    step(0, 0, seen);
  endtask

  // from run-test/idle back to run-test/idle
  task automatic shift_ir(input logic [63:0] code, input int bits, output logic [63:0] captured);
    bit seen;
    captured = '0;
    step(1, 0, seen);
    step(1, 0, seen);
    step(0, 0, seen);
    step(0, 0, seen);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, code[i], seen);
      captured[i] = seen;
    end
    step(1, 0, seen);
    step(0, 0, seen);
  endtask

  // Pause-DR after the first bits, then on through Exit2-DR
  task automatic shift_dr_paused(input logic [63:0] data, input int bits, input int first,
                                 output logic [63:0] captured);
    bit seen;
    captured = '0;
    step(1, 0, seen);
    step(0, 0, seen);
    step(0, 0, seen);
    for (int i = 0; i < bits; i++) begin
      step(i == first - 1 || i == bits - 1, data[i], seen);
      captured[i] = seen;
      if (i == first - 1) begin
        step(0, 0, seen);
        step(0, 0, seen);
        step(1, 0, seen);
        step(0, 0, seen);
      end
    end
    step(1, 0, seen);
    step(0, 0, seen);
  endtask

  task automatic shift_ir_paused(input logic [63:0] code, input int bits, input int first,
                                 output logic [63:0] captured);
    bit seen;
    captured = '0;
    step(1, 0, seen);
    step(1, 0, seen);
    step(0, 0, seen);
    step(0, 0, seen);
    for (int i = 0; i < bits; i++) begin
      step(i == first - 1 || i == bits - 1, code[i], seen);
      captured[i] = seen;
      if (i == first - 1) begin
        step(0, 0, seen);
        step(1, 0, seen);
        step(0, 0, seen);
      end
    end
    step(1, 0, seen);
    step(0, 0, seen);
  endtask

  // five ones from the middle of a data shift reach test-logic-reset
  task automatic tms_reset_in_shift();
    bit seen;
    step(1, 0, seen);
    step(0, 0, seen);
    step(0, 0, seen);
    step(0, 1, seen);
    step(0, 0, seen);
    for (int i = 0; i < 5; i++)
      step(1, 0, seen);
    step(0, 0, seen);
  endtask

  // a data scan that stops in Pause-DR
  task automatic shift_dr_to_pause(input logic [63:0] data, input int bits, output logic [63:0] captured);
    bit seen;
    captured = '0;
    step(1, 0, seen);
    step(0, 0, seen);
    step(0, 0, seen);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, data[i], seen);
      captured[i] = seen;
    end
    step(0, 0, seen);
  endtask

  // Pause-DR through Exit2-DR and Update-DR; returns at the rising edge that leaves Update-DR
  task automatic update_from_pause();
    bit seen;
    step(1, 0, seen);
    step(1, 0, seen);
    step(0, 0, seen);
  endtask

  // capture, then exit and update with no shift
  task automatic capture_dr_update();
    bit seen;
    step(1, 0, seen);
    step(0, 0, seen);
    step(1, 0, seen);
    step(1, 0, seen);
    step(0, 0, seen);
  endtask

  task automatic capture_ir_update();
    bit seen;
    step(1, 0, seen);
    step(1, 0, seen);
    step(0, 0, seen);
    step(1, 0, seen);
    step(1, 0, seen);
    step(0, 0, seen);
  endtask

  task automatic shift_dr(input logic [63:0] data, input int bits, output logic [63:0] captured);
    bit seen;
    captured = '0;
    step(1, 0, seen);
    step(0, 0, seen);
    step(0, 0, seen);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, data[i], seen);
      captured[i] = seen;
    end
    step(1, 0, seen);
    step(0, 0, seen);
  endtask

endmodule
