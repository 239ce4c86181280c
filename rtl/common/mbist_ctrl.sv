module mbist_ctrl #(
  parameter int MEMORIES = 1,
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  output logic                          running,
  output logic                          done,
  output logic                          fail,
  output logic                          test_wen,
  output logic [ADDRESS_BITS-1:0]       test_waddr,
  output logic [DATA_BITS-1:0]          test_wdata,
  output logic                          test_ren,
  output logic [ADDRESS_BITS-1:0]       test_raddr,
  input  logic [MEMORIES*DATA_BITS-1:0] rdata
);

  localparam logic [3:0] LAST_ELEMENT = 4'd9;
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  // pattern kinds
  localparam logic [1:0] ZEROS = 2'd0;
  localparam logic [1:0] ONES = 2'd1;
  localparam logic [1:0] CHECKER = 2'd2;
  localparam logic [1:0] INVERSE = 2'd3;

  logic                    start_q;
  logic                    start_rise;
  logic                    issuing;
  logic [2:0]              drain;
  logic [3:0]              element;
  logic [ADDRESS_BITS-1:0] count;
  logic                    phase;
  logic                    two_ops;
  logic                    descending;
  logic                    is_write;
  logic [1:0]              kind;
  logic [ADDRESS_BITS-1:0] address;
  logic                    last_op;
  logic                    last_address;
  logic                    read_issue;
  logic                    read_stage1;
  logic                    read_stage2;
  logic [1:0]              kind_stage1;
  logic [1:0]              kind_stage2;
  logic                    parity_stage1;
  logic                    parity_stage2;
  logic [DATA_BITS-1:0]    write_pattern;
  logic [DATA_BITS-1:0]    expected;
  logic [MEMORIES-1:0]     mismatch;

  // march c- elements 0..5, checkerboard elements 6..9
  always_comb begin
    two_ops = (element >= 4'd1) && (element <= 4'd4);
    descending = (element == 4'd3) || (element == 4'd4);
    is_write = 1'b0;
    kind = ZEROS;
    case (element)
      4'd0: begin
        is_write = 1'b1;
        kind = ZEROS;
      end
      4'd1: begin
        is_write = phase;
        kind = phase ? ONES : ZEROS;
      end
      4'd2: begin
        is_write = phase;
        kind = phase ? ZEROS : ONES;
      end
      4'd3: begin
        is_write = phase;
        kind = phase ? ONES : ZEROS;
      end
      4'd4: begin
        is_write = phase;
        kind = phase ? ZEROS : ONES;
      end
      4'd5: begin
        is_write = 1'b0;
        kind = ZEROS;
      end
      4'd6: begin
        is_write = 1'b1;
        kind = CHECKER;
      end
      4'd7: begin
        is_write = 1'b0;
        kind = CHECKER;
      end
      4'd8: begin
        is_write = 1'b1;
        kind = INVERSE;
      end
      default: begin
        is_write = 1'b0;
        kind = INVERSE;
      end
    endcase
  end

  assign address = descending ? ~count : count;
  assign last_op = ~two_ops | phase;
  assign last_address = &count;
  assign start_rise = start & ~start_q;
  assign read_issue = issuing & ~is_write;

  // test request
  assign write_pattern = kind[1] ? ({(DATA_BITS / 2){2'b01}} ^ {DATA_BITS{address[0] ^ kind[0]}}) : {DATA_BITS{kind[0]}};
  assign test_wen = issuing & is_write;
  assign test_waddr = address;
  assign test_wdata = write_pattern;
  assign test_ren = read_issue;
  assign test_raddr = address;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b1;
      running <= 1'b0;
      issuing <= 1'b0;
      drain <= 3'd0;
      element <= 4'd0;
      count <= '0;
      phase <= 1'b0;
      done <= 1'b0;
    end else begin
      start_q <= start;
      if (start_rise && !running) begin
        running <= 1'b1;
        issuing <= 1'b1;
        drain <= 3'd0;
        element <= 4'd0;
        count <= '0;
        phase <= 1'b0;
        done <= 1'b0;
      end else if (issuing) begin
        if (last_op) begin
          phase <= 1'b0;
          count <= count + 1'b1;
          if (last_address) begin
            if (element == LAST_ELEMENT) begin
              issuing <= 1'b0;
            end else begin
              element <= element + 4'd1;
            end
          end
        end else begin
          phase <= 1'b1;
        end
      end else if (running) begin
        drain <= drain + 3'd1;
        if (drain == DRAIN_CYCLES - 3'd1) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // expected data, aligned with the read data two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    kind_stage1 <= kind;
    kind_stage2 <= kind_stage1;
    parity_stage1 <= address[0];
    parity_stage2 <= parity_stage1;
  end

  assign expected = kind_stage2[1] ? ({(DATA_BITS / 2){2'b01}} ^ {DATA_BITS{parity_stage2 ^ kind_stage2[0]}}) : {DATA_BITS{kind_stage2[0]}};

  // compare
  always_ff @(posedge clk) begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (!rst_n) begin
        mismatch[memory] <= 1'b0;
      end else begin
        mismatch[memory] <= read_stage2 && (rdata[memory*DATA_BITS +: DATA_BITS] != expected);
      end
    end
  end

  // sticky fail, final one cycle before done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (start_rise && !running) begin
      fail <= 1'b0;
    end else if (|mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
