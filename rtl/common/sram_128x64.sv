module sram_128x64 (
  input  logic        clk,
  input  logic        test_active,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        test_wen,
  input  logic [6:0]  test_waddr,
  input  logic [63:0] test_wdata,
  input  logic        test_ren,
  input  logic [6:0]  test_raddr,
  output logic [63:0] rdata
);

  logic        wen_q;
  logic [6:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        ren_q;
  logic [6:0]  raddr_q;
  logic        test_wen_q;
  logic [6:0]  test_waddr_q;
  logic [63:0] test_wdata_q;
  logic        test_ren_q;
  logic [6:0]  test_raddr_q;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        bypass_hit;
  logic        bypass_q;
  logic [63:0] bypass_data_q;

  // request registers
  always_ff @(posedge clk) begin
    wen_q <= wen;
    waddr_q <= waddr;
    wdata_q <= wdata;
    ren_q <= ren;
    raddr_q <= raddr;
    test_wen_q <= test_wen;
    test_waddr_q <= test_waddr;
    test_wdata_q <= test_wdata;
    test_ren_q <= test_ren;
    test_raddr_q <= test_raddr;
  end

  // test mux
  assign macro_wen = test_active ? test_wen_q : wen_q;
  assign macro_waddr = test_active ? test_waddr_q : waddr_q;
  assign macro_wdata = test_active ? test_wdata_q : wdata_q;
  assign macro_ren = test_active ? test_ren_q : ren_q;
  assign macro_raddr = test_active ? test_raddr_q : raddr_q;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // same-cycle write bypass
  // The macro returns the old word when a read and a write to one address share an edge,
  // so the written word is kept and returned in its place.
  assign bypass_hit = ~test_active & ren_q & wen_q & (raddr_q == waddr_q);

  always_ff @(posedge clk) begin
    bypass_q <= bypass_hit;
    if (bypass_hit) begin
      bypass_data_q <= wdata_q;
    end
  end

  assign rdata = bypass_q ? bypass_data_q : macro_rdata;

endmodule
