module qgroup
  import evsched_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    group_index,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_QGROUP-1:0] scan_in,
  output logic [SCAN_CHAINS_QGROUP-1:0] scan_out,
  input  logic [PRODUCERS-1:0]          enq_valid,
  input  logic [64*PRODUCERS-1:0]       enq_event,
  output logic [PRODUCERS-1:0]          enq_free_new,
  output logic [PRODUCERS-1:0]          enq_free_forward,
  input  logic                          rel_valid,
  input  logic [2:0]                    rel_consumer,
  input  logic [9:0]                    rel_flow,
  input  logic                          rel_atomic,
  output logic                          rel_credit,
  output logic                          credit_valid,
  output logic [2:0]                    credit_producer,
  output logic [15:0]                   out_count,
  input  logic [7:0]                    out_grant,
  output logic                          deq_valid,
  output logic [63:0]                   deq_event,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [9:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,
  input  logic                          mbist_start,
  output logic                          mbist_done,
  output logic                          mbist_fail,
  output logic                          busy,
  input  logic                          flush
);

  localparam int MEMORIES = 5;

  logic                                  core_rst_n;
  logic                                  state_rst_n;
  logic                                  enqueue_valid;
  logic [63:0]                           enqueue_event;
  logic [PRODUCER_BITS-1:0]              enqueue_producer;
  logic [QUEUES-1:0]                     new_room_next;
  logic [QUEUES-1:0]                     new_room_two_next;
  logic [QUEUES-1:0]                     forward_room_next;
  logic [QUEUES-1:0]                     forward_room_two_next;
  logic                                  decrement_room_next;
  logic                                  decrement_room_two_next;
  logic                                  rel_valid_q;
  logic [2:0]                            rel_consumer_q;
  logic [9:0]                            rel_flow_q;
  logic                                  rel_atomic_q;
  logic                                  cfg_valid_q;
  logic                                  cfg_write_q;
  logic [9:0]                            cfg_addr_q;
  logic [31:0]                           cfg_wdata_q;
  logic                                  mbist_start_q;
  logic                                  flush_q;
  logic [1:0]                            group_index_q;
  logic                                  clear;
  logic                                  test_running;
  logic                                  test_done;
  logic                                  test_fail;
  logic                                  test_wen;
  logic [6:0]                            test_waddr;
  logic [63:0]                           test_wdata;
  logic                                  test_ren;
  logic [6:0]                            test_raddr;
  logic [3:0][63:0]                      ring_rdata;
  logic [63:0]                           table_rdata;
  logic [QUEUES-1:0]                     enqueue_hit;
  logic [QUEUES-1:0]                     blocked;
  logic [QUEUES-1:0]                     forward_waiting;
  logic [QUEUES-1:0]                     pressed;
  logic                                  permit;
  logic                                  permit_pressed;
  logic                                  pick_next;
  logic                                  pick_valid;
  logic [QUEUES-1:0]                     pick;
  logic [QUEUES-1:0][COUNT_BITS-1:0]     limit;
  logic [QUEUES-1:0][7:0]                level;
  logic [QUEUES-1:0][2:0]                level_code;
  logic [QUEUES-1:0][7:0]                weight;
  logic [QUEUES-1:0]                     atomic;
  logic [CONSUMERS-1:0][COUNT_BITS-1:0]  window;
  logic [QUEUES-1:0][COUNT_BITS-1:0]     count;
  logic [CONSUMERS-1:0][COUNT_BITS-1:0]  window_count;
  logic [CONSUMERS-1:0][1:0]             out_count_array;
  logic                                  speculate_request;
  logic [FLOW_BITS-1:0]                  speculate_flow;
  logic                                  speculate_grant;
  logic                                  speculate_claim;
  logic                                  read_valid;
  logic                                  read_long;
  logic                                  read_atomic;
  logic [63:0]                           read_event;
  logic                                  forward_atomic;
  logic                                  retry_request;
  logic [FLOW_BITS-1:0]                  retry_flow;
  logic [2:0]                            retry_entry;
  logic                                  retry_grant;
  logic [CONSUMERS-1:0]                  room_choice;
  logic                                  room_any;
  logic                                  result_bind;
  logic                                  result_retry;
  logic [2:0]                            result_entry;
  logic                                  result_bound;
  logic [CONSUMER_BITS-1:0]              result_consumer;
  logic                                  clearing;

  // input registers at the pins; the reset copy drives the local reset tree
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // queue state is also held in reset while the memory test runs or the top flushes the partition
  always_ff @(posedge clk) begin
    state_rst_n <= rst_n & ~test_running & ~flush_q;
  end

  assign clear = test_running | flush_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rel_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      rel_valid_q <= rel_valid;
      cfg_valid_q <= cfg_valid;
      flush_q <= flush;
    end
  end

  // The start bit is captured without reset, so a bit left set gives no rising edge after a core reset.
  always_ff @(posedge clk) begin
    mbist_start_q <= mbist_start;
  end

  always_ff @(posedge clk) begin
    group_index_q <= group_index;
    rel_consumer_q <= rel_consumer;
    rel_flow_q <= rel_flow;
    rel_atomic_q <= rel_atomic;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // memory test
  mbist_ctrl #(
    .MEMORIES     (MEMORIES),
    .ADDRESS_BITS (7),
    .DATA_BITS    (64)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (mbist_start_q),
    .running    (test_running),
    .done       (test_done),
    .fail       (test_fail),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .rdata      ({table_rdata, ring_rdata})
  );

  // enqueue slots and selection
  qgroup_enqueue u_enqueue (
    .clk                   (clk),
    .rst_n                 (state_rst_n),
    .scan_en               (scan_en),
    .enq_valid             (enq_valid),
    .enq_event             (enq_event),
    .new_room_next         (new_room_next),
    .new_room_two_next     (new_room_two_next),
    .forward_room_next     (forward_room_next),
    .forward_room_two_next (forward_room_two_next),
    .decrement_room_next   (decrement_room_next),
    .decrement_room_two_next (decrement_room_two_next),
    .enqueue_valid         (enqueue_valid),
    .enqueue_event         (enqueue_event),
    .enqueue_producer      (enqueue_producer),
    .enq_free_new          (enq_free_new),
    .enq_free_forward      (enq_free_forward),
    .forward_waiting       (forward_waiting)
  );

  // queue state, rings and ring read
  qgroup_queues u_queues (
    .clk              (clk),
    .rst_n            (state_rst_n),
    .scan_en          (scan_en),
    .test_active      (test_running),
    .test_wen         (test_wen),
    .test_waddr       (test_waddr),
    .test_wdata       (test_wdata),
    .test_ren         (test_ren),
    .test_raddr       (test_raddr),
    .ring_rdata       (ring_rdata),
    .enq_valid        (enqueue_valid),
    .enq_event        (enqueue_event),
    .enq_producer     (enqueue_producer),
    .pick_valid       (pick_valid),
    .pick             (pick),
    .limit            (limit),
    .atomic           (atomic),
    .enqueue_hit      (enqueue_hit),
    .count            (count),
    .new_room_next    (new_room_next),
    .new_room_two_next (new_room_two_next),
    .forward_room_next (forward_room_next),
    .forward_room_two_next (forward_room_two_next),
    .speculate_request (speculate_request),
    .speculate_flow   (speculate_flow),
    .speculate_grant  (speculate_grant),
    .speculate_claim  (speculate_claim),
    .read_valid       (read_valid),
    .read_long        (read_long),
    .read_atomic      (read_atomic),
    .read_event       (read_event),
    .credit_valid     (credit_valid),
    .credit_producer  (credit_producer)
  );

  // scheduler
  qgroup_scheduler u_scheduler (
    .clk         (clk),
    .rst_n       (state_rst_n),
    .enqueue_hit (enqueue_hit),
    .blocked     (blocked),
    .forward_waiting (forward_waiting),
    .permit      (permit),
    .permit_pressed (permit_pressed),
    .level       (level),
    .weight      (weight),
    .pick_next   (pick_next),
    .pick_valid  (pick_valid),
    .pick        (pick),
    .pressed     (pressed)
  );

  // flow table
  assign forward_atomic = enqueue_valid & (enqueue_event[OP_MSB:OP_LSB] == OP_FORWARD) & enqueue_event[ATOMIC_BIT];

  qgroup_flow_table u_flow_table (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (clear),
    .scan_en         (scan_en),
    .test_active     (test_running),
    .test_wen        (test_wen),
    .test_waddr      (test_waddr),
    .test_wdata      (test_wdata),
    .test_ren        (test_ren),
    .test_raddr      (test_raddr),
    .table_rdata     (table_rdata),
    .release_valid   (rel_valid_q & rel_atomic_q),
    .release_flow    (rel_flow_q),
    .forward_valid   (forward_atomic),
    .forward_flow    (enqueue_event[FLOW_MSB:FLOW_LSB]),
    .bind_request    (read_valid & read_long & read_atomic),
    .bind_flow       (read_event[FLOW_MSB:FLOW_LSB]),
    .speculate_request (speculate_request),
    .speculate_flow  (speculate_flow),
    .speculate_grant (speculate_grant),
    .speculate_claim (speculate_claim),
    .retry_request   (retry_request),
    .retry_flow      (retry_flow),
    .retry_entry     (retry_entry),
    .retry_grant     (retry_grant),
    .room_choice     (room_choice),
    .room_any        (room_any),
    .result_bind     (result_bind),
    .result_retry    (result_retry),
    .result_entry    (result_entry),
    .result_bound    (result_bound),
    .result_consumer (result_consumer),
    .rel_credit      (rel_credit),
    .forward_room_next (decrement_room_next),
    .forward_room_two_next (decrement_room_two_next),
    .clearing        (clearing)
  );

  // dispatch, hold buffer, windows and output queues
  qgroup_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (state_rst_n),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_long        (read_long),
    .read_atomic      (read_atomic),
    .read_event       (read_event),
    .result_bind      (result_bind),
    .result_retry     (result_retry),
    .result_entry     (result_entry),
    .result_bound     (result_bound),
    .result_consumer  (result_consumer),
    .retry_request    (retry_request),
    .retry_flow       (retry_flow),
    .retry_entry      (retry_entry),
    .retry_grant      (retry_grant),
    .release_valid    (rel_valid_q),
    .release_consumer (rel_consumer_q),
    .out_grant        (out_grant),
    .window           (window),
    .level_code       (level_code),
    .tie_start        ({group_index_q, 1'b0}),
    .pressed          (pressed),
    .pick_next        (pick_next),
    .pick_valid       (pick_valid),
    .permit           (permit),
    .permit_pressed   (permit_pressed),
    .blocked          (blocked),
    .room_choice      (room_choice),
    .room_any         (room_any),
    .window_count     (window_count),
    .out_count        (out_count_array),
    .deq_valid        (deq_valid),
    .deq_event        (deq_event)
  );

  assign out_count = out_count_array;

  // configuration registers
  qgroup_config u_config (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_valid    (cfg_valid_q),
    .cfg_write    (cfg_write_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_wdata    (cfg_wdata_q),
    .count        (count),
    .window_count (window_count),
    .status       ({test_fail, test_done, test_running, clearing}),
    .limit        (limit),
    .level        (level),
    .level_code   (level_code),
    .weight       (weight),
    .atomic       (atomic),
    .window       (window),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata)
  );

  // status outputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      busy <= 1'b1;
    end else begin
      mbist_done <= test_done;
      mbist_fail <= test_fail;
      busy <= clearing | clear;
    end
  end

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
