module release_lane
  import evsched_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic [GROUPS-1:0]                                  partition_clear,
  input  logic [PRODUCERS-1:0][GROUPS-1:0]                   release_valid,
  input  logic [PRODUCERS-1:0][GROUPS-1:0][CONSUMER_BITS-1:0] release_consumer,
  input  logic [PRODUCERS-1:0][GROUPS-1:0][FLOW_BITS-1:0]    release_flow,
  input  logic [PRODUCERS-1:0][GROUPS-1:0]                   release_atomic,
  output logic [PRODUCERS-1:0][GROUPS-1:0]                   release_pop,
  input  logic [GROUPS-1:0]                                  credit_return,
  output logic [GROUPS-1:0]                                  rel_valid,
  output logic [GROUPS-1:0][CONSUMER_BITS-1:0]               rel_consumer,
  output logic [GROUPS-1:0][FLOW_BITS-1:0]                   rel_flow,
  output logic [GROUPS-1:0]                                  rel_atomic
);

  localparam int CREDIT_BITS = 4;

  logic [GROUPS-1:0][CREDIT_BITS-1:0]   credits;
  logic [GROUPS-1:0][PRODUCERS-1:0]     request;
  logic [GROUPS-1:0][PRODUCERS-1:0]     grant;
  logic [GROUPS-1:0][PRODUCERS-1:0]     grant_q;
  logic [GROUPS-1:0]                    granted;
  logic [GROUPS-1:0]                    granted_q;
  logic [GROUPS-1:0]                    release_take;
  logic [GROUPS-1:0][CONSUMER_BITS-1:0] picked_consumer;
  logic [GROUPS-1:0][FLOW_BITS-1:0]     picked_flow;
  logic [GROUPS-1:0]                    picked_atomic;

  // requests
  // An atomic release needs one credit of its partition. Nothing goes to a partition while it clears. The
  // grant is registered and the port gives up its entry and the lane takes the fields a cycle later, so a
  // port granted in the last cycle still shows that entry and is passed over.
  for (genvar g = 0; g < GROUPS; g++) begin : g_partition
    for (genvar p = 0; p < PRODUCERS; p++) begin : g_request
      assign request[g][p] = release_valid[p][g] & (~release_atomic[p][g] | (credits[g] != '0)) & ~partition_clear[g]
                           & ~grant_q[g][p];
    end

    rr_arbiter #(
      .N (PRODUCERS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[g]),
      .advance (1'b1),
      .grant   (grant[g])
    );

    assign granted[g] = |request[g];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      granted_q <= '0;
    end else begin
      grant_q <= grant;
      granted_q <= granted;
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      picked_consumer[g] = '0;
      picked_flow[g] = '0;
      picked_atomic[g] = 1'b0;
      release_take[g] = 1'b0;
      for (int p = 0; p < PRODUCERS; p++) begin
        release_pop[p][g] = grant_q[g][p];
        release_take[g] = release_take[g] | (grant[g][p] & release_atomic[p][g]);
        if (grant_q[g][p]) begin
          picked_consumer[g] = picked_consumer[g] | release_consumer[p][g];
          picked_flow[g] = picked_flow[g] | release_flow[p][g];
          picked_atomic[g] = picked_atomic[g] | release_atomic[p][g];
        end
      end
    end
  end

  // lane output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
    end else begin
      rel_valid <= granted_q;
    end
  end

  always_ff @(posedge clk) begin
    rel_consumer <= picked_consumer;
    rel_flow <= picked_flow;
    rel_atomic <= picked_atomic;
  end

  // decrement-queue credits, stepped as the pools are
  for (genvar g = 0; g < GROUPS; g++) begin : g_credit
    logic [CREDIT_BITS-1:0] step;

    assign step = credits[g] + {{(CREDIT_BITS - 1){~credit_return[g]}}, 1'b1};

    always_ff @(posedge clk) begin
      if (!rst_n || partition_clear[g]) begin
        credits[g] <= CREDIT_BITS'(DECREMENT_QUEUE_DEPTH);
      end else if (release_take[g] != credit_return[g]) begin
        credits[g] <= step;
      end
    end
  end

endmodule
