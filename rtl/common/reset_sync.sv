module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;
  logic functional;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // scan controls the core reset directly from the pin
  // The select is built from cells so that no consensus term joins the pin to the output: with test_mode
  // low, the reset then reaches the core only through the two registers.
  INVx1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (released),
    .Y  (rst_n_out)
  );

endmodule
