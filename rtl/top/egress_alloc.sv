module egress_alloc
  import evsched_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [GROUPS-1:0][2*CONSUMERS-1:0]     out_count,
  output logic [GROUPS-1:0][CONSUMERS-1:0]       out_grant,
  input  logic [GROUPS-1:0]                      deq_valid,
  input  logic [GROUPS-1:0][63:0]                deq_event,
  input  logic                                   response_request,
  input  logic [63:0]                            response_event,
  output logic                                   response_grant,
  output logic                                   response_written,
  input  logic [CONSUMERS-1:0]                   cons_ready,
  output logic [CONSUMERS-1:0]                   cons_valid,
  output logic [CONSUMERS-1:0][63:0]             cons_event
);

  // A partition answers a grant at its pin in the next cycle. Its count then shows the grant two cycles after
  // the decision, and its event is in the input register three cycles after.
  localparam int COUNT_LAG = 2;
  localparam int DEQ_LAG = 3;
  localparam logic [2:0] RESPONSE_SOURCE = 3'(GROUPS);
  localparam int OCCUPANCY_BITS = $clog2(EGRESS_DEPTH + DEQ_LAG + 1);

  logic [CONSUMERS-1:0]                     cons_ready_q;
  logic [CONSUMERS-1:0]                     cons_valid_q;
  logic [CONSUMERS-1:0]                     departed;
  logic [DEQ_LAG-1:0][CONSUMERS-1:0]        stage_valid;
  logic [DEQ_LAG-1:1][CONSUMERS-1:0]        stage_held;
  logic [DEQ_LAG-1:0][CONSUMERS-1:0][2:0]   stage_source;
  logic [CONSUMERS-1:0][OCCUPANCY_BITS-1:0] booked;
  logic [CONSUMERS-1:0]                     below_less;
  logic [CONSUMERS-1:0]                     below_even;
  logic [CONSUMERS-1:0]                     below_more;
  logic [CONSUMERS-1:0]                     at_less;
  logic [CONSUMERS-1:0]                     at_even;
  logic [CONSUMERS-1:0]                     at_more;
  logic [CONSUMERS-1:0]                     below_depth;
  logic [CONSUMERS-1:0]                     at_depth;
  logic [CONSUMERS-1:0]                     room_hint;
  logic [CONSUMERS-1:0]                     below_q;
  logic [CONSUMERS-1:0]                     kept;
  logic [GROUPS-1:0][CONSUMERS-1:0]         available;
  logic [GROUPS-1:0][CONSUMERS-1:0]         partition_request;
  logic [GROUPS-1:0][CONSUMERS-1:0]         match_grant;
  logic [GROUPS-1:0][CONSUMERS-1:0]         match_grant_q;
  logic [GROUPS-1:0]                        used;
  logic                                     response_take;
  logic                                     response_take_q;
  logic [CONSUMERS-1:0]                     offered;
  logic [CONSUMERS-1:0][2:0]                offered_source;
  logic [CONSUMERS-1:0]                     offered_q;
  logic [CONSUMERS-1:0]                     write;
  logic [CONSUMERS-1:0][63:0]               write_event;

  // consumer ready pins
  // Each pin goes straight into a register and every decision on it is made a cycle later, since scan
  // capture gives an input no hold margin against the clock tree.
  always_ff @(posedge clk) begin
    cons_ready_q <= cons_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cons_valid_q <= '0;
    end else begin
      cons_valid_q <= cons_valid;
    end
  end

  assign departed = cons_valid_q & cons_ready_q;

  // buffer room, counting grants in flight
  // The register holds the buffer count plus the grants in flight, before the previous cycle's departure and
  // without the newest grant. Flags for the three net changes are prepared, and the departure and the newest
  // grant select one. A grant whose event does not come drops out when its stage ends, as the sum would.
  for (genvar k = 0; k < CONSUMERS; k++) begin : g_room
    logic                      missed;
    logic [OCCUPANCY_BITS-1:0] settled;
    logic [OCCUPANCY_BITS-1:0] stay;
    logic [OCCUPANCY_BITS-1:0] leave;

    assign missed = stage_valid[DEQ_LAG-1][k] & ~write[k];
    assign settled = booked[k] - OCCUPANCY_BITS'(departed[k]);
    assign stay = settled + OCCUPANCY_BITS'(stage_valid[0][k]) - OCCUPANCY_BITS'(missed);
    assign leave = stay - OCCUPANCY_BITS'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        booked[k] <= '0;
        below_less[k] <= 1'b1;
        below_even[k] <= 1'b1;
        below_more[k] <= 1'b1;
        at_less[k] <= 1'b0;
        at_even[k] <= 1'b0;
        at_more[k] <= 1'b0;
      end else begin
        booked[k] <= stay;
        below_less[k] <= leave < OCCUPANCY_BITS'(EGRESS_DEPTH);
        below_even[k] <= stay < OCCUPANCY_BITS'(EGRESS_DEPTH);
        below_more[k] <= stay < OCCUPANCY_BITS'(EGRESS_DEPTH - 1);
        at_less[k] <= leave == OCCUPANCY_BITS'(EGRESS_DEPTH);
        at_even[k] <= stay == OCCUPANCY_BITS'(EGRESS_DEPTH);
        at_more[k] <= stay == OCCUPANCY_BITS'(EGRESS_DEPTH - 1);
      end
    end

    // Both values of the ready register are prepared, and it selects last. With the consumer ready, the
    // previous cycle's offers stood and a valid event left, otherwise only offers to a buffer with room stood.
    logic below_ready;
    logic below_idle;
    logic at_ready;
    logic at_idle;

    always_comb begin
      if (offered_q[k] == cons_valid_q[k]) begin
        below_ready = below_even[k];
        at_ready = at_even[k];
      end else if (cons_valid_q[k]) begin
        below_ready = below_less[k];
        at_ready = at_less[k];
      end else begin
        below_ready = below_more[k];
        at_ready = at_more[k];
      end
    end

    assign below_idle = (offered_q[k] & below_q[k]) ? below_more[k] : below_even[k];
    assign at_idle = (offered_q[k] & below_q[k]) ? at_more[k] : at_even[k];
    assign below_depth[k] = cons_ready_q[k] ? below_ready : below_idle;
    assign at_depth[k] = cons_ready_q[k] ? at_ready : at_idle;
    assign room_hint[k] = below_depth[k] | (at_depth[k] & cons_valid[k]);
  end

  // events a partition holds for a consumer, less the grants it has not yet counted
  // The newest stage holds this partition's grant exactly when its offer stood, so that stage is counted
  // through the offer and the ready register selects last.
  for (genvar g = 0; g < GROUPS; g++) begin : g_available
    for (genvar k = 0; k < CONSUMERS; k++) begin : g_consumer
      logic [1:0] held;
      logic [1:0] unseen;

      assign held = out_count[g][2*k +: 2];

      always_comb begin
        unseen = 2'd0;
        for (int s = 1; s < COUNT_LAG; s++) begin
          unseen = unseen + {1'b0, stage_valid[s][k] & (stage_source[s][k] == 3'(g))};
        end
      end

      assign available[g][k] = kept[k] ? (held > unseen + {1'b0, match_grant_q[g][k]}) : (held > unseen);
    end
  end

  // one match of partitions to consumers
  // A waiting config response takes port 0 ahead of every partition, which bounds its delay under traffic.
  // The grant reaches the config unit a cycle late, and its request is ignored in that cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_request
    for (genvar k = 0; k < CONSUMERS; k++) begin : g_consumer
      assign partition_request[g][k] = available[g][k] & room_hint[k];
    end

    // A row's pointer moves past every port that it is granted, whether or not the grant stands, so that a
    // consumer that stops taking events cannot hold its partition's grants while other consumers wait.
    assign used[g] = |match_grant[g];
  end

  assign response_take = response_request & ~response_grant & room_hint[0];

  match_alloc #(
    .ROWS    (GROUPS),
    .COLUMNS (CONSUMERS)
  ) u_match (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (partition_request),
    .taken   ({{(CONSUMERS - 1){1'b0}}, response_take}),
    .advance (used),
    .grant   (match_grant)
  );

  always_comb begin
    for (int k = 0; k < CONSUMERS; k++) begin
      offered[k] = 1'b0;
      offered_source[k] = 3'd0;
      for (int g = 0; g < GROUPS; g++) begin
        offered[k] = offered[k] | match_grant[g][k];
        offered_source[k] = offered_source[k] | ({3{match_grant[g][k]}} & 3'(g));
      end
      if (k == 0) begin
        offered[k] = offered[k] | response_take;
        offered_source[k] = offered_source[k] | ({3{response_take}} & RESPONSE_SOURCE);
      end
    end
  end

  // grants offered in a cycle stand when the buffer had room without a departure or the consumer was ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_grant_q <= '0;
      response_take_q <= 1'b0;
      offered_q <= '0;
      below_q <= '0;
    end else begin
      match_grant_q <= match_grant;
      response_take_q <= response_take;
      offered_q <= offered;
      below_q <= below_depth;
    end
  end

  assign kept = below_q | cons_ready_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_grant
    assign out_grant[g] = match_grant_q[g] & kept;
  end

  assign response_grant = response_take_q & kept[0];

  // in-flight pipeline
  assign stage_valid = {stage_held, offered_q & kept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_held <= '0;
    end else begin
      stage_held <= stage_valid[DEQ_LAG-2:0];
    end
  end

  always_ff @(posedge clk) begin
    stage_source <= {stage_source[DEQ_LAG-2:0], offered_source};
  end

  // the oldest stage meets its event in the input registers
  always_comb begin
    response_written = 1'b0;
    for (int k = 0; k < CONSUMERS; k++) begin
      write[k] = 1'b0;
      write_event[k] = '0;
      if (stage_valid[DEQ_LAG-1][k]) begin
        if (stage_source[DEQ_LAG-1][k] == RESPONSE_SOURCE) begin
          write[k] = 1'b1;
          write_event[k] = response_event;
          response_written = 1'b1;
        end else begin
          for (int g = 0; g < GROUPS; g++) begin
            if (stage_source[DEQ_LAG-1][k] == 3'(g)) begin
              write[k] = deq_valid[g];
              write_event[k] = {deq_event[g][OP_MSB:OP_LSB], GROUP_BITS'(g), deq_event[g][QUEUE_MSB:0]};
            end
          end
        end
      end
    end
  end

  // consumer output buffers
  for (genvar k = 0; k < CONSUMERS; k++) begin : g_buffer
    egress_buffer #(
      .DEPTH (EGRESS_DEPTH)
    ) u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write       (write[k]),
      .write_event (write_event[k]),
      .departed    (departed[k]),
      .cons_valid  (cons_valid[k]),
      .cons_event  (cons_event[k]),
      .count       ()
    );
  end

endmodule
