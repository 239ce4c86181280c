module match_alloc #(
  parameter int ROWS = 4,
  parameter int COLUMNS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [ROWS-1:0][COLUMNS-1:0]    request,
  input  logic [COLUMNS-1:0]              taken,
  input  logic [ROWS-1:0]                 advance,
  output logic [ROWS-1:0][COLUMNS-1:0]    grant
);

  logic [ROWS-1:0]                        first;
  logic [ROWS-1:0][COLUMNS-1:0]           mask;
  logic [ROWS-1:0][ROWS-1:0][COLUMNS-1:0] chain_grant;

  // Rows take columns in turn, each the first free column it requests from its pointer on, so no request
  // is left with its row and its column both free. One chain is built for each first row, and the rotation
  // only selects among them.
  for (genvar start = 0; start < ROWS; start++) begin : g_chain
    logic [ROWS-1:0][COLUMNS-1:0] used;

    assign used[0] = taken;

    for (genvar step = 0; step < ROWS; step++) begin : g_step
      localparam int ROW = (start + step) % ROWS;

      logic [COLUMNS-1:0] free;
      logic [COLUMNS-1:0] masked;
      logic [COLUMNS-1:0] masked_below;
      logic [COLUMNS-1:0] free_below;
      logic [COLUMNS-1:0] pick;

      assign free = request[ROW] & ~used[step];
      assign masked = free & mask[ROW];

      for (genvar column = 0; column < COLUMNS; column++) begin : g_below
        localparam logic [COLUMNS-1:0] LOWER = (COLUMNS'(1) << column) - COLUMNS'(1);
        assign masked_below[column] = |(masked & LOWER);
        assign free_below[column] = |(free & LOWER);
      end

      assign pick = (|masked) ? (masked & ~masked_below) : (free & ~free_below);
      assign chain_grant[start][ROW] = pick;

      if (step < ROWS - 1) begin : g_used
        assign used[step+1] = used[step] | pick;
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int start = 0; start < ROWS; start++) begin
      for (int row = 0; row < ROWS; row++) begin
        grant[row] = grant[row] | (chain_grant[start][row] & {COLUMNS{first[start]}});
      end
    end
  end

  // rotation of the first row, and row pointers that move past a used grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= ROWS'(1);
      mask <= '1;
    end else begin
      first <= {first[ROWS-2:0], first[ROWS-1]};
      for (int row = 0; row < ROWS; row++) begin
        if (advance[row] && (|grant[row])) begin
          for (int column = 0; column < COLUMNS; column++) begin
            mask[row][column] <= |(grant[row] & ((COLUMNS'(1) << column) - COLUMNS'(1)));
          end
        end
      end
    end
  end

endmodule
