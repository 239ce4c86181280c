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
  logic [ROWS-1:0][COLUMNS-1:0]           used_grant;
  logic [ROWS-1:0]                        moved;

  // Rows take columns in turn, each the first free column it requests from its pointer on, so no request
  // is left with its row and its column both free. One chain is built for each first row, and the rotation
  // only selects among them. A row ranks its first and second free column without the pick of the row just
  // before it, and that pick only chooses between them, so a step waits for a select and not for a search.
  for (genvar start = 0; start < ROWS; start++) begin : g_chain
    logic [ROWS:0][COLUMNS-1:0]   base;
    logic [ROWS-1:0][COLUMNS-1:0] pick;

    assign base[0] = taken;
    assign base[1] = taken;

    for (genvar step = 0; step < ROWS; step++) begin : g_step
      localparam int ROW = (start + step) % ROWS;

      logic [COLUMNS-1:0] open;
      logic [COLUMNS-1:0] upper;
      logic [COLUMNS-1:0] lower;
      logic [COLUMNS-1:0] upper_below;
      logic [COLUMNS-1:0] lower_below;
      logic [COLUMNS-1:0] upper_first;
      logic [COLUMNS-1:0] lower_first;
      logic [COLUMNS-1:0] upper_past;
      logic [COLUMNS-1:0] lower_past;
      logic [COLUMNS-1:0] upper_second;
      logic [COLUMNS-1:0] lower_second;
      logic [COLUMNS-1:0] ranked_first;
      logic [COLUMNS-1:0] ranked_second;

      assign open = request[ROW] & ~base[step];
      assign upper = open & mask[ROW];
      assign lower = open & ~mask[ROW];

      // columns below each column, in each half of the pointer order
      for (genvar column = 0; column < COLUMNS; column++) begin : g_rank
        localparam logic [COLUMNS-1:0] LOWER = (COLUMNS'(1) << column) - COLUMNS'(1);

        assign upper_below[column] = |(upper & LOWER);
        assign lower_below[column] = |(lower & LOWER);
        assign upper_past[column] = |(upper & ~upper_first & LOWER);
        assign lower_past[column] = |(lower & ~lower_first & LOWER);
      end

      assign upper_first = upper & ~upper_below;
      assign lower_first = lower & ~lower_below;
      assign upper_second = upper & upper_below & ~upper_past;
      assign lower_second = lower & lower_below & ~lower_past;
      assign ranked_first = (|upper) ? upper_first : lower_first;
      assign ranked_second = (|upper_second) ? upper_second : ((|upper) ? lower_first : lower_second);

      if (step == 0) begin : g_lead
        assign pick[step] = ranked_first;
      end else begin : g_follow
        assign pick[step] = (|(ranked_first & pick[step-1])) ? ranked_second : ranked_first;
      end

      assign chain_grant[start][ROW] = pick[step];

      if (step >= 1) begin : g_base
        assign base[step+1] = base[step] | pick[step-1];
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
  // A pointer moves one cycle after its grant, which keeps the update off the match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= ROWS'(1);
      mask <= '1;
      moved <= '0;
    end else begin
      first <= {first[ROWS-2:0], first[ROWS-1]};
      for (int row = 0; row < ROWS; row++) begin
        moved[row] <= advance[row] & (|grant[row]);
        if (moved[row]) begin
          for (int column = 0; column < COLUMNS; column++) begin
            mask[row][column] <= |(used_grant[row] & ((COLUMNS'(1) << column) - COLUMNS'(1)));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    used_grant <= grant;
  end

endmodule
