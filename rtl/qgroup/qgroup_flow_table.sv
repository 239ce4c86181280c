module qgroup_flow_table
  import evsched_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     scan_en,
  input  logic                     test_active,
  input  logic                     test_wen,
  input  logic [6:0]               test_waddr,
  input  logic [63:0]              test_wdata,
  input  logic                     test_ren,
  input  logic [6:0]               test_raddr,
  output logic [63:0]              table_rdata,
  input  logic                     release_valid,
  input  logic [FLOW_BITS-1:0]     release_flow,
  input  logic                     forward_valid,
  input  logic [FLOW_BITS-1:0]     forward_flow,
  input  logic                     bind_request,
  input  logic [FLOW_BITS-1:0]     bind_flow,
  input  logic                     speculate_request,
  input  logic [FLOW_BITS-1:0]     speculate_flow,
  output logic                     speculate_grant,
  input  logic                     speculate_claim,
  input  logic                     retry_request,
  input  logic [FLOW_BITS-1:0]     retry_flow,
  input  logic [2:0]               retry_entry,
  output logic                     retry_grant,
  input  logic [CONSUMERS-1:0]     room_choice,
  input  logic                     room_any,
  output logic                     result_bind,
  output logic                     result_retry,
  output logic [2:0]               result_entry,
  output logic                     result_bound,
  output logic [CONSUMER_BITS-1:0] result_consumer,
  output logic                     rel_credit,
  output logic                     forward_room_next,
  output logic                     forward_room_two_next,
  output logic                     clearing
);

  localparam logic [4:0] COUNT_MAX = 5'd31;
  localparam int ENTRIES = DECREMENT_QUEUE_DEPTH + FORWARD_DECREMENTS;
  localparam logic [3:0] LAST_ENTRY = 4'(ENTRIES - 1);
  localparam logic [2:0] FORWARD_ENTRIES = 3'(FORWARD_DECREMENTS);

  logic [ENTRIES-1:0][FLOW_BITS-1:0] decrement_flow;
  logic [ENTRIES-1:0]           decrement_forward;
  logic [3:0]                   decrement_write;
  logic [3:0]                   decrement_second;
  logic [3:0]                   decrement_read;
  logic [3:0]                   decrement_count;
  logic [3:0]                   decrement_count_next;
  logic                         decrement_pop;
  logic                         popped_forward;
  logic [FLOW_BITS-1:0]         popped_flow;
  logic [2:0]                   forward_count;
  logic [2:0]                   forward_count_next;
  logic                         decrement_waiting;
  logic                         decrement_urgent;
  logic                         idle;
  logic                         grant_bind;
  logic                         grant_decrement;
  logic                         drain;
  logic [FLOW_BITS-1:0]         request_flow;
  logic                         request_valid;
  logic [6:0]                   clear_address;
  logic                         stage_one_bind;
  logic                         stage_one_speculate;
  logic                         stage_one_retry;
  logic                         stage_one_decrement;
  logic [FLOW_BITS-1:0]         stage_one_flow;
  logic [2:0]                   stage_one_entry;
  logic                         stage_two_bind;
  logic                         stage_two_retry;
  logic                         stage_two_decrement;
  logic [FLOW_BITS-1:0]         stage_two_flow;
  logic [2:0]                   stage_two_entry;
  logic                         stage_three_bind;
  logic                         stage_three_retry;
  logic                         stage_three_decrement;
  logic [6:0]                   stage_three_address;
  logic [63:0]                  read_word;
  logic                         stage_two_valid;
  logic                         read_clock;
  logic                         history_one_clock;
  logic                         history_two_clock;
  logic                         history_one_valid;
  logic [6:0]                   history_one_address;
  logic [63:0]                  history_one_word;
  logic                         history_two_valid;
  logic [63:0]                  history_two_word;
  logic                         match_one;
  logic                         match_two;
  logic [7:0]                   byte_select;
  logic [63:0]                  current_word;
  logic [7:0]                   current_entry;
  logic [4:0]                   current_count;
  logic [CONSUMER_BITS-1:0]     current_consumer;
  logic [CONSUMER_BITS-1:0]     chosen_consumer;
  logic                         binding;
  logic                         saturated;
  logic                         unplaced;
  logic [7:0]                   new_entry;
  logic                         update;
  logic [63:0]                  update_word;
  logic                         write_enable;
  logic [6:0]                   write_address;
  logic [63:0]                  write_word;

  // decrement queue, up to two pushes and one pop per cycle
  assign decrement_waiting = (decrement_count != 4'd0);
  assign decrement_urgent = (decrement_count >= 4'd4);
  assign idle = ~clear & ~clearing;
  assign drain = decrement_waiting & ~idle;

  // arbitration for the table read: decrements win once four or more wait
  assign grant_bind = idle & bind_request & ~decrement_urgent;
  assign grant_decrement = idle & decrement_waiting & (decrement_urgent | ~bind_request);
  assign speculate_grant = idle & speculate_request & ~bind_request & ~decrement_waiting;
  assign retry_grant = idle & retry_request & ~bind_request & ~decrement_waiting & ~speculate_request;
  assign request_valid = grant_bind | grant_decrement | speculate_grant | retry_grant;

  always_comb begin
    if (grant_bind) begin
      request_flow = bind_flow;
    end else if (grant_decrement) begin
      request_flow = popped_flow;
    end else if (speculate_grant) begin
      request_flow = speculate_flow;
    end else begin
      request_flow = retry_flow;
    end
  end

  // Releases fill at most DECREMENT_QUEUE_DEPTH entries under the top's lane credits, and atomic forwards at
  // most FORWARD_DECREMENTS, which the enqueue selection checks from the room bits below. Only a release's
  // entry returns a lane credit when it leaves.
  assign decrement_pop = grant_decrement | drain;
  // the head entry, selected over the entries that exist, since the pointers count to ENTRIES - 1 only
  always_comb begin
    popped_forward = 1'b0;
    popped_flow = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (decrement_read == 4'(entry)) begin
        popped_forward = decrement_forward[entry];
        popped_flow = decrement_flow[entry];
      end
    end
  end
  assign decrement_count_next = decrement_count + {3'd0, release_valid} + {3'd0, forward_valid}
                              - {3'd0, decrement_pop};
  assign forward_count_next = forward_count + {2'd0, forward_valid} - {2'd0, decrement_pop & popped_forward};
  assign forward_room_next = forward_count_next < FORWARD_ENTRIES;
  assign forward_room_two_next = forward_count_next + 3'd1 < FORWARD_ENTRIES;
  assign decrement_second = (decrement_write == LAST_ENTRY) ? 4'd0 : decrement_write + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decrement_write <= '0;
      decrement_read <= '0;
      decrement_count <= '0;
      forward_count <= '0;
      rel_credit <= 1'b0;
    end else begin
      decrement_count <= decrement_count_next;
      forward_count <= forward_count_next;
      if (release_valid && forward_valid) begin
        decrement_write <= (decrement_second == LAST_ENTRY) ? 4'd0 : decrement_second + 4'd1;
      end else if (release_valid || forward_valid) begin
        decrement_write <= decrement_second;
      end
      if (decrement_pop) begin
        decrement_read <= (decrement_read == LAST_ENTRY) ? 4'd0 : decrement_read + 4'd1;
      end
      rel_credit <= decrement_pop & ~popped_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      decrement_flow[decrement_write] <= release_flow;
      decrement_forward[decrement_write] <= 1'b0;
    end
    if (forward_valid) begin
      decrement_flow[release_valid ? decrement_second : decrement_write] <= forward_flow;
      decrement_forward[release_valid ? decrement_second : decrement_write] <= 1'b1;
    end
  end

  // table macro
  sram_128x64 u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .test_active (test_active),
    .wen         (write_enable),
    .waddr       (write_address),
    .wdata       (write_word),
    .ren         (request_valid),
    .raddr       (request_flow[FLOW_BITS-1:3]),
    .test_wen    (test_wen),
    .test_waddr  (test_waddr),
    .test_wdata  (test_wdata),
    .test_ren    (test_ren),
    .test_raddr  (test_raddr),
    .rdata       (table_rdata)
  );

  // request, macro and data stages
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_one_bind <= 1'b0;
      stage_one_speculate <= 1'b0;
      stage_one_retry <= 1'b0;
      stage_one_decrement <= 1'b0;
      stage_two_bind <= 1'b0;
      stage_two_retry <= 1'b0;
      stage_two_decrement <= 1'b0;
      stage_three_bind <= 1'b0;
      stage_three_retry <= 1'b0;
      stage_three_decrement <= 1'b0;
    end else begin
      stage_one_bind <= grant_bind;
      stage_one_speculate <= speculate_grant;
      stage_one_retry <= retry_grant;
      stage_one_decrement <= grant_decrement;
      stage_two_bind <= stage_one_bind | (stage_one_speculate & speculate_claim);
      stage_two_retry <= stage_one_retry;
      stage_two_decrement <= stage_one_decrement;
      stage_three_bind <= stage_two_bind;
      stage_three_retry <= stage_two_retry;
      stage_three_decrement <= stage_two_decrement;
    end
  end

  always_ff @(posedge clk) begin
    stage_one_flow <= request_flow;
    stage_one_entry <= retry_entry;
    stage_two_flow <= stage_one_flow;
    stage_two_entry <= stage_one_entry;
    stage_three_address <= stage_two_flow[FLOW_BITS-1:3];
    result_entry <= stage_two_entry;
  end

  assign stage_two_valid = stage_two_bind | stage_two_retry | stage_two_decrement;

  clock_gate u_read_gate (.clk(clk), .enable(stage_two_valid), .test_enable(scan_en), .gated_clk(read_clock));

  always_ff @(posedge read_clock) begin
    read_word <= table_rdata;
  end

  // read-modify-write; the two writes issued after the read are bypassed, matched a cycle ahead
  always_ff @(posedge clk) begin
    match_one <= (stage_two_flow[FLOW_BITS-1:3] == stage_three_address);
    match_two <= (stage_two_flow[FLOW_BITS-1:3] == history_one_address);
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_select[byte_index] <= (stage_two_flow[2:0] == 3'(byte_index));
    end
  end

  always_comb begin
    if (history_one_valid && match_one) begin
      current_word = history_one_word;
    end else if (history_two_valid && match_two) begin
      current_word = history_two_word;
    end else begin
      current_word = read_word;
    end
  end

  always_comb begin
    current_entry = '0;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      current_entry = current_entry | (current_word[8*byte_index +: 8] & {8{byte_select[byte_index]}});
    end
  end

  assign current_count = current_entry[4:0];
  assign current_consumer = current_entry[7:5];
  assign binding = stage_three_bind | stage_three_retry;
  assign saturated = (current_count == COUNT_MAX);

  // A fresh flow binds only to a consumer with room, since a pin to a closed window might never drain; it
  // stays unbound and retries.
  assign unplaced = (current_count == 5'd0) & ~room_any;

  always_comb begin
    chosen_consumer = '0;
    for (int consumer = 0; consumer < CONSUMERS; consumer++) begin
      chosen_consumer = chosen_consumer | (CONSUMER_BITS'(consumer) & {CONSUMER_BITS{room_choice[consumer]}});
    end
  end

  always_comb begin
    if (stage_three_decrement) begin
      new_entry = {current_consumer, current_count - {4'd0, current_count != 5'd0}};
    end else if (current_count == 5'd0) begin
      new_entry = {chosen_consumer, 5'd1};
    end else begin
      new_entry = {current_consumer, current_count + 5'd1};
    end
  end

  assign update = stage_three_decrement | (binding & ~saturated & ~unplaced);

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      update_word[8*byte_index +: 8] = byte_select[byte_index] ? new_entry : current_word[8*byte_index +: 8];
    end
  end

  assign result_bind = stage_three_bind;
  assign result_retry = stage_three_retry;
  assign result_bound = ~saturated & ~unplaced;
  assign result_consumer = new_entry[7:5];

  // clearing after reset and after a memory test
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign write_enable = clearing | update;
  assign write_address = clearing ? clear_address : stage_three_address;
  assign write_word = clearing ? 64'd0 : update_word;

  // write history for the bypass
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      history_one_valid <= 1'b0;
      history_two_valid <= 1'b0;
    end else begin
      history_one_valid <= update;
      history_two_valid <= history_one_valid;
    end
  end

  always_ff @(posedge clk) begin
    history_one_address <= write_address;
  end

  clock_gate u_history_one_gate (.clk(clk), .enable(update), .test_enable(scan_en), .gated_clk(history_one_clock));
  clock_gate u_history_two_gate (.clk(clk), .enable(history_one_valid), .test_enable(scan_en), .gated_clk(history_two_clock));

  always_ff @(posedge history_one_clock) begin
    history_one_word <= update_word;
  end

  always_ff @(posedge history_two_clock) begin
    history_two_word <= history_one_word;
  end

endmodule
