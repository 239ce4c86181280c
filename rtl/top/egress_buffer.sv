module egress_buffer #(
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [63:0]                  write_event,
  input  logic                         cons_ready,
  output logic                         cons_valid,
  output logic [63:0]                  cons_event,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                            depart;
  logic [COUNT_BITS-1:0]           count_next;
  logic [COUNT_BITS-1:0]           write_slot;
  logic [DEPTH-1:0][63:0]          entry;
  logic [DEPTH-1:0]                shift;
  logic [DEPTH-1:0]                load;

  assign depart = cons_valid & cons_ready;
  assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(depart);
  assign write_slot = count - COUNT_BITS'(depart);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      cons_valid <= 1'b0;
    end else begin
      count <= count_next;
      cons_valid <= count_next != '0;
    end
  end

  // entries
  // Entry 0 drives the pins, and a departure moves every entry down by one. An entry below the count can only
  // shift and one above it only be written, so the data select comes from the count and the departure from
  // the pin reaches only the clock enables.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    if (e < DEPTH - 1) begin : g_shift
      assign shift[e] = count > COUNT_BITS'(e + 1);
    end else begin : g_last
      assign shift[e] = 1'b0;
    end

    assign load[e] = (depart & shift[e]) | (write & (write_slot == COUNT_BITS'(e)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (e < DEPTH - 1) begin : g_next
      always_ff @(posedge gated_clk) begin
        entry[e] <= shift[e] ? entry[e+1] : write_event;
      end
    end else begin : g_tail
      always_ff @(posedge gated_clk) begin
        entry[e] <= write_event;
      end
    end
  end

  assign cons_event = entry[0];

endmodule
