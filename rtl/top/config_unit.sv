module config_unit
  import evsched_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       packet_valid,
  input  logic [63:0]                                packet,
  output logic                                       packet_pop,
  output logic [GROUPS-1:0]                          cfg_valid,
  output logic                                       cfg_write,
  output logic [9:0]                                 cfg_addr,
  output logic [31:0]                                cfg_wdata,
  input  logic [GROUPS-1:0]                          cfg_rvalid,
  input  logic [GROUPS-1:0][31:0]                    cfg_rdata,
  output logic                                       pool_write,
  output logic [4:0]                                 pool_index,
  output logic [POOL_BITS-1:0]                       pool_wdata,
  input  logic [PRODUCERS-1:0][POOL_BITS-1:0]        pool_read,
  input  logic [PRODUCERS-1:0]                       drop,
  input  logic [1:0]                                 status,
  output logic                                       response_request,
  output logic [63:0]                                response_event,
  input  logic                                       response_grant,
  input  logic                                       response_written
);

  localparam logic [9:0] ID_ADDRESS = 10'h040;
  localparam logic [9:0] DROP_ADDRESS = 10'h041;
  localparam logic [9:0] STATUS_ADDRESS = 10'h042;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    READ_TOP,
    WAIT_READ,
    RESPOND,
    WAIT_WRITE,
    WRITE_TOP
  } state_t;

  state_t      state;
  logic        write;
  logic [2:0]  target;
  logic [9:0]  address;
  logic [7:0]  tag;
  logic [31:0] data;
  logic [31:0] read_data;
  logic [31:0] top_read_data;
  logic        to_top;
  logic        to_partition;
  logic [3:0]  drop_sum;
  logic [15:0] drop_count;
  logic [16:0] drop_total;
  logic        drop_clear;
  logic [3:0]  drop_sum_q;

  assign to_top = target == TARGET_TOP;
  assign to_partition = ~target[2];
  assign packet_pop = (state == IDLE) & packet_valid;

  // top register reads
  // Each port registers its pool at the read's address, and a top read takes the registers a cycle later, so
  // that no read path gathers the 32 pools from beside the ports.
  always_comb begin
    top_read_data = '0;
    if (address[9:5] == 5'd0) begin
      top_read_data = 32'(pool_read[address[4:2]]);
    end else if (address == ID_ADDRESS) begin
      top_read_data = ID_VALUE;
    end else if (address == DROP_ADDRESS) begin
      top_read_data = 32'(drop_count);
    end else if (address == STATUS_ADDRESS) begin
      top_read_data = 32'(status);
    end
  end

  // one packet at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_valid <= '0;
      pool_write <= 1'b0;
      drop_clear <= 1'b0;
    end else begin
      cfg_valid <= '0;
      pool_write <= 1'b0;
      drop_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (packet_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (to_partition) begin
            cfg_valid[target[1:0]] <= 1'b1;
            state <= write ? IDLE : WAIT_READ;
          end else if (write) begin
            pool_write <= to_top & (address[9:5] == 5'd0);
            drop_clear <= to_top & (address == DROP_ADDRESS);
            state <= WRITE_TOP;
          end else begin
            state <= READ_TOP;
          end
        end
        READ_TOP: begin
          state <= RESPOND;
        end
        // A pool takes a write at the end of the second cycle after the write's EXECUTE, and its port copies the
        // pool for a read at the end of the read's EXECUTE. The next packet waits here one cycle, so that a read
        // straight after a pool write copies the new value.
        WRITE_TOP: begin
          state <= IDLE;
        end
        WAIT_READ: begin
          if (cfg_rvalid[target[1:0]]) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_grant) begin
            state <= WAIT_WRITE;
          end
        end
        default: begin
          if (response_written) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (packet_pop) begin
      write <= packet[CFG_WRITE_BIT];
      target <= packet[CFG_TARGET_MSB:CFG_TARGET_LSB];
      address <= packet[CFG_ADDR_MSB:CFG_ADDR_LSB];
      tag <= packet[CFG_TAG_MSB:CFG_TAG_LSB];
      data <= packet[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_TOP) begin
      read_data <= to_top ? top_read_data : 32'd0;
    end else if (state == WAIT_READ) begin
      read_data <= cfg_rdata[target[1:0]];
    end
  end

  assign cfg_write = write;
  assign cfg_addr = address;
  assign cfg_wdata = data;
  assign pool_index = address[4:0];
  assign pool_wdata = data[POOL_BITS-1:0];
  assign response_request = state == RESPOND;
  assign response_event = {OP_CONFIG, 1'b0, target, address, tag, 8'd0, read_data};

  // dropped transfers, counted in two steps
  always_comb begin
    drop_sum = '0;
    for (int p = 0; p < PRODUCERS; p++) begin
      drop_sum = drop_sum + {3'd0, drop[p]};
    end
  end


  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_sum_q <= '0;
    end else begin
      drop_sum_q <= drop_sum;
    end
  end

  assign drop_total = {1'b0, drop_count} + {13'd0, drop_sum_q};

  always_ff @(posedge clk) begin
    if (!rst_n || drop_clear) begin
      drop_count <= '0;
    end else if (drop_total[16]) begin
      drop_count <= '1;
    end else begin
      drop_count <= drop_total[15:0];
    end
  end

endmodule
