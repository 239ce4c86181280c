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
  input  logic [GROUPS-1:0]                              release_credit_two,
  output logic [GROUPS-1:0]                              release_credit_take,
  input  logic                                           pool_write,
  input  logic [4:0]                                     pool_index,
  input  logic [POOL_BITS-1:0]                           pool_wdata,
  output logic [PRODUCERS*GROUPS-1:0][POOL_BITS-1:0]     pool,
  output logic [GROUPS-1:0]                              enq_valid,
  output logic [GROUPS-1:0][63:0]                        enq_event,
  output logic [GROUPS-1:0][PRODUCER_BITS-1:0]           enq_producer
);

  localparam int RECENT = ROOM_LAG - 1;

  logic [GROUPS-1:0][RECENT-2:0]                 recent_valid;
  logic [GROUPS-1:0][RECENT-2:0][QUEUE_BITS-1:0] recent_queue;
  logic [GROUPS-1:0][QUEUES-1:0]                 closed_early;
  logic [GROUPS-1:0]                             new_last_free;
  logic [GROUPS-1:0]                             forward_last_free;
  logic [GROUPS-1:0][QUEUES-1:0]                 new_open;
  logic [GROUPS-1:0][QUEUES-1:0]                 forward_open;
  logic [PRODUCERS-1:0][GROUPS-1:0]              new_candidate;
  logic [PRODUCERS-1:0][GROUPS-1:0]              forward_candidate;
  logic [PRODUCERS-1:0][GROUPS-1:0]              pool_nonzero;
  logic [PRODUCERS-1:0][GROUPS-1:0][63:0]        offer;
  logic [GROUPS-1:0][PRODUCERS-1:0]              new_request;
  logic [GROUPS-1:0][PRODUCERS-1:0]              forward_request;
  logic [GROUPS-1:0]                             forward_any;
  logic [GROUPS-1:0][PRODUCERS-1:0]              request;
  logic [GROUPS-1:0][PRODUCERS-1:0]              grant;
  logic [GROUPS-1:0]                             granted;
  logic [GROUPS-1:0][63:0]                       picked_event;
  logic [GROUPS-1:0][PRODUCER_BITS-1:0]          picked_producer;
  logic [PRODUCERS-1:0][GROUPS-1:0]              decrement;
  logic [PRODUCERS-1:0][GROUPS-1:0]              increment;

  // room per queue
  // A queue with room for one only stays closed while a recent grant to it is unseen. Grants two to four
  // cycles back are folded into a register. The last grant is compared at each head instead, beside the
  // room lookup, with the free bit of its own queue looked up once per partition.
  for (genvar g = 0; g < GROUPS; g++) begin : g_room
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      logic closed_next;

      always_comb begin
        closed_next = 1'b0;
        for (int r = 0; r < RECENT - 1; r++) begin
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

    assign new_last_free[g] = room_new[g][recent_queue[g][0]];
    assign forward_last_free[g] = room_forward[g][recent_queue[g][0]];
  end

  // candidates
  for (genvar p = 0; p < PRODUCERS; p++) begin : g_producer
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [QUEUE_BITS-1:0] new_queue;
      logic [QUEUE_BITS-1:0] forward_queue;
      logic                  forward_credit;
      logic                  new_last;
      logic                  forward_last;

      assign new_queue = new_head[p][g][QUEUE_LSB +: QUEUE_BITS];
      assign forward_queue = forward_head[p][g][QUEUE_LSB +: QUEUE_BITS];
      assign forward_credit = ~forward_head[p][g][ATOMIC_BIT] | release_credit_two[g];
      // the pool register takes last cycle's grant now, so that grant is counted here as well
      assign pool_nonzero[p][g] = pop_new[p][g] ? (pool[GROUPS*p+g][POOL_BITS-1:1] != '0) : (pool[GROUPS*p+g] != '0);
      assign new_last = recent_valid[g][0] & (recent_queue[g][0] == new_queue) & ~new_last_free[g];
      assign forward_last = recent_valid[g][0] & (recent_queue[g][0] == forward_queue) & ~forward_last_free[g];
      assign new_candidate[p][g] = new_valid[p][g] & pool_nonzero[p][g] & new_open[g][new_queue] & ~new_last;
      assign forward_candidate[p][g] = forward_valid[p][g] & forward_credit & forward_open[g][forward_queue] & ~forward_last;
      assign new_request[g][p] = new_candidate[p][g];
      assign forward_request[g][p] = forward_candidate[p][g];

      // what this producer offers the partition, chosen before the match
      assign offer[p][g] = forward_candidate[p][g] ? forward_head[p][g] : new_head[p][g];
    end
  end

  // one match of producers to partitions
  // Any forward candidate of a partition beats every new one.
  for (genvar g = 0; g < GROUPS; g++) begin : g_request
    assign forward_any[g] = |forward_request[g];
    assign request[g] = forward_any[g] ? forward_request[g] : new_request[g];
    assign granted[g] = |grant[g];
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

  // crossbar of the offers
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      picked_event[g] = '0;
      picked_producer[g] = '0;
      for (int p = 0; p < PRODUCERS; p++) begin
        picked_event[g] = picked_event[g] | (offer[p][g] & {64{grant[g][p]}});
        picked_producer[g] = picked_producer[g] | (PRODUCER_BITS'(p) & {PRODUCER_BITS{grant[g][p]}});
      end
    end
  end

  // enqueue output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
      release_credit_take <= '0;
      pop_new <= '0;
      pop_forward <= '0;
    end else begin
      enq_valid <= granted;
      for (int g = 0; g < GROUPS; g++) begin
        release_credit_take[g] <= granted[g] & forward_any[g] & picked_event[g][ATOMIC_BIT];
      end
      for (int p = 0; p < PRODUCERS; p++) begin
        for (int g = 0; g < GROUPS; g++) begin
          pop_new[p][g] <= grant[g][p] & ~forward_any[g];
          pop_forward[p][g] <= grant[g][p] & forward_any[g];
        end
      end
    end
  end

  // event registers
  for (genvar g = 0; g < GROUPS; g++) begin : g_event
    logic                     gated_clk;
    logic [63:0]              event_register;
    logic [PRODUCER_BITS-1:0] producer_register;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (granted[g]),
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

  // grants of the last cycles, for queues that report room for one only
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n || partition_clear[g]) begin
        recent_valid[g] <= '0;
      end else begin
        recent_valid[g] <= {recent_valid[g][RECENT-3:0], granted[g]};
      end
      recent_queue[g] <= {recent_queue[g][RECENT-3:0], picked_event[g][QUEUE_LSB +: QUEUE_BITS]};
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
