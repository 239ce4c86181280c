module qgroup_dispatch
  import evsched_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      read_valid,
  input  logic                                      read_long,
  input  logic                                      read_atomic,
  input  logic [63:0]                               read_event,
  input  logic                                      result_bind,
  input  logic                                      result_retry,
  input  logic [2:0]                                result_entry,
  input  logic                                      result_bound,
  input  logic [CONSUMER_BITS-1:0]                  result_consumer,
  output logic                                      retry_request,
  output logic [FLOW_BITS-1:0]                      retry_flow,
  output logic [2:0]                                retry_entry,
  input  logic                                      retry_grant,
  input  logic                                      release_valid,
  input  logic [CONSUMER_BITS-1:0]                  release_consumer,
  input  logic [CONSUMERS-1:0]                      out_grant,
  input  logic [CONSUMERS-1:0][COUNT_BITS-1:0]      window,
  input  logic [QUEUES-1:0][2:0]                    level_code,
  input  logic [CONSUMER_BITS-1:0]                  tie_start,
  input  logic [QUEUES-1:0]                         pressed,
  input  logic                                      pick_next,
  input  logic                                      pick_valid,
  output logic                                      permit,
  output logic                                      permit_pressed,
  output logic [QUEUES-1:0]                         blocked,
  output logic [CONSUMERS-1:0]                      room_choice,
  output logic                                      room_any,
  output logic [CONSUMERS-1:0][COUNT_BITS-1:0]      window_count,
  output logic [CONSUMERS-1:0][1:0]                 out_count,
  output logic                                      deq_valid,
  output logic [63:0]                               deq_event
);

  localparam logic [1:0] PARALLEL = 2'd0;
  localparam logic [1:0] BOUND = 2'd1;
  localparam logic [1:0] UNBOUND = 2'd2;
  localparam logic [3:0] HOLD_LIMIT = 4'(HOLD_DEPTH);

  logic                              long_one_valid;
  logic                              long_one_atomic;
  logic [63:0]                       long_one_event;
  logic                              long_two_valid;
  logic                              long_two_atomic;
  logic [63:0]                       long_two_event;
  logic                              long_three_valid;
  logic                              long_three_atomic;
  logic [63:0]                       long_three_event;
  logic                              short_load;
  logic                              dispatch_load;
  logic                              load_atomic;
  logic                              dispatch_valid;
  logic [63:0]                       dispatch_event;
  logic [1:0]                        dispatch_kind;
  logic [CONSUMER_BITS-1:0]          dispatch_consumer;
  logic [1:0]                        load_kind;
  logic [5:0]                        load_queue;
  logic [2:0]                        load_level;
  logic                              load_pressed;
  logic [2:0]                        dispatch_level;
  logic                              dispatch_pressed;
  logic [5:0]                        dispatch_queue;
  logic                              dispatch_blocked;
  logic [CONSUMERS-1:0]              dispatch_bound;
  logic [CONSUMERS-1:0]              claimed;
  logic [CONSUMERS-1:0]              open;
  logic [CONSUMERS-1:0]              open_choice;
  logic                              dispatch_go;
  logic [CONSUMERS-1:0]              push_pipe;
  logic                              to_hold;
  logic [HOLD_DEPTH-1:0]             hold_valid;
  logic [HOLD_DEPTH-1:0][63:0]       hold_event;
  logic [HOLD_DEPTH-1:0][1:0]        hold_kind;
  logic [HOLD_DEPTH-1:0][CONSUMER_BITS-1:0] hold_consumer;
  logic [HOLD_DEPTH-1:0][2:0]        hold_level;
  logic [HOLD_DEPTH-1:0]             hold_pressed;
  logic [HOLD_DEPTH-1:0]             queue_pressed;
  logic [HOLD_DEPTH-1:0]             hold_retrying;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] ahead;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] same_queue;
  logic [HOLD_DEPTH-1:0]             same_as_held;
  logic [HOLD_DEPTH-1:0]             held_parallel;
  logic [HOLD_DEPTH-1:0]             outranks;
  logic [HOLD_DEPTH-1:0]             dispatch_first;
  logic [HOLD_DEPTH-1:0]             front;
  logic [HOLD_DEPTH-1:0]             ready;
  logic [HOLD_DEPTH-1:0]             contender;
  logic [HOLD_DEPTH-1:0]             first_ready;
  logic [HOLD_DEPTH-1:0]             allocate;
  logic [HOLD_DEPTH-1:0]             hold_free_first;
  logic                              plan_valid;
  logic [HOLD_DEPTH-1:0]             plan_entry;
  logic [CONSUMERS-1:0]              plan_consumer;
  logic [CONSUMERS-1:0]              plan_consumer_next;
  logic                              execute;
  logic [CONSUMERS-1:0]              push_hold;
  logic [63:0]                       hold_selected;
  logic [HOLD_DEPTH-1:0]             unbound_waiting;
  logic [HOLD_DEPTH-1:0]             retry_first;
  logic [HOLD_DEPTH-1:0]             retry_granted;
  logic [3:0]                        reserved;
  logic [3:0]                        reserved_next;
  logic [CONSUMERS-1:0]              room;
  logic [CONSUMERS-1:0]              room_next;
  logic [CONSUMERS-1:0][CONSUMERS-1:0] less;
  logic [CONSUMER_BITS-1:0]          tie_first;
  logic [CONSUMERS-1:0]              push;
  logic [CONSUMERS-1:0]              pop;
  logic [CONSUMERS-1:0]              release_hit;
  logic [CONSUMERS-1:0][63:0]        push_event;
  logic [CONSUMERS-1:0][63:0]        queue_head;
  logic [CONSUMERS-1:0]              head_load;
  logic [CONSUMERS-1:0]              tail_load;
  logic [CONSUMERS-1:0][1:0]         count_next;
  logic [CONSUMERS-1:0][COUNT_BITS-1:0] window_next;
  logic [CONSUMERS-1:0][COUNT_BITS-1:0] window_kept;
  logic [CONSUMERS-1:0][COUNT_BITS-1:0] window_pushed;
  logic [CONSUMERS-1:0][1:0]         count_granted;
  logic [CONSUMERS-1:0][1:0]         count_idle;
  logic [CONSUMERS-1:0]              window_room;
  logic [CONSUMERS-1:0]              head_load_granted;
  logic [CONSUMERS-1:0]              head_load_idle;
  logic [CONSUMERS-1:0]              tail_load_granted;
  logic [CONSUMERS-1:0]              tail_load_idle;
  logic [63:0]                       deq_next;
  logic                              long_one_clock;
  logic                              long_two_clock;
  logic                              long_three_clock;
  logic                              dispatch_clock;
  logic                              deq_clock;
  logic [HOLD_DEPTH-1:0]             hold_clock;
  logic [CONSUMERS-1:0]              head_clock;
  logic [CONSUMERS-1:0]              tail_clock;

  // long route: three stages beside the flow-table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_one_valid <= 1'b0;
      long_two_valid <= 1'b0;
      long_three_valid <= 1'b0;
    end else begin
      long_one_valid <= read_valid & read_long;
      long_two_valid <= long_one_valid;
      long_three_valid <= long_two_valid;
    end
  end

  always_ff @(posedge clk) begin
    long_one_atomic <= read_atomic;
    long_two_atomic <= long_one_atomic;
    long_three_atomic <= long_two_atomic;
  end

  clock_gate u_long_one_gate (.clk(clk), .enable(read_valid & read_long), .test_enable(scan_en), .gated_clk(long_one_clock));
  clock_gate u_long_two_gate (.clk(clk), .enable(long_one_valid), .test_enable(scan_en), .gated_clk(long_two_clock));
  clock_gate u_long_three_gate (.clk(clk), .enable(long_two_valid), .test_enable(scan_en), .gated_clk(long_three_clock));

  always_ff @(posedge long_one_clock) begin
    long_one_event <= read_event;
  end

  always_ff @(posedge long_two_clock) begin
    long_two_event <= long_one_event;
  end

  always_ff @(posedge long_three_clock) begin
    long_three_event <= long_two_event;
  end

  // dispatch register, from the short route or the end of the long route
  assign short_load = read_valid & ~read_long;
  assign dispatch_load = short_load | long_three_valid;

  assign load_atomic = short_load ? read_atomic : long_three_atomic;
  assign load_queue = short_load ? read_event[QUEUE_MSB:QUEUE_LSB] : long_three_event[QUEUE_MSB:QUEUE_LSB];

  always_comb begin
    load_level = '0;
    load_pressed = 1'b0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      load_level = load_level | (level_code[queue] & {3{load_queue == 6'(queue)}});
      load_pressed = load_pressed | (pressed[queue] & (load_queue == 6'(queue)));
    end
  end

  always_comb begin
    if (!load_atomic) begin
      load_kind = PARALLEL;
    end else if (result_bind && result_bound) begin
      load_kind = BOUND;
    end else begin
      load_kind = UNBOUND;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= dispatch_load;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_kind <= load_kind;
    dispatch_level <= load_level;
    dispatch_pressed <= load_pressed;
    dispatch_consumer <= result_consumer;
  end

  clock_gate u_dispatch_gate (.clk(clk), .enable(dispatch_load), .test_enable(scan_en), .gated_clk(dispatch_clock));

  always_ff @(posedge dispatch_clock) begin
    dispatch_event <= short_load ? read_event : long_three_event;
  end

  // hold release: planned one cycle ahead, done if the consumer still has room
  assign execute = plan_valid & |(plan_consumer & room);
  assign push_hold = plan_consumer & {CONSUMERS{execute}};

  // dispatch decision
  assign dispatch_queue = dispatch_event[QUEUE_MSB:QUEUE_LSB];

  // A held event of the same queue sends the event to the hold buffer, and so does a held event of a higher rank
  // that any consumer could take. A held event of a higher rank for one consumer only keeps that consumer's
  // window from the event. Pressed queues rank above every level.
  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      same_as_held[entry] = (hold_event[entry][QUEUE_MSB:QUEUE_LSB] == dispatch_queue);
      outranks[entry] = (hold_pressed[entry] & ~dispatch_pressed)
                      | ((hold_pressed[entry] == dispatch_pressed) & (hold_level[entry] < dispatch_level));
    end
  end

  assign dispatch_blocked = |(hold_valid & (same_as_held | (outranks & held_parallel)));

  always_comb begin
    claimed = '0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
        if (hold_valid[entry] && front[entry] && outranks[entry] && hold_kind[entry] == BOUND
            && hold_consumer[entry] == CONSUMER_BITS'(consumer)) begin
          claimed[consumer] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      dispatch_bound[consumer] = (dispatch_consumer == CONSUMER_BITS'(consumer));
    end
  end

  // the consumer of a planned hold release is kept for it even if the release fails
  assign open = room & ~(plan_consumer & {CONSUMERS{plan_valid}}) & ~claimed;

  always_comb begin
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      open_choice[consumer] = open[consumer];
      for (int other = 0; other < CONSUMERS; other++) begin
        if (other != consumer) begin
          open_choice[consumer] = open_choice[consumer] & (less[consumer][other] | ~open[other]);
        end
      end
    end
  end

  always_comb begin
    case (dispatch_kind)
      PARALLEL: dispatch_go = |open;
      BOUND: dispatch_go = |(open & dispatch_bound);
      default: dispatch_go = 1'b0;
    endcase
    dispatch_go = dispatch_go & dispatch_valid & ~dispatch_blocked;
  end

  assign push_pipe = (dispatch_kind == PARALLEL ? open_choice : dispatch_bound) & {CONSUMERS{dispatch_go}};
  assign to_hold = dispatch_valid & ~dispatch_go;

  // hold buffer
  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      held_parallel[entry] = (hold_kind[entry] == PARALLEL);
    end
  end

  qgroup_find_first #(.WIDTH(HOLD_DEPTH)) u_hold_free (
    .request (~hold_valid),
    .first   (hold_free_first)
  );

  assign allocate = hold_free_first & {HOLD_DEPTH{to_hold}};

  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      front[entry] = 1'b1;
      for (int other = 0; other < HOLD_DEPTH; other++) begin
        if (other != entry && hold_valid[other] && ahead[other][entry] && same_queue[other][entry]) begin
          front[entry] = 1'b0;
        end
      end
      case (hold_kind[entry])
        PARALLEL: ready[entry] = room_any;
        BOUND: ready[entry] = room[hold_consumer[entry]];
        default: ready[entry] = 1'b0;
      endcase
      ready[entry] = ready[entry] & hold_valid[entry] & front[entry] & ~(plan_valid & plan_entry[entry]);
    end
  end

  // release order: pressed queues, then priority, then age
  assign contender = (|(ready & hold_pressed)) ? (ready & hold_pressed) : ready;

  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      first_ready[entry] = contender[entry];
      for (int other = 0; other < HOLD_DEPTH; other++) begin
        if (other != entry && contender[other] && ahead[other][entry]) begin
          first_ready[entry] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    plan_consumer_next = '0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      if (first_ready[entry]) begin
        for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
          plan_consumer_next[consumer] = (hold_kind[entry] == BOUND) ? (hold_consumer[entry] == CONSUMER_BITS'(consumer))
                                                                     : room_choice[consumer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_entry <= '0;
      plan_consumer <= '0;
    end else begin
      plan_valid <= |ready;
      plan_entry <= first_ready;
      plan_consumer <= plan_consumer_next;
    end
  end

  always_comb begin
    hold_selected = '0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      hold_selected = hold_selected | (hold_event[entry] & {64{plan_entry[entry]}});
    end
  end

  // retry of unbound entries at the flow table
  assign retry_granted = retry_grant ? (HOLD_DEPTH'(1) << retry_entry) : '0;

  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      unbound_waiting[entry] = hold_valid[entry] & (hold_kind[entry] == UNBOUND) & ~hold_retrying[entry] & ~retry_granted[entry];
    end
  end

  qgroup_find_first #(.WIDTH(HOLD_DEPTH)) u_retry_first (
    .request (unbound_waiting),
    .first   (retry_first)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_request <= 1'b0;
      retry_entry <= '0;
      retry_flow <= '0;
    end else begin
      retry_request <= |unbound_waiting;
      for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
        if (retry_first[entry]) begin
          retry_entry <= 3'(entry);
          retry_flow <= hold_event[entry][FLOW_MSB:FLOW_LSB];
        end
      end
    end
  end

  // hold state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
      hold_retrying <= '0;
    end else begin
      for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
        if (allocate[entry]) begin
          hold_valid[entry] <= 1'b1;
        end else if (execute && plan_entry[entry]) begin
          hold_valid[entry] <= 1'b0;
        end
        if (retry_granted[entry]) begin
          hold_retrying[entry] <= 1'b1;
        end else if (result_retry && result_entry == 3'(entry)) begin
          hold_retrying[entry] <= 1'b0;
        end
      end
    end
  end

  // A new entry goes ahead of the entries of lower priority and behind all others. Entries of one queue keep
  // their arrival order even if the queue's priority is changed meanwhile.
  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      dispatch_first[entry] = ~same_as_held[entry] & (dispatch_level < hold_level[entry]);
    end
  end

  // The first free entry takes the state of every event in the dispatch register; only its valid bit
  // waits for the decision, which keeps the decision off these registers.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      if (hold_free_first[entry] && dispatch_valid) begin
        hold_kind[entry] <= dispatch_kind;
        hold_level[entry] <= dispatch_level;
        hold_consumer[entry] <= dispatch_consumer;
        for (int other = 0; other < HOLD_DEPTH; other++) begin
          ahead[entry][other] <= (other != entry) & dispatch_first[other];
          ahead[other][entry] <= (other != entry) & ~dispatch_first[other];
          same_queue[entry][other] <= same_as_held[other];
          same_queue[other][entry] <= same_as_held[other];
        end
      end else if (result_retry && result_entry == 3'(entry) && result_bound) begin
        hold_kind[entry] <= BOUND;
        hold_consumer[entry] <= result_consumer;
      end
    end
  end

  // rank of each entry, which follows its queue's pressed bit
  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      queue_pressed[entry] = 1'b0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_pressed[entry] = queue_pressed[entry] | (pressed[queue] & (hold_event[entry][QUEUE_MSB:QUEUE_LSB] == 6'(queue)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      hold_pressed[entry] <= (hold_free_first[entry] && dispatch_valid) ? dispatch_pressed : queue_pressed[entry];
    end
  end

  for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_hold
    clock_gate u_hold_gate (.clk(clk), .enable(allocate[entry]), .test_enable(scan_en), .gated_clk(hold_clock[entry]));

    logic [63:0] stored;

    always_ff @(posedge hold_clock[entry]) begin
      stored <= dispatch_event;
    end

    assign hold_event[entry] = stored;
  end

  // queues blocked by a held entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        blocked[queue] <= 1'b0;
        for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
          if (hold_valid[entry] && hold_event[entry][QUEUE_MSB:QUEUE_LSB] == 6'(queue)) begin
            blocked[queue] <= 1'b1;
          end
        end
      end
    end
  end

  // The count takes a pick from the pick register, a cycle late for the next permit, so the permits add the
  // pick made in this cycle. A pick then never finds the hold buffer full, and only a pressed queue's pick
  // takes its last entry.
  assign reserved_next = reserved + {3'd0, pick_valid} - {3'd0, dispatch_go} - {3'd0, execute};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      permit <= 1'b0;
      permit_pressed <= 1'b0;
    end else begin
      reserved <= reserved_next;
      permit <= pick_next ? (reserved_next < HOLD_LIMIT - 4'd2) : (reserved_next < HOLD_LIMIT - 4'd1);
      permit_pressed <= pick_next ? (reserved_next < HOLD_LIMIT - 4'd1) : (reserved_next < HOLD_LIMIT);
    end
  end

  // output queues
  assign push = push_pipe | push_hold;

  // Every update is prepared for both values of the grant, which arrives late at the pin and only selects.
  // A grant to an empty queue pops nothing.
  always_comb begin
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      push_event[consumer] = push_hold[consumer] ? hold_selected : dispatch_event;
      push_event[consumer][CONSUMER_MSB:CONSUMER_LSB] = CONSUMER_BITS'(consumer);
      pop[consumer] = out_grant[consumer] & (out_count[consumer] != 2'd0);
      head_load_granted[consumer] = push[consumer] | (out_count[consumer] == 2'd2);
      head_load_idle[consumer] = push[consumer] & (out_count[consumer] == 2'd0);
      tail_load_granted[consumer] = push[consumer] & (out_count[consumer] == 2'd2);
      tail_load_idle[consumer] = push[consumer] & (out_count[consumer] == 2'd1);
      head_load[consumer] = out_grant[consumer] ? head_load_granted[consumer] : head_load_idle[consumer];
      tail_load[consumer] = out_grant[consumer] ? tail_load_granted[consumer] : tail_load_idle[consumer];
    end
  end

  // A full queue loads its head only from its tail, so the pop from the pin reaches only the enables.
  for (genvar consumer = 0; consumer < CONSUMERS; consumer++) begin : g_output
    clock_gate u_head_gate (.clk(clk), .enable(head_load[consumer]), .test_enable(scan_en), .gated_clk(head_clock[consumer]));
    clock_gate u_tail_gate (.clk(clk), .enable(tail_load[consumer]), .test_enable(scan_en), .gated_clk(tail_clock[consumer]));

    logic [63:0] head_stored;
    logic [63:0] tail_stored;

    always_ff @(posedge head_clock[consumer]) begin
      head_stored <= (out_count[consumer] == 2'd2) ? tail_stored : push_event[consumer];
    end

    always_ff @(posedge tail_clock[consumer]) begin
      tail_stored <= push_event[consumer];
    end

    assign queue_head[consumer] = head_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      deq_valid <= 1'b0;
    end else begin
      out_count <= count_next;
      deq_valid <= |pop;
    end
  end

  // dispatched event: the granted consumer's oldest
  always_comb begin
    deq_next = '0;
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      deq_next = deq_next | (queue_head[consumer] & {64{out_grant[consumer]}});
    end
  end

  clock_gate u_deq_gate (.clk(clk), .enable(|pop), .test_enable(scan_en), .gated_clk(deq_clock));

  always_ff @(posedge deq_clock) begin
    deq_event <= deq_next;
  end

  // consumer windows and output-queue counts; both outcomes of the push are prepared before it is known
  always_comb begin
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      release_hit[consumer] = release_valid & (release_consumer == CONSUMER_BITS'(consumer));
      window_kept[consumer] = window_count[consumer] - {{(COUNT_BITS - 1){1'b0}}, release_hit[consumer] & (window_count[consumer] != '0)};
      window_pushed[consumer] = window_count[consumer] + {{(COUNT_BITS - 1){1'b0}}, ~release_hit[consumer]};
      count_granted[consumer] = push[consumer] ? out_count[consumer] : out_count[consumer] - {1'b0, out_count[consumer] != 2'd0};
      count_idle[consumer] = push[consumer] ? out_count[consumer] + 2'd1 : out_count[consumer];
      window_next[consumer] = push[consumer] ? window_pushed[consumer] : window_kept[consumer];
      window_room[consumer] = push[consumer] ? (window_pushed[consumer] < window[consumer]) : (window_kept[consumer] < window[consumer]);
      count_next[consumer] = out_grant[consumer] ? count_granted[consumer] : count_idle[consumer];
      room_next[consumer] = window_room[consumer] & (out_grant[consumer] ? count_granted[consumer] != 2'd2 : count_idle[consumer] != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      room <= '0;
    end else begin
      window_count <= window_next;
      room <= room_next;
    end
  end

  // load order, from the window counts of the previous cycle
  // Equal loads are ordered from a rotating first consumer, so that ties do not always favour consumer 0. Each
  // partition starts the rotation at its own consumer. Partitions that order ties alike send to one consumer in
  // the same cycle, and its port takes only one of those events a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_first <= tie_start;
    end else begin
      tie_first <= tie_first + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      for (int other = 0; other < CONSUMERS; other++) begin
        less[consumer][other] <= (window_count[consumer] < window_count[other])
                               | ((window_count[consumer] == window_count[other])
                                  & ((CONSUMER_BITS'(consumer) - tie_first) < (CONSUMER_BITS'(other) - tie_first)));
      end
    end
  end

  always_comb begin
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      room_choice[consumer] = room[consumer];
      for (int other = 0; other < CONSUMERS; other++) begin
        if (other != consumer) begin
          room_choice[consumer] = room_choice[consumer] & (less[consumer][other] | ~room[other]);
        end
      end
    end
  end

  assign room_any = |room;

endmodule
