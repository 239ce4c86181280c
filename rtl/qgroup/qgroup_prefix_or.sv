module qgroup_prefix_or #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] below
);

  localparam int STEPS = 6;

  logic [STEPS:0][WIDTH-1:0] prefix;

  // parallel prefix, log depth, for up to 64 requests
  assign prefix[0] = request;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= (1 << step)) begin : g_join
        assign prefix[step + 1][bit_index] = prefix[step][bit_index] | prefix[step][bit_index - (1 << step)];
      end else begin : g_pass
        assign prefix[step + 1][bit_index] = prefix[step][bit_index];
      end
    end
  end

  assign below = {prefix[STEPS][WIDTH-2:0], 1'b0};

endmodule
