module ingress
  import evsched_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_active,
  input  logic                        test_wen,
  input  logic [5:0]                  test_waddr,
  input  logic [63:0]                 test_wdata,
  input  logic                        test_ren,
  input  logic [5:0]                  test_raddr,
  output logic [63:0]                 test_rdata,
  input  logic                        prod_valid,
  input  logic                        prod_ready,
  input  logic [63:0]                 prod_event,
  output logic [GROUPS-1:0]           room_new,
  output logic [GROUPS-1:0]           room_forward,
  output logic                        room_release,
  output logic                        room_config,
  output logic                        drop,
  output logic [GROUPS-1:0]           new_valid,
  output logic [GROUPS-1:0][63:0]     new_head,
  output logic [GROUPS-1:0]           forward_valid,
  output logic [GROUPS-1:0][63:0]     forward_head,
  input  logic [GROUPS-1:0]           pop_new,
  input  logic [GROUPS-1:0]           pop_forward,
  output logic                        release_valid,
  output logic [GROUP_BITS-1:0]       release_group,
  output logic [CONSUMER_BITS-1:0]    release_consumer,
  output logic [FLOW_BITS-1:0]        release_flow,
  output logic                        release_atomic,
  input  logic                        release_pop,
  output logic                        config_valid,
  output logic [63:0]                 config_packet,
  input  logic                        config_pop
);

  localparam int VQS = 2 * GROUPS;
  localparam int SLOT_BITS = 3;
  localparam int RELEASE_BITS = GROUP_BITS + CONSUMER_BITS + FLOW_BITS + 1;

  logic                          transfer;
  logic [1:0]                    op;
  logic [GROUP_BITS-1:0]         group;
  logic                          is_forward;
  logic                          is_release;
  logic                          is_config;
  logic                          in_range;
  logic [2:0]                    vq;
  logic [VQS-1:0]                vq_space;
  logic [VQS-1:0]                vq_open;
  logic                          release_space;
  logic                          config_space;
  logic                          accept_vq;
  logic                          accept_release;
  logic                          accept_config;
  logic [VQS-1:0]                arrive;
  logic [VQS-1:0]                pop;
  logic [VQS-1:0][3:0]           count;
  logic [VQS-1:0][3:0]           count_next;
  logic [VQS-1:0][3:0]           count_kept;
  logic [VQS-1:0][3:0]           count_added;
  logic [VQS-1:0]                room_kept;
  logic [VQS-1:0]                room_added;
  logic [VQS-1:0]                room_next;

  logic                          event_valid_q;
  logic [2:0]                    event_vq_q;
  logic [63:0]                   event_q;
  logic                          event_gated_clk;

  logic [VQS-1:0]                head_valid;
  logic [VQS-1:0][63:0]          head;
  logic [VQS-1:0][SLOT_BITS-1:0] write_slot;
  logic [VQS-1:0][SLOT_BITS-1:0] read_slot;
  logic [VQS-1:0][3:0]           stored;
  logic [VQS-1:0]                head_free;
  logic [VQS-1:0]                direct;
  logic [VQS-1:0]                store;
  logic [VQS-1:0]                returned;
  logic [VQS-1:0]                consume;
  logic [VQS-1:0]                fresh;
  logic [VQS-1:0]                kept;
  logic [VQS-1:0]                spare_take;
  logic [VQS-1:0]                keep;
  logic [VQS-1:0]                waited;
  logic                          spare_keep;
  logic                          spare_valid;
  logic [2:0]                    spare_vq;
  logic [63:0]                   spare_word;
  logic                          spare_gated_clk;
  logic [VQS-1:0]                in_flight;
  logic [VQS-1:0]                read_wanted;
  logic [VQS-1:0]                read_urgent;
  logic [VQS-1:0]                urgent_below;
  logic [VQS-1:0]                wanted_below;
  logic [VQS-1:0]                refill;
  logic [VQS-1:0]                head_load;
  logic                          macro_wen;
  logic [5:0]                    macro_waddr;
  logic                          macro_ren;
  logic [5:0]                    macro_raddr;
  logic [63:0]                   macro_rdata;
  logic [63:0]                   fill;
  logic                          read_stage1;
  logic [2:0]                    read_vq_stage1;
  logic                          read_stage2;
  logic [2:0]                    read_vq_stage2;

  logic [RELEASE_QUEUE_DEPTH-1:0][RELEASE_BITS-1:0] release_entry;
  logic [1:0]                    release_write;
  logic [1:0]                    release_read;
  logic [2:0]                    release_count;
  logic [2:0]                    release_count_next;
  logic [2:0]                    release_kept;
  logic [2:0]                    release_added;
  logic                          release_room_next;
  logic [RELEASE_BITS-1:0]       release_word;

  // classify at the pins
  assign transfer = prod_valid & prod_ready;
  assign op = prod_event[OP_MSB:OP_LSB];
  assign group = prod_event[GROUP_MSB:GROUP_LSB];
  assign is_forward = op == OP_FORWARD;
  assign is_release = op == OP_RELEASE;
  assign is_config = op == OP_CONFIG;
  assign vq = {is_forward, group};
  assign in_range = prod_event[QUEUE_MSB:QUEUE_LSB] < 6'(QUEUES);

  for (genvar v = 0; v < VQS; v++) begin : g_space
    assign vq_space[v] = count[v] < 4'(VQ_DEPTH);
  end

  assign release_space = release_count < 3'(RELEASE_QUEUE_DEPTH);

  // Each arrival is one product of pin bits and of space held in registers, so the late pins pass few gates.
  for (genvar v = 0; v < VQS; v++) begin : g_arrive
    localparam logic [1:0] KIND = (v < GROUPS) ? OP_NEW : OP_FORWARD;

    assign vq_open[v] = prod_ready & vq_space[v] & ((v < GROUPS) | release_space);
    assign arrive[v] = prod_valid & vq_open[v] & (op == KIND) & (group == GROUP_BITS'(v % GROUPS)) & in_range;
  end

  assign accept_vq = |arrive;
  assign accept_release = (transfer & is_release & release_space) | (|arrive[VQS-1:GROUPS]);
  assign accept_config = transfer & is_config & config_space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= transfer & ~accept_vq & ~accept_release & ~accept_config;
    end
  end

  // occupancy and room
  assign pop = {pop_forward, pop_new};

  // Both outcomes of an arrival are prepared from the registers, so the late pins only select.
  for (genvar v = 0; v < VQS; v++) begin : g_count
    assign count_kept[v] = count[v] - {3'd0, pop[v]};
    assign count_added[v] = count[v] + {3'd0, ~pop[v]};
    assign count_next[v] = arrive[v] ? count_added[v] : count_kept[v];
    assign room_kept[v] = count_kept[v] < 4'(VQ_DEPTH);
    assign room_added[v] = count_added[v] < 4'(VQ_DEPTH);
    assign room_next[v] = arrive[v] ? room_added[v] : room_kept[v];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      room_new <= '0;
      room_forward <= '0;
    end else begin
      count <= count_next;
      for (int g = 0; g < GROUPS; g++) begin
        room_new[g] <= room_next[g];
        room_forward[g] <= room_next[GROUPS+g];
      end
    end
  end

  // input register for the virtual queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= accept_vq;
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (event_gated_clk)
  );

  always_ff @(posedge event_gated_clk) begin
    event_vq_q <= vq;
    event_q <= prod_event;
  end

  // virtual queues, each a head register before a slot ring in the macro
  // A queue's next word is read ahead while its head still waits. The word is taken if the head is free when
  // it returns, else it is dropped and read again, so a head can refill every second cycle.
  for (genvar v = 0; v < VQS; v++) begin : g_vq
    assign head_free[v] = ~head_valid[v] | pop[v];
    assign returned[v] = read_stage2 & (read_vq_stage2 == 3'(v));
    assign kept[v] = spare_valid & (spare_vq == 3'(v));
    assign spare_take[v] = kept[v] & head_free[v] & ~in_flight[v] & ~read_stage2;
    assign keep[v] = returned[v] & ~head_free[v] & (~spare_valid | kept[v]);
    assign fresh[v] = returned[v] & head_free[v];
    assign consume[v] = fresh[v] | spare_take[v];
    assign direct[v] = event_valid_q & (event_vq_q == 3'(v)) & head_free[v] & (stored[v] == 4'd0) & ~(|consume);
    assign store[v] = event_valid_q & (event_vq_q == 3'(v)) & ~direct[v];
    assign in_flight[v] = read_stage1 & (read_vq_stage1 == 3'(v));
    assign read_wanted[v] = (stored[v] != 4'd0) & ~(consume[v] & (stored[v] == 4'd1)) & ~in_flight[v] & ~keep[v]
                          & ~(kept[v] & ~consume[v] & ~waited[v]);
    assign read_urgent[v] = read_wanted[v] & head_free[v] & ~consume[v];
    assign head_load[v] = direct[v] | consume[v];
  end

  // one read per cycle, an empty head first
  for (genvar v = 0; v < VQS; v++) begin : g_refill
    localparam logic [VQS-1:0] LOWER = (VQS'(1) << v) - VQS'(1);
    assign urgent_below[v] = |(read_urgent & LOWER);
    assign wanted_below[v] = |(read_wanted & LOWER);
  end

  assign refill = (|read_urgent) ? (read_urgent & ~urgent_below) : (read_wanted & ~wanted_below);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
    end else begin
      for (int v = 0; v < VQS; v++) begin
        head_valid[v] <= head_load[v] | (head_valid[v] & ~pop[v]);
        if (store[v]) begin
          write_slot[v] <= write_slot[v] + 3'd1;
        end
        if (consume[v]) begin
          read_slot[v] <= read_slot[v] + 3'd1;
        end
        stored[v] <= stored[v] + {3'd0, store[v]} - {3'd0, consume[v]};
      end
    end
  end

  // head fill
  // One fill path serves the port, so a word taken from the macro keeps the arrival out of the heads for that
  // cycle.
  assign fill = (|fresh) ? macro_rdata : ((|spare_take) ? spare_word : event_q);

  // spare word
  // A word that returns while its head is still full waits here instead of being dropped, so the head refills
  // in the cycle of its pop. The spare serves one queue at a time. It is not taken while a read of its queue
  // is under way, whose word then refills the head and makes it stale, nor while any read returns, which has
  // the fill path. Its queue is read again only once its free head has waited a cycle for it.
  assign spare_keep = |keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= '0;
    end else begin
      waited <= kept & head_free & ~consume;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (spare_keep) begin
      spare_valid <= 1'b1;
    end else if (|(consume & kept)) begin
      spare_valid <= 1'b0;
    end
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_keep),
    .test_enable (scan_en),
    .gated_clk   (spare_gated_clk)
  );

  always_ff @(posedge spare_gated_clk) begin
    spare_vq <= read_vq_stage2;
    spare_word <= macro_rdata;
  end

  for (genvar v = 0; v < VQS; v++) begin : g_head
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load[v]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      head[v] <= fill;
    end
  end

  // macro access
  always_comb begin
    macro_wen = 1'b0;
    macro_waddr = '0;
    macro_ren = 1'b0;
    macro_raddr = '0;
    for (int v = 0; v < VQS; v++) begin
      if (store[v]) begin
        macro_wen = 1'b1;
        macro_waddr = {3'(v), write_slot[v]};
      end
      if (refill[v]) begin
        macro_ren = 1'b1;
        macro_raddr = {3'(v), read_slot[v] + {2'd0, consume[v]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= macro_ren;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    read_vq_stage1 <= macro_raddr[5:3];
    read_vq_stage2 <= read_vq_stage1;
  end

  sram_64x64 u_sram (
    .clk         (clk),
    .test_active (test_active),
    .wen         (macro_wen),
    .waddr       (macro_waddr),
    .wdata       (event_q),
    .ren         (macro_ren),
    .raddr       (macro_raddr),
    .test_wen    (test_wen),
    .test_waddr  (test_waddr),
    .test_wdata  (test_wdata),
    .test_ren    (test_ren),
    .test_raddr  (test_raddr),
    .rdata       (macro_rdata)
  );

  assign test_rdata = macro_rdata;

  // heads offered to the allocator
  // A head popped last cycle is gone already.
  for (genvar g = 0; g < GROUPS; g++) begin : g_offer
    assign new_valid[g] = head_valid[g] & ~pop[g];
    assign new_head[g] = head[g];
    assign forward_valid[g] = head_valid[GROUPS+g] & ~pop[GROUPS+g];
    assign forward_head[g] = head[GROUPS+g];
  end

  // release queue
  // The release half of a forward never decrements a flow.
  assign release_word = {group, prod_event[CONSUMER_MSB:CONSUMER_LSB], prod_event[FLOW_MSB:FLOW_LSB], is_release & prod_event[ATOMIC_BIT]};
  assign release_kept = release_count - {2'd0, release_pop};
  assign release_added = release_count + {2'd0, ~release_pop};
  assign release_count_next = accept_release ? release_added : release_kept;
  assign release_room_next = accept_release ? (release_added < 3'(RELEASE_QUEUE_DEPTH)) : (release_kept < 3'(RELEASE_QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write <= '0;
      release_read <= '0;
      release_count <= '0;
      room_release <= 1'b0;
    end else begin
      if (accept_release) begin
        release_write <= release_write + 2'd1;
      end
      if (release_pop) begin
        release_read <= release_read + 2'd1;
      end
      release_count <= release_count_next;
      room_release <= release_room_next;
    end
  end

  for (genvar e = 0; e < RELEASE_QUEUE_DEPTH; e++) begin : g_release_entry
    logic                    gated_clk;
    logic [RELEASE_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept_release & (release_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= release_word;
    end

    assign release_entry[e] = word;
  end

  assign release_valid = release_count != 3'd0;
  assign {release_group, release_consumer, release_flow, release_atomic} = release_entry[release_read];

  // config queue, on the config port only
  if (CONFIG_PORT) begin : g_config
    logic [CONFIG_QUEUE_DEPTH-1:0][63:0] config_entry;
    logic                                config_write;
    logic                                config_read;
    logic [1:0]                          config_count;
    logic [1:0]                          config_count_next;

    assign config_space = config_count < 2'(CONFIG_QUEUE_DEPTH);
    assign config_count_next = config_count + {1'b0, accept_config} - {1'b0, config_pop};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        config_write <= 1'b0;
        config_read <= 1'b0;
        config_count <= '0;
        room_config <= 1'b0;
      end else begin
        if (accept_config) begin
          config_write <= ~config_write;
        end
        if (config_pop) begin
          config_read <= ~config_read;
        end
        config_count <= config_count_next;
        room_config <= config_count_next < 2'(CONFIG_QUEUE_DEPTH);
      end
    end

    for (genvar e = 0; e < CONFIG_QUEUE_DEPTH; e++) begin : g_config_entry
      logic        gated_clk;
      logic [63:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (accept_config & (config_write == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= prod_event;
      end

      assign config_entry[e] = word;
    end

    assign config_valid = config_count != 2'd0;
    assign config_packet = config_entry[config_read];
  end else begin : g_no_config
    assign config_space = 1'b0;
    assign room_config = 1'b0;
    assign config_valid = 1'b0;
    assign config_packet = '0;
  end

endmodule
