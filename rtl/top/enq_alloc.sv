module enq_alloc
  import evsched_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [GROUPS-1:0]                              partition_clear,
  input  logic [PRODUCERS-1:0][GROUPS-1:0]               new_valid,
  input  logic [PRODUCERS-1:0][GROUPS-1:0][63:0]         new_head,
  input  logic [PRODUCERS-1:0][GROUPS-1:0]               forward_valid,
  input  logic [PRODUCERS-1:0][GROUPS-1:0][63:0]         forward_head,
  output logic [PRODUCERS-1:0][GROUPS-1:0]               pop_new,
  output logic [PRODUCERS-1:0][GROUPS-1:0]               pop_forward,
  input  logic [GROUPS-1:0][QUEUES-1:0]                  room_new,
  input  logic [GROUPS-1:0][QUEUES-1:0]                  room_new_one,
  input  logic [GROUPS-1:0][QUEUES-1:0]                  room_forward,
  input  logic [GROUPS-1:0][QUEUES-1:0]                  room_forward_one,
  input  logic [GROUPS-1:0]                              credit_valid,
  input  logic [GROUPS-1:0][PRODUCER_BITS-1:0]           credit_producer,
  input  logic [GROUPS-1:0]                              release_credit_two_next,
  input  logic [GROUPS-1:0]                              release_credit_three_next,
  output logic [GROUPS-1:0]                              release_credit_take,
  input  logic                                           pool_write,
  input  logic [4:0]                                     pool_index,
  input  logic [POOL_BITS-1:0]                           pool_wdata,
  output logic [PRODUCERS*GROUPS-1:0][POOL_BITS-1:0]     pool,
  output logic [GROUPS-1:0]                              enq_valid,
  output logic [GROUPS-1:0][63:0]                        enq_event,
  output logic [GROUPS-1:0][PRODUCER_BITS-1:0]           enq_producer
);

  // Three stages: candidates from the room, pool and head registers; the match on registered requests, into
  // the pop registers; the crossbar of the popped heads, into the enqueue registers. The requests are the
  // candidates less what the grant of the same cycle removes: the popped head, a queue with room for one
  // that the grant closes, a forward without a release-lane credit. A queue with room for one is closed by a
  // grant of the last ROOM_LAG - 1 cycles; the candidate stage checks the last four through registers.
  localparam int RECENT = ROOM_LAG - 4;

  logic [GROUPS-1:0][RECENT-1:0]                    recent_valid;
  logic [GROUPS-1:0][RECENT-1:0][QUEUE_BITS-1:0]    recent_queue;
  logic [GROUPS-1:0][QUEUES-1:0]                    closed_early;
  logic [GROUPS-1:0][QUEUES-1:0]                    new_open;
  logic [GROUPS-1:0][QUEUES-1:0]                    forward_open;
  logic [GROUPS-1:0]                                last_valid;
  logic [GROUPS-1:0][QUEUE_BITS-1:0]                last_queue;
  logic [GROUPS-1:0][PRODUCERS-1:0][QUEUE_BITS-1:0] offered_queue;
  logic [GROUPS-1:0][QUEUE_BITS-1:0]                granted_queue;
  logic [GROUPS-1:0]                                granted_atomic;
  logic [GROUPS-1:0]                                credit_next;
  logic [PRODUCERS-1:0][GROUPS-1:0]                 new_candidate;
  logic [PRODUCERS-1:0][GROUPS-1:0]                 forward_candidate;
  logic [PRODUCERS-1:0][GROUPS-1:0]                 pool_nonzero;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 new_request_next;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 forward_request_next;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 forward_kept;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 forward_elsewhere;
  logic [GROUPS-1:0]                                new_spare;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 elsewhere_registered;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 new_preferred;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 new_request;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 forward_request;
  logic [GROUPS-1:0]                                forward_any;
  logic [GROUPS-1:0]                                forward_select;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 request;
  logic [GROUPS-1:0][PRODUCERS-1:0]                 grant;
  logic [GROUPS-1:0][63:0]                          picked_event;
  logic [GROUPS-1:0][PRODUCER_BITS-1:0]             picked_producer;
  logic [PRODUCERS-1:0][GROUPS-1:0]                 decrement;
  logic [PRODUCERS-1:0][GROUPS-1:0]                 increment;

  // room per queue, with the grants of three and four cycles back folded into a register
  for (genvar g = 0; g < GROUPS; g++) begin : g_room
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      logic closed_next;

      always_comb begin
        closed_next = 1'b0;
        for (int r = 0; r < RECENT; r++) begin
          closed_next = closed_next | (recent_valid[g][r] & (recent_queue[g][r] == QUEUE_BITS'(q)));
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n || partition_clear[g]) begin
          closed_early[g][q] <= 1'b0;
        end else begin
          closed_early[g][q] <= closed_next;
        end
      end

      assign new_open[g][q] = room_new[g][q] | (room_new_one[g][q] & ~closed_early[g][q]);
      assign forward_open[g][q] = room_forward[g][q] | (room_forward_one[g][q] & ~closed_early[g][q]);
    end
  end

  // the grant of this cycle
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      granted_queue[g] = '0;
      granted_atomic[g] = 1'b0;
      for (int p = 0; p < PRODUCERS; p++) begin
        offered_queue[g][p] = forward_any[g] ? forward_head[p][g][QUEUE_LSB +: QUEUE_BITS] : new_head[p][g][QUEUE_LSB +: QUEUE_BITS];
        granted_queue[g] = granted_queue[g] | (offered_queue[g][p] & {QUEUE_BITS{grant[g][p]}});
        granted_atomic[g] = granted_atomic[g] | (grant[g][p] & forward_head[p][g][ATOMIC_BIT]);
      end
      granted_atomic[g] = granted_atomic[g] & forward_any[g];
    end
  end

  // The credit check of the next requests assumes a take now when an atomic forward is among the requests.
  for (genvar g = 0; g < GROUPS; g++) begin : g_credit
    logic [PRODUCERS-1:0] atomic_request;

    for (genvar p = 0; p < PRODUCERS; p++) begin : g_atomic
      assign atomic_request[p] = request[g][p] & forward_head[p][g][ATOMIC_BIT];
    end

    assign credit_next[g] = (forward_any[g] & (|atomic_request)) ? release_credit_three_next[g] : release_credit_two_next[g];
  end

  // candidates, and the requests they leave after this cycle's grant
  for (genvar p = 0; p < PRODUCERS; p++) begin : g_producer
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [QUEUE_BITS-1:0] new_queue;
      logic [QUEUE_BITS-1:0] forward_queue;
      logic                  new_only_one;
      logic                  forward_only_one;
      logic                  new_closed;
      logic                  forward_closed;
      logic [PRODUCERS-1:0]  new_removed;
      logic [PRODUCERS-1:0]  forward_removed;

      assign new_queue = new_head[p][g][QUEUE_LSB +: QUEUE_BITS];
      assign forward_queue = forward_head[p][g][QUEUE_LSB +: QUEUE_BITS];
      assign new_only_one = ~room_new[g][new_queue];
      assign forward_only_one = ~room_forward[g][forward_queue];
      assign new_closed = (recent_valid[g][0] & (recent_queue[g][0] == new_queue)) | (last_valid[g] & (last_queue[g] == new_queue));
      assign forward_closed = (recent_valid[g][0] & (recent_queue[g][0] == forward_queue)) | (last_valid[g] & (last_queue[g] == forward_queue));

      // the pool register takes last cycle's grant now, so that grant is counted here as well
      assign pool_nonzero[p][g] = pop_new[p][g] ? (pool[GROUPS*p+g][POOL_BITS-1:1] != '0) : (pool[GROUPS*p+g] != '0);
      assign new_candidate[p][g] = new_valid[p][g] & pool_nonzero[p][g] & new_open[g][new_queue] & ~(new_only_one & new_closed);
      assign forward_candidate[p][g] = forward_valid[p][g] & forward_open[g][forward_queue] & ~(forward_only_one & forward_closed);

      // Which grants would remove each request is known before the grant, which then only selects: the grant
      // of the request itself, and for a queue with room for one any grant to the same queue.
      always_comb begin
        for (int other = 0; other < PRODUCERS; other++) begin
          new_removed[other] = ((other == p) & ~forward_any[g]) | (new_only_one & (new_queue == offered_queue[g][other]));
          forward_removed[other] = ((other == p) & forward_any[g]) | (forward_only_one & (forward_queue == offered_queue[g][other]));
        end
      end

      assign new_request_next[g][p] = new_candidate[p][g] & new_preferred[g][p] & ~(|(grant[g] & new_removed));
      assign forward_kept[g][p] = forward_candidate[p][g] & ~(grant[g][p] & forward_any[g]);
      assign forward_request_next[g][p] = forward_candidate[p][g] & ~(|(grant[g] & forward_removed))
                                        & (~forward_head[p][g][ATOMIC_BIT] | credit_next[g]);
    end
  end

  // A new candidate steps aside for the forward candidates of the other partitions when its partition has
  // other new candidates, so that a partition with a forward does not lose its producer to a new event of
  // another partition. Whether it has others is judged on this cycle's requests, against the forward
  // candidates of the last cycle that became the requests of this one.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      forward_elsewhere[g] = '0;
      for (int other = 0; other < GROUPS; other++) begin
        for (int p = 0; p < PRODUCERS; p++) begin
          if (other != g) begin
            forward_elsewhere[g][p] = forward_elsewhere[g][p] | forward_candidate[p][other];
          end
        end
      end
      new_spare[g] = |(new_request[g] & ~elsewhere_registered[g]);
      new_preferred[g] = ~forward_elsewhere[g] | {PRODUCERS{~new_spare[g]}};
    end
  end

  always_ff @(posedge clk) begin
    elsewhere_registered <= forward_elsewhere;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n || partition_clear[g]) begin
        new_request[g] <= '0;
        forward_request[g] <= '0;
        forward_any[g] <= 1'b0;
        forward_select[g] <= 1'b0;
      end else begin
        new_request[g] <= new_request_next[g];
        forward_request[g] <= forward_request_next[g];
        forward_any[g] <= |forward_kept[g];
        forward_select[g] <= |forward_kept[g];
      end
    end
  end

  // one match of producers to partitions, on registered requests
  // Any forward request of a partition beats every new one. The flag of forward requests leaves out the
  // checks of room for one and of credits, so it may stand for none: the partition then gets no grant in
  // that cycle. A copy of the flag selects the requests, which keeps its other loads off the match.
  for (genvar g = 0; g < GROUPS; g++) begin : g_request
    assign request[g] = forward_select[g] ? forward_request[g] : new_request[g];
  end

  match_alloc #(
    .ROWS    (GROUPS),
    .COLUMNS (PRODUCERS)
  ) u_match (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .taken   ('0),
    .advance ('1),
    .grant   (grant)
  );

  // pop registers, which the ingress takes as the grant, and the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_new <= '0;
      pop_forward <= '0;
      last_valid <= '0;
      release_credit_take <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int p = 0; p < PRODUCERS; p++) begin
          pop_new[p][g] <= grant[g][p] & ~forward_any[g];
          pop_forward[p][g] <= grant[g][p] & forward_any[g];
        end
        last_valid[g] <= |grant[g];
        release_credit_take[g] <= granted_atomic[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_queue <= granted_queue;
  end

  // crossbar of the popped heads, which the head registers still hold
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      picked_event[g] = '0;
      picked_producer[g] = '0;
      for (int p = 0; p < PRODUCERS; p++) begin
        picked_event[g] = picked_event[g] | (new_head[p][g] & {64{pop_new[p][g]}}) | (forward_head[p][g] & {64{pop_forward[p][g]}});
        picked_producer[g] = picked_producer[g] | (PRODUCER_BITS'(p) & {PRODUCER_BITS{pop_new[p][g] | pop_forward[p][g]}});
      end
    end
  end

  // enqueue output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
    end else begin
      enq_valid <= last_valid;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_event
    logic                     gated_clk;
    logic [63:0]              event_register;
    logic [PRODUCER_BITS-1:0] producer_register;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (last_valid[g]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      event_register <= picked_event[g];
      producer_register <= picked_producer[g];
    end

    assign enq_event[g] = event_register;
    assign enq_producer[g] = producer_register;
  end

  // grants two and three cycles back
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n || partition_clear[g]) begin
        recent_valid[g] <= '0;
      end else begin
        recent_valid[g] <= {recent_valid[g][RECENT-2:0], last_valid[g]};
      end
      recent_queue[g] <= {recent_queue[g][RECENT-2:0], last_queue[g]};
    end
  end

  // credit pools
  for (genvar p = 0; p < PRODUCERS; p++) begin : g_pool_producer
    for (genvar g = 0; g < GROUPS; g++) begin : g_pool_group
      assign decrement[p][g] = pop_new[p][g];
      assign increment[p][g] = credit_valid[g] & (credit_producer[g] == PRODUCER_BITS'(p));
    end
  end

  // each pool changes by last cycle's grant and this cycle's return
  for (genvar p = 0; p < PRODUCERS; p++) begin : g_pool
    for (genvar g = 0; g < GROUPS; g++) begin : g_entry
      localparam int INDEX = GROUPS * p + g;

      logic [POOL_BITS-1:0] pool_step;

      // one adder for both directions: minus one is all ones
      assign pool_step = pool[INDEX] + {{(POOL_BITS - 1){decrement[p][g]}}, 1'b1};

      always_ff @(posedge clk) begin
        if (!rst_n || partition_clear[g]) begin
          pool[INDEX] <= POOL_BITS'(POOL_RESET);
        end else if (pool_write && (pool_index == 5'(INDEX))) begin
          pool[INDEX] <= pool_wdata;
        end else if (decrement[p][g] != increment[p][g]) begin
          pool[INDEX] <= pool_step;
        end
      end
    end
  end

endmodule
