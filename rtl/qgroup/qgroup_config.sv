module qgroup_config
  import evsched_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  cfg_valid,
  input  logic                                  cfg_write,
  input  logic [9:0]                            cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  input  logic [QUEUES-1:0][COUNT_BITS-1:0]     count,
  input  logic [CONSUMERS-1:0][COUNT_BITS-1:0]  window_count,
  input  logic [3:0]                            status,
  output logic [QUEUES-1:0][COUNT_BITS-1:0]     limit,
  output logic [QUEUES-1:0][7:0]                level,
  output logic [QUEUES-1:0][2:0]                level_code,
  output logic [QUEUES-1:0][7:0]                weight,
  output logic [QUEUES-1:0]                     atomic,
  output logic [CONSUMERS-1:0][COUNT_BITS-1:0]  window,
  output logic                                  cfg_rvalid,
  output logic [31:0]                           cfg_rdata
);

  localparam logic [COUNT_BITS-1:0] DEPTH = COUNT_BITS'(RING_DEPTH);
  localparam logic [COUNT_BITS-1:0] WINDOW_RESET = COUNT_BITS'(8);
  localparam logic [1:0] QUEUE_CONFIG = 2'd0;
  localparam logic [1:0] WINDOW = 2'd1;
  localparam logic [1:0] QUEUE_COUNT = 2'd2;
  localparam logic [1:0] WINDOW_COUNT = 2'd3;
  localparam logic [7:0] STATUS_INDEX = 8'hF0;

  logic [1:0]            region;
  logic [7:0]            index;
  logic                  write;
  logic [COUNT_BITS-1:0] limit_written;
  logic [31:0]           read_data;

  assign region = cfg_addr[9:8];
  assign index = cfg_addr[7:0];
  assign write = cfg_valid & cfg_write;
  assign limit_written = (cfg_wdata[4:0] > DEPTH) ? DEPTH : cfg_wdata[4:0];

  // writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        limit[queue] <= DEPTH;
        level[queue] <= 8'd1;
        weight[queue] <= 8'd1;
        atomic[queue] <= 1'b0;
      end
      for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
        window[consumer] <= WINDOW_RESET;
      end
    end else if (write) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (region == QUEUE_CONFIG && index == 8'(queue)) begin
          limit[queue] <= limit_written;
          level[queue] <= 8'd1 << cfg_wdata[10:8];
          weight[queue] <= cfg_wdata[23:16];
          atomic[queue] <= cfg_wdata[24];
        end
      end
      for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
        if (region == WINDOW && index == 8'(consumer)) begin
          window[consumer] <= cfg_wdata[4:0];
        end
      end
    end
  end

  // levels are kept one-hot for the scheduler
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      level_code[queue] = '0;
      for (int level_index = 0; level_index < 8; level_index++) begin
        level_code[queue] = level_code[queue] | (3'(level_index) & {3{level[queue][level_index]}});
      end
    end
  end

  // reads, unmapped addresses give zero
  always_comb begin
    read_data = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (index == 8'(queue)) begin
        if (region == QUEUE_CONFIG) begin
          read_data = read_data | {7'd0, atomic[queue], weight[queue], 5'd0, level_code[queue], 3'd0, limit[queue]};
        end
        if (region == QUEUE_COUNT) begin
          read_data = read_data | {27'd0, count[queue]};
        end
      end
    end
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      if (index == 8'(consumer)) begin
        if (region == WINDOW) begin
          read_data = read_data | {27'd0, window[consumer]};
        end
        if (region == WINDOW_COUNT) begin
          read_data = read_data | {27'd0, window_count[consumer]};
        end
      end
    end
    if (region == WINDOW_COUNT && index == STATUS_INDEX) begin
      read_data = {28'd0, status};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= cfg_valid & ~cfg_write;
      cfg_rdata <= (cfg_valid & ~cfg_write) ? read_data : 32'd0;
    end
  end

endmodule
