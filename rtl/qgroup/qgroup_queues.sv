module qgroup_queues
  import evsched_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               test_active,
  input  logic                               test_wen,
  input  logic [6:0]                         test_waddr,
  input  logic [63:0]                        test_wdata,
  input  logic                               test_ren,
  input  logic [6:0]                         test_raddr,
  output logic [3:0][63:0]                   ring_rdata,
  input  logic                               enq_valid,
  input  logic [63:0]                        enq_event,
  input  logic [2:0]                         enq_producer,
  input  logic                               pick_valid,
  input  logic [QUEUES-1:0]                  pick,
  input  logic [QUEUES-1:0][COUNT_BITS-1:0]  limit,
  input  logic [QUEUES-1:0]                  atomic,
  output logic [QUEUES-1:0]                  enqueue_hit,
  output logic [QUEUES-1:0][COUNT_BITS-1:0]  count,
  output logic [QUEUES-1:0]                  new_room_next,
  output logic [QUEUES-1:0]                  new_room_two_next,
  output logic [QUEUES-1:0]                  forward_room_next,
  output logic [QUEUES-1:0]                  forward_room_two_next,
  output logic                               speculate_request,
  output logic [FLOW_BITS-1:0]               speculate_flow,
  input  logic                               speculate_grant,
  output logic                               speculate_claim,
  output logic                               read_valid,
  output logic                               read_long,
  output logic                               read_atomic,
  output logic [63:0]                        read_event,
  output logic                               credit_valid,
  output logic [2:0]                         credit_producer
);

  localparam int LOCAL_BITS = 4;
  localparam logic [COUNT_BITS-1:0] DEPTH = COUNT_BITS'(RING_DEPTH);
  localparam logic [RING_BITS-1:0] LAST_SLOT = RING_BITS'(RING_DEPTH - 1);

  logic [QUEUES-1:0][RING_BITS-1:0]  head;
  logic [QUEUES-1:0][RING_BITS-1:0]  tail;
  logic [QUEUES-1:0][COUNT_BITS-1:0] count_next;
  logic [5:0]                        enqueue_queue;
  logic [QUEUES-1:0]                 enqueue_decode;
  logic [RING_BITS-1:0]              tail_selected;
  logic                              enqueue_any;
  logic [6:0]                        write_address;
  logic [63:0]                       write_word;
  logic [3:0]                        write_enable;
  logic [5:0]                        pick_queue;
  logic [RING_BITS-1:0]              head_selected;
  logic                              pick_atomic;
  logic                              pick_long;
  logic [2:0]                        long_history;
  logic [6:0]                        read_address;
  logic [3:0]                        read_enable;
  logic                              stage_y_valid;
  logic                              stage_y_long;
  logic                              stage_y_atomic;
  logic [5:0]                        stage_y_queue;
  logic                              stage_z_valid;
  logic                              stage_z_long;
  logic                              stage_z_atomic;
  logic [5:0]                        stage_z_queue;
  logic [63:0]                       word;
  logic [QUEUES-1:0]                 empty;
  logic                              speculate;
  logic [5:0]                        speculate_queue;
  logic                              speculate_granted;
  logic [5:0]                        speculate_granted_queue;

  // enqueue decode
  assign enqueue_queue = enq_event[QUEUE_MSB:QUEUE_LSB];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      enqueue_decode[queue] = enq_valid & (enqueue_queue == 6'(queue));
    end
  end

  assign enqueue_hit = enqueue_decode;
  assign enqueue_any = |enqueue_hit;

  // ring write at the tail
  always_comb begin
    tail_selected = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      tail_selected = tail_selected | (tail[queue] & {RING_BITS{enqueue_decode[queue]}});
    end
  end

  assign write_address = 7'(enqueue_queue[LOCAL_BITS+1:2]) * 7'(RING_DEPTH) + 7'(tail_selected);
  assign write_word = {enq_event[OP_MSB:OP_LSB], enq_producer, enq_event[OP_MSB:OP_LSB] == OP_NEW, 4'b0000,
                       enq_event[FLOW_MSB:CONSUMER_LSB], 1'b0, enq_event[PAYLOAD_MSB:0]};

  for (genvar ring = 0; ring < 4; ring++) begin : g_write_enable
    assign write_enable[ring] = enqueue_any & (enqueue_queue[1:0] == 2'(ring));
  end

  // ring read at the head of the picked queue
  always_comb begin
    pick_queue = '0;
    head_selected = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      pick_queue = pick_queue | (6'(queue) & {6{pick[queue]}});
      head_selected = head_selected | (head[queue] & {RING_BITS{pick[queue]}});
    end
  end

  assign pick_atomic = |(pick & atomic);
  assign read_address = 7'(pick_queue[LOCAL_BITS+1:2]) * 7'(RING_DEPTH) + 7'(head_selected);

  // early flow-table read for an atomic event entering an empty queue
  // Such an event is the next head, so a read issued while it is being picked gives the bind the
  // table word in time for the short route.
  assign speculate = |(enqueue_hit & atomic & empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speculate_request <= 1'b0;
      speculate_granted <= 1'b0;
    end else begin
      speculate_request <= speculate;
      speculate_granted <= speculate_grant;
    end
  end

  always_ff @(posedge clk) begin
    speculate_flow <= enq_event[FLOW_MSB:FLOW_LSB];
    speculate_queue <= enqueue_queue;
    speculate_granted_queue <= speculate_queue;
  end

  assign speculate_claim = speculate_granted & pick_valid & (pick_queue == speculate_granted_queue) & ~(|long_history);

  // Events take the short route unless atomic without an early table read, or unless an event entered
  // the long route in the last three cycles, so that events reach dispatch in pick order.
  assign pick_long = (pick_atomic & ~speculate_claim) | (|long_history);

  for (genvar ring = 0; ring < 4; ring++) begin : g_read_enable
    assign read_enable[ring] = pick_valid & (pick_queue[1:0] == 2'(ring));
  end

  // ring macros
  for (genvar ring = 0; ring < 4; ring++) begin : g_ring
    sram_128x64 u_ring (
      .clk         (clk),
      .scan_en     (scan_en),
      .test_active (test_active),
      .wen         (write_enable[ring]),
      .waddr       (write_address),
      .wdata       (write_word),
      .ren         (read_enable[ring]),
      .raddr       (read_address),
      .test_wen    (test_wen),
      .test_waddr  (test_waddr),
      .test_wdata  (test_wdata),
      .test_ren    (test_ren),
      .test_raddr  (test_raddr),
      .rdata       (ring_rdata[ring])
    );
  end

  // head, tail and count
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      count_next[queue] = count[queue] + {{(COUNT_BITS - 1){1'b0}}, enqueue_hit[queue]} - {{(COUNT_BITS - 1){1'b0}}, pick[queue]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      empty <= '1;
    end else begin
      count <= count_next;
      for (int queue = 0; queue < QUEUES; queue++) begin
        empty[queue] <= (count_next[queue] == '0);
        if (enqueue_hit[queue]) begin
          tail[queue] <= (tail[queue] == LAST_SLOT) ? '0 : tail[queue] + 1'b1;
        end
        if (pick[queue]) begin
          head[queue] <= (head[queue] == LAST_SLOT) ? '0 : head[queue] + 1'b1;
        end
      end
    end
  end

  // room in the next cycle, without and with one more enqueue selected now
  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_room
    assign new_room_next[queue] = count_next[queue] < limit[queue];
    assign new_room_two_next[queue] = {1'b0, count_next[queue]} + 1'b1 < {1'b0, limit[queue]};
    assign forward_room_next[queue] = count_next[queue] < DEPTH;
    assign forward_room_two_next[queue] = {1'b0, count_next[queue]} + 1'b1 < {1'b0, DEPTH};
  end

  // read pipeline: request, macro, data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_history <= '0;
      stage_y_valid <= 1'b0;
      stage_z_valid <= 1'b0;
    end else begin
      long_history <= {long_history[1:0], pick_valid & pick_long};
      stage_y_valid <= pick_valid;
      stage_z_valid <= stage_y_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_y_long <= pick_long;
    stage_y_atomic <= pick_atomic;
    stage_y_queue <= pick_queue;
    stage_z_long <= stage_y_long;
    stage_z_atomic <= stage_y_atomic;
    stage_z_queue <= stage_y_queue;
  end

  assign word = ring_rdata[stage_z_queue[1:0]];
  assign read_valid = stage_z_valid;
  assign read_long = stage_z_long;
  assign read_atomic = stage_z_atomic;
  assign read_event = {word[OP_MSB:OP_LSB], 2'b00, stage_z_queue, word[FLOW_MSB:CONSUMER_LSB], stage_z_atomic, word[PAYLOAD_MSB:0]};

  // credit return when a credited event leaves its ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_producer <= '0;
    end else begin
      credit_valid <= stage_z_valid & word[58];
      credit_producer <= word[61:59];
    end
  end

endmodule
