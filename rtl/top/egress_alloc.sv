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

  logic [DEQ_LAG-1:0][CONSUMERS-1:0]       stage_valid;
  logic [DEQ_LAG-1:0][CONSUMERS-1:0][2:0]  stage_source;
  logic [CONSUMERS-1:0][OCCUPANCY_BITS-1:0] settled;
  logic [CONSUMERS-1:0]                    below_plain;
  logic [CONSUMERS-1:0]                    below_plus;
  logic [CONSUMERS-1:0]                    at_plain;
  logic [CONSUMERS-1:0]                    at_plus;
  logic [CONSUMERS-1:0]                    below_depth;
  logic [CONSUMERS-1:0]                    at_depth;
  logic [CONSUMERS-1:0]                    room_hint;
  logic [CONSUMERS-1:0]                    room;
  logic [GROUPS-1:0][CONSUMERS-1:0]        available;
  logic [GROUPS-1:0][CONSUMERS-1:0]        partition_request;
  logic [GROUPS-1:0][CONSUMERS-1:0]        match_grant;
  logic [GROUPS-1:0][CONSUMERS-1:0]        grant;
  logic [GROUPS-1:0]                       used;
  logic                                    response_take;
  logic [CONSUMERS-1:0]                    decided;
  logic [CONSUMERS-1:0][2:0]               decided_source;
  logic [CONSUMERS-1:0]                    write;
  logic [CONSUMERS-1:0][63:0]              write_event;

  // buffer room, counting grants in flight
  // The register holds the buffer count plus the grants in flight but the newest, which the stage register
  // adds by selecting between two prepared flags. So this cycle's grant reaches only the stage register. A
  // departure in this cycle frees its slot at once. A grant whose event does not come drops out when its
  // stage ends, as the sum would.
  for (genvar k = 0; k < CONSUMERS; k++) begin : g_room
    logic                      depart;
    logic                      missed;
    logic [OCCUPANCY_BITS-1:0] stay;
    logic [OCCUPANCY_BITS-1:0] leave;

    // both outcomes of the departure at the pin are prepared
    assign depart = cons_valid[k] & cons_ready[k];
    assign missed = stage_valid[DEQ_LAG-1][k] & ~write[k];
    assign stay = settled[k] + OCCUPANCY_BITS'(stage_valid[0][k]) - OCCUPANCY_BITS'(missed);
    assign leave = stay - OCCUPANCY_BITS'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        settled[k] <= '0;
        below_plain[k] <= 1'b1;
        below_plus[k] <= 1'b1;
        at_plain[k] <= 1'b0;
        at_plus[k] <= 1'b0;
      end else begin
        settled[k] <= depart ? leave : stay;
        below_plain[k] <= depart ? (leave < OCCUPANCY_BITS'(EGRESS_DEPTH)) : (stay < OCCUPANCY_BITS'(EGRESS_DEPTH));
        below_plus[k] <= depart ? (stay < OCCUPANCY_BITS'(EGRESS_DEPTH)) : (stay < OCCUPANCY_BITS'(EGRESS_DEPTH - 1));
        at_plain[k] <= depart ? (leave == OCCUPANCY_BITS'(EGRESS_DEPTH)) : (stay == OCCUPANCY_BITS'(EGRESS_DEPTH));
        at_plus[k] <= depart ? (stay == OCCUPANCY_BITS'(EGRESS_DEPTH)) : (stay == OCCUPANCY_BITS'(EGRESS_DEPTH - 1));
      end
    end

    assign below_depth[k] = stage_valid[0][k] ? below_plus[k] : below_plain[k];
    assign at_depth[k] = stage_valid[0][k] ? at_plus[k] : at_plain[k];
    assign room_hint[k] = below_depth[k] | (at_depth[k] & cons_valid[k]);
    assign room[k] = below_depth[k] | (at_depth[k] & cons_valid[k] & cons_ready[k]);
  end

  // events a partition holds for a consumer, less the grants it has not yet counted
  for (genvar g = 0; g < GROUPS; g++) begin : g_available
    for (genvar k = 0; k < CONSUMERS; k++) begin : g_consumer
      logic [1:0] held;
      logic [1:0] unseen;

      assign held = out_count[g][2*k +: 2];

      always_comb begin
        unseen = 2'd0;
        for (int s = 0; s < COUNT_LAG; s++) begin
          unseen = unseen + {1'b0, stage_valid[s][k] & (stage_source[s][k] == 3'(g))};
        end
      end

      assign available[g][k] = held > unseen;
    end
  end

  // one match of partitions to consumers
  // A waiting config response takes port 0 ahead of every partition, which bounds its delay under traffic.
  for (genvar g = 0; g < GROUPS; g++) begin : g_request
    for (genvar k = 0; k < CONSUMERS; k++) begin : g_consumer
      assign partition_request[g][k] = available[g][k] & room_hint[k];
      assign grant[g][k] = match_grant[g][k] & room[k];
    end

    assign used[g] = |grant[g];
  end

  assign response_take = response_request & room_hint[0];
  assign response_grant = response_request & room[0];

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
      decided[k] = 1'b0;
      decided_source[k] = 3'd0;
      for (int g = 0; g < GROUPS; g++) begin
        decided[k] = decided[k] | grant[g][k];
        decided_source[k] = decided_source[k] | ({3{grant[g][k]}} & 3'(g));
      end
      if (k == 0) begin
        decided[k] = decided[k] | response_grant;
        decided_source[k] = decided_source[k] | ({3{response_grant}} & RESPONSE_SOURCE);
      end
    end
  end

  // grant registers and the in-flight pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_grant <= '0;
      stage_valid <= '0;
    end else begin
      out_grant <= grant;
      stage_valid <= {stage_valid[DEQ_LAG-2:0], decided};
    end
  end

  always_ff @(posedge clk) begin
    stage_source <= {stage_source[DEQ_LAG-2:0], decided_source};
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
      .cons_ready  (cons_ready[k]),
      .cons_valid  (cons_valid[k]),
      .cons_event  (cons_event[k]),
      .count       ()
    );
  end

endmodule
