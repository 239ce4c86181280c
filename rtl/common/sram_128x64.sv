module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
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

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_test;
  logic [63:0] macro_rdata;
  logic        bypass_hit;
  logic        bypass_q;
  logic [63:0] bypass_data_q;
  logic        read_clock;
  logic        write_clock;

  // test mux, then one request register per macro input
  always_ff @(posedge clk) begin
    macro_wen <= test_active ? test_wen : wen;
    macro_waddr <= test_active ? test_waddr : waddr;
    macro_wdata <= test_active ? test_wdata : wdata;
    macro_ren <= test_active ? test_ren : ren;
    macro_raddr <= test_active ? test_raddr : raddr;
    macro_test <= test_active;
  end

  // The register file's clocks pass only on the edges that read or write it: its clock pins take their
  // energy on every edge, whether or not the access enable is set.
  clock_gate u_read_gate (.clk(clk), .enable(macro_ren), .test_enable(scan_en), .gated_clk(read_clock));
  clock_gate u_write_gate (.clk(clk), .enable(macro_wen), .test_enable(scan_en), .gated_clk(write_clock));

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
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
  assign bypass_hit = ~macro_test & macro_ren & macro_wen & (macro_raddr == macro_waddr);

  always_ff @(posedge clk) begin
    bypass_q <= bypass_hit;
    if (bypass_hit) begin
      bypass_data_q <= macro_wdata;
    end
  end

  assign rdata = bypass_q ? bypass_data_q : macro_rdata;

endmodule
