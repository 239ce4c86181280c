module rr_arbiter #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] plain_first;
  logic [N-1:0] masked_below;
  logic [N-1:0] plain_below;
  logic [N-1:0] granted_below;

  assign masked = request & mask;

  // lowest request at or above the pointer, else lowest request
  for (genvar i = 0; i < N; i++) begin : g_below
    localparam logic [N-1:0] LOWER = (N'(1) << i) - N'(1);
    assign masked_below[i] = |(masked & LOWER);
    assign plain_below[i] = |(request & LOWER);
    assign granted_below[i] = |(grant & LOWER);
  end

  assign masked_first = masked & ~masked_below;
  assign plain_first = request & ~plain_below;
  assign grant = (|masked) ? masked_first : plain_first;

  // the pointer moves past the winner once its grant is used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '1;
    end else if (advance && (|request)) begin
      mask <= granted_below;
    end
  end

endmodule
