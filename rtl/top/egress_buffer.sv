module egress_buffer #(
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [63:0]                  write_event,
  input  logic                         departed,
  output logic                         cons_valid,
  output logic [63:0]                  cons_event,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SLOT_BITS = $clog2(DEPTH);

  logic [COUNT_BITS-1:0]           filled;
  logic [SLOT_BITS-1:0]            head_q;
  logic [SLOT_BITS-1:0]            head;
  logic [SLOT_BITS-1:0]            tail;
  logic [SLOT_BITS-1:0]            shown;
  logic [DEPTH-1:0][63:0]          entry;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(DEPTH - 1)) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  function automatic logic [SLOT_BITS-1:0] previous_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == '0) ? SLOT_BITS'(DEPTH - 1) : slot - SLOT_BITS'(1);
  endfunction

  // occupancy and read position
  // The registers hold the state before the previous cycle's departure, which is applied here, so the
  // consumer's ready pin is seen only through its own register.
  assign count = filled - COUNT_BITS'(departed);
  assign head = departed ? next_slot(head_q) : head_q;
  assign cons_valid = departed ? (filled != COUNT_BITS'(1)) : (filled != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      head_q <= '0;
      tail <= '0;
    end else begin
      filled <= count + COUNT_BITS'(write);
      head_q <= head;
      if (write) begin
        tail <= next_slot(tail);
      end
    end
  end

  // entries
  // A write goes to the slot after the newest event, so it never waits for the departure. An empty buffer
  // shows the event that left last, or the last slot after a reset.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    logic gated_clk;

    assign load = write & (tail == SLOT_BITS'(e));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry[e] <= write_event;
    end
  end

  assign shown = cons_valid ? head : previous_slot(head);
  assign cons_event = entry[shown];

endmodule
