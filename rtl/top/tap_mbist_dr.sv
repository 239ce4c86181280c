module tap_mbist_dr #(
  parameter int CONTROLLERS = 5
) (
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tdi,
  input  logic                   logic_reset,
  input  logic                   select,
  input  logic                   capture_dr,
  input  logic                   shift_dr,
  input  logic                   update_dr,
  input  logic [CONTROLLERS-1:0] done,
  input  logic [CONTROLLERS-1:0] fail,
  output logic [CONTROLLERS-1:0] start,
  output logic                   tdo
);

  logic [CONTROLLERS-1:0]   done_sync;
  logic [CONTROLLERS-1:0]   fail_sync;
  logic [3*CONTROLLERS-1:0] shift;

  // status from the core clock
  for (genvar c = 0; c < CONTROLLERS; c++) begin : g_sync
    sync_2ff u_done_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (done[c]),
      .q     (done_sync[c])
    );

    sync_2ff u_fail_sync (
      .clk   (tck),
      .rst_n (trst_n),
      .d     (fail[c]),
      .q     (fail_sync[c])
    );
  end

  // data register, start bits nearest the output
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      shift <= '0;
      start <= '0;
    end else begin
      if (select && capture_dr) begin
        shift <= {fail_sync, done_sync, start};
      end else if (select && shift_dr) begin
        shift <= {tdi, shift[3*CONTROLLERS-1:1]};
      end
      if (logic_reset) begin
        start <= '0;
      end else if (select && update_dr) begin
        start <= shift[CONTROLLERS-1:0];
      end
    end
  end

  assign tdo = shift[0];

endmodule
