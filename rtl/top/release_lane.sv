module release_lane
  import evsched_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [GROUPS-1:0]                     partition_clear,
  input  logic [PRODUCERS-1:0]                  release_valid,
  input  logic [PRODUCERS-1:0][GROUP_BITS-1:0]  release_group,
  input  logic [PRODUCERS-1:0][CONSUMER_BITS-1:0] release_consumer,
  input  logic [PRODUCERS-1:0][FLOW_BITS-1:0]   release_flow,
  input  logic [PRODUCERS-1:0]                  release_atomic,
  output logic [PRODUCERS-1:0]                  release_pop,
  input  logic [GROUPS-1:0]                     credit_return,
  input  logic [GROUPS-1:0]                     enqueue_take,
  output logic [GROUPS-1:0]                     credit_two_next,
  output logic [GROUPS-1:0]                     credit_three_next,
  output logic [GROUPS-1:0]                     rel_valid,
  output logic [GROUPS-1:0][CONSUMER_BITS-1:0]  rel_consumer,
  output logic [GROUPS-1:0][FLOW_BITS-1:0]      rel_flow,
  output logic [GROUPS-1:0]                     rel_atomic
);

  localparam int CREDIT_BITS = 4;

  logic [GROUPS-1:0][CREDIT_BITS-1:0]   credits;
  logic [GROUPS-1:0]                    credit_one;
  logic [GROUPS-1:0][PRODUCERS-1:0]     request;
  logic [GROUPS-1:0][PRODUCERS-1:0]     grant;
  logic [GROUPS-1:0]                    granted;
  logic [GROUPS-1:0]                    release_take;
  logic [GROUPS-1:0][CONSUMER_BITS-1:0] picked_consumer;
  logic [GROUPS-1:0][FLOW_BITS-1:0]     picked_flow;
  logic [GROUPS-1:0]                    picked_atomic;

  // requests
  // An atomic release needs one credit of its partition. Nothing goes to a partition while it clears.
  for (genvar g = 0; g < GROUPS; g++) begin : g_partition
    for (genvar p = 0; p < PRODUCERS; p++) begin : g_request
      assign request[g][p] = release_valid[p] & (release_group[p] == GROUP_BITS'(g)) & (~release_atomic[p] | credit_one[g]) & ~partition_clear[g];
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

  always_comb begin
    release_pop = '0;
    for (int g = 0; g < GROUPS; g++) begin
      picked_consumer[g] = '0;
      picked_flow[g] = '0;
      picked_atomic[g] = 1'b0;
      for (int p = 0; p < PRODUCERS; p++) begin
        release_pop[p] = release_pop[p] | grant[g][p];
        if (grant[g][p]) begin
          picked_consumer[g] = picked_consumer[g] | release_consumer[p];
          picked_flow[g] = picked_flow[g] | release_flow[p];
          picked_atomic[g] = picked_atomic[g] | release_atomic[p];
        end
      end
      release_take[g] = granted[g] & picked_atomic[g];
    end
  end

  // lane output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
    end else begin
      rel_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    rel_consumer <= picked_consumer;
    rel_flow <= picked_flow;
    rel_atomic <= picked_atomic;
  end

  // decrement-queue credits
  // An atomic forward enqueue asks for two credits so that it never races a release for the last one. Its
  // take arrives registered and is subtracted here first. The allocator decides on the next cycle's credits,
  // before its own take of this cycle.
  for (genvar g = 0; g < GROUPS; g++) begin : g_credit
    logic [CREDIT_BITS-1:0] available;
    logic [CREDIT_BITS-1:0] kept;
    logic [CREDIT_BITS-1:0] taken;
    logic [CREDIT_BITS-1:0] credits_next;

    assign available = credits[g] - {3'd0, enqueue_take[g]};
    assign credit_one[g] = available != '0;
    assign kept = available + {3'd0, credit_return[g]};
    assign taken = available - {3'd0, ~credit_return[g]};
    assign credits_next = release_take[g] ? taken : kept;
    assign credit_two_next[g] = credits_next >= CREDIT_BITS'(2);
    assign credit_three_next[g] = credits_next >= CREDIT_BITS'(3);

    always_ff @(posedge clk) begin
      if (!rst_n || partition_clear[g]) begin
        credits[g] <= CREDIT_BITS'(DECREMENT_QUEUE_DEPTH);
      end else begin
        credits[g] <= credits_next;
      end
    end
  end

endmodule
