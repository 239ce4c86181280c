module qgroup_enqueue
  import evsched_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [PRODUCERS-1:0]              enq_valid,
  input  logic [PRODUCERS-1:0][63:0]        enq_event,
  input  logic [QUEUES-1:0]                 new_room_next,
  input  logic [QUEUES-1:0]                 new_room_two_next,
  input  logic [QUEUES-1:0]                 forward_room_next,
  input  logic [QUEUES-1:0]                 forward_room_two_next,
  input  logic                              decrement_room_next,
  input  logic                              decrement_room_two_next,
  output logic                              enqueue_valid,
  output logic [63:0]                       enqueue_event,
  output logic [PRODUCER_BITS-1:0]          enqueue_producer,
  output logic [PRODUCERS-1:0]              enq_free_new,
  output logic [PRODUCERS-1:0]              enq_free_forward,
  output logic [QUEUES-1:0]                 forward_waiting
);

  // slot s holds new events of port s and forwards of port s - PRODUCERS
  localparam int SLOTS = 2 * PRODUCERS;
  localparam int POINTER_BITS = (SLOT_DEPTH > 1) ? $clog2(SLOT_DEPTH) : 1;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(SLOT_DEPTH - 1);

  logic [SLOTS-1:0][SLOT_DEPTH-1:0][63:0] entry;
  logic [SLOTS-1:0][SLOT_DEPTH-1:0]       entry_valid;
  logic [SLOTS-1:0][POINTER_BITS-1:0]     write_pointer;
  logic [SLOTS-1:0][POINTER_BITS-1:0]     read_pointer;
  logic [SLOTS-1:0]                       arrive;
  logic [SLOTS-1:0]                       head_valid;
  logic [SLOTS-1:0][QUEUE_BITS-1:0]       head_queue;
  logic [SLOTS-1:0]                       head_atomic;
  logic [QUEUES-1:0]                      new_room;
  logic [QUEUES-1:0]                      forward_room;
  logic                                   decrement_room;
  logic [PRODUCERS-1:0]                   new_candidate;
  logic [PRODUCERS-1:0]                   forward_candidate;
  logic                                   forward_any;
  logic [PRODUCERS-1:0]                   new_grant;
  logic [PRODUCERS-1:0]                   forward_grant;
  logic [PRODUCERS-1:0]                   port_grant;
  logic [SLOTS-1:0]                       taken;
  logic                                   selected;
  logic [QUEUE_BITS-1:0]                  selected_queue;
  logic                                   selected_atomic;
  logic [63:0]                            selected_event;
  logic [PRODUCER_BITS-1:0]               selected_port;
  logic                                   event_gated_clk;
  logic [QUEUES-1:0]                      forward_head;

  // slot writes, straight from the port buses
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    localparam int PORT = s % PRODUCERS;
    localparam logic FORWARD = (s >= PRODUCERS);

    assign arrive[s] = enq_valid[PORT] & (enq_event[PORT][OP_LSB] == FORWARD);

    for (genvar e = 0; e < SLOT_DEPTH; e++) begin : g_entry
      logic gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (arrive[s] & (write_pointer[s] == POINTER_BITS'(e))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry[s][e] <= enq_event[PORT];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[s] <= '0;
        write_pointer[s] <= '0;
        read_pointer[s] <= '0;
      end else begin
        for (int e = 0; e < SLOT_DEPTH; e++) begin
          if (arrive[s] && write_pointer[s] == POINTER_BITS'(e)) begin
            entry_valid[s][e] <= 1'b1;
          end else if (taken[s] && read_pointer[s] == POINTER_BITS'(e)) begin
            entry_valid[s][e] <= 1'b0;
          end
        end
        if (arrive[s]) begin
          write_pointer[s] <= (write_pointer[s] == LAST_ENTRY) ? '0 : write_pointer[s] + 1'b1;
        end
        if (taken[s]) begin
          read_pointer[s] <= (read_pointer[s] == LAST_ENTRY) ? '0 : read_pointer[s] + 1'b1;
        end
      end
    end

    assign head_valid[s] = entry_valid[s][read_pointer[s]];
    assign head_queue[s] = entry[s][read_pointer[s]][QUEUE_LSB +: QUEUE_BITS];
    assign head_atomic[s] = entry[s][read_pointer[s]][ATOMIC_BIT];
  end

  // candidates: room of the head's queue, and a decrement entry for an atomic forward
  for (genvar p = 0; p < PRODUCERS; p++) begin : g_candidate
    assign new_candidate[p] = head_valid[p] & new_room[head_queue[p]];
    assign forward_candidate[p] = head_valid[PRODUCERS+p] & forward_room[head_queue[PRODUCERS+p]]
                                & (~head_atomic[PRODUCERS+p] | decrement_room);
  end

  assign forward_any = |forward_candidate;

  // one enqueue per cycle, every forward ahead of every new event
  rr_arbiter #(
    .N (PRODUCERS)
  ) u_new_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (new_candidate),
    .advance (~forward_any),
    .grant   (new_grant)
  );

  rr_arbiter #(
    .N (PRODUCERS)
  ) u_forward_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (forward_candidate),
    .advance (1'b1),
    .grant   (forward_grant)
  );

  assign port_grant = forward_any ? forward_grant : new_grant;
  assign taken = forward_any ? {forward_grant, {PRODUCERS{1'b0}}} : {{PRODUCERS{1'b0}}, new_grant};
  assign selected = |port_grant;

  always_comb begin
    selected_queue = '0;
    selected_atomic = 1'b0;
    selected_event = '0;
    selected_port = '0;
    for (int s = 0; s < SLOTS; s++) begin
      selected_queue = selected_queue | (head_queue[s] & {QUEUE_BITS{taken[s]}});
      selected_atomic = selected_atomic | (head_atomic[s] & taken[s] & (s >= PRODUCERS));
      for (int e = 0; e < SLOT_DEPTH; e++) begin
        selected_event = selected_event | (entry[s][e] & {64{taken[s] & (read_pointer[s] == POINTER_BITS'(e))}});
      end
    end
    for (int p = 0; p < PRODUCERS; p++) begin
      selected_port = selected_port | (PRODUCER_BITS'(p) & {PRODUCER_BITS{port_grant[p]}});
    end
  end

  // Room for the next cycle counts the enqueue selected now, which reaches the count a cycle after its
  // ring write, so the check is exact without a history of recent enqueues.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_room <= '0;
      forward_room <= '0;
      decrement_room <= 1'b0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (selected && selected_queue == QUEUE_BITS'(queue)) begin
          new_room[queue] <= new_room_two_next[queue];
          forward_room[queue] <= forward_room_two_next[queue];
        end else begin
          new_room[queue] <= new_room_next[queue];
          forward_room[queue] <= forward_room_next[queue];
        end
      end
      decrement_room <= (forward_any & selected_atomic) ? decrement_room_two_next : decrement_room_next;
    end
  end

  // queues whose ring holds back a forward at a slot head
  always_comb begin
    forward_head = '0;
    for (int p = 0; p < PRODUCERS; p++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (head_valid[PRODUCERS+p] && head_queue[PRODUCERS+p] == QUEUE_BITS'(queue)) begin
          forward_head[queue] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_waiting <= '0;
    end else begin
      forward_waiting <= forward_head & ~forward_room;
    end
  end

  // enqueue register and slot frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      enq_free_new <= '0;
      enq_free_forward <= '0;
    end else begin
      enqueue_valid <= selected;
      enq_free_new <= taken[PRODUCERS-1:0];
      enq_free_forward <= taken[SLOTS-1:PRODUCERS];
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gated_clk   (event_gated_clk)
  );

  always_ff @(posedge event_gated_clk) begin
    enqueue_event <= selected_event;
    enqueue_producer <= selected_port;
  end

endmodule
