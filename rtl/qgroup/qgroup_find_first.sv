module qgroup_find_first #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] below;

  qgroup_prefix_or #(.WIDTH(WIDTH)) u_prefix (
    .request (request),
    .below   (below)
  );

  assign first = request & ~below;

endmodule
