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

  logic                          input_valid;
  logic [63:0]                   input_event;
  logic                          rst_n_q;
  logic                          ready_q;
  logic                          transfer;
  logic [1:0]                    op;
  logic [GROUP_BITS-1:0]         group;
  logic                          is_forward;
  logic                          is_release;
  logic                          is_config;
  logic                          in_range;
  logic [VQS-1:0]                vq_space;
  logic [VQS-1:0]                vq_open;
  logic [VQS-1:0]                vq_open_q;
  logic                          release_space;
  logic                          release_space_q;
  logic                          accept_vq;
  logic                          accept_release;
  logic                          accept_config;
  logic [VQS-1:0]                lands;
  logic [VQS-1:0]                arrive;
  logic [VQS-1:0]                event_valid;
  logic [VQS-1:0]                pop;
  logic [VQS-1:0][3:0]           count;
  logic [VQS-1:0][3:0]           count_kept;
  logic [VQS-1:0][3:0]           count_kept_q;
  logic [VQS-1:0]                room_kept;
  logic [VQS-1:0]                room_kept_q;
  logic [VQS-1:0]                room_added;
  logic [VQS-1:0]                room_landed_q;
  logic [VQS-1:0]                room;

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
  logic                          release_taken;
  logic [1:0]                    release_write;
  logic [1:0]                    release_write_q;
  logic [1:0]                    release_read;
  logic [2:0]                    release_count;
  logic [2:0]                    release_kept;
  logic [2:0]                    release_kept_q;
  logic                          release_room_kept;
  logic                          release_room_added;
  logic                          release_room_kept_q;
  logic                          release_room_release_q;
  logic [GROUPS-1:0]             release_room_forward_q;
  logic [RELEASE_BITS-1:0]       release_word;
  logic                          release_pending;

  // pin registers
  // The producer pins reach these two plain registers and nothing else, so the layout can clock them early for
  // the hold at the pins. Every decision on an event is made a cycle later, from them and from registers that
  // hold the ready, the space and the reset of the cycle the event came in.
  always_ff @(posedge clk) begin
    input_valid <= prod_valid;
    input_event <= prod_event;
  end

  // Reset cancels the counts and pointers of an arrival but not the write of its word into a queue entry, so
  // the pin registers have no reset and the registered reset masks the rest.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    ready_q <= prod_ready;
    vq_open_q <= vq_open;
    release_space_q <= release_space;
  end

  // classify the held event
  assign transfer = input_valid & ready_q;
  assign op = input_event[OP_MSB:OP_LSB];
  assign group = input_event[GROUP_MSB:GROUP_LSB];
  assign is_forward = op == OP_FORWARD;
  assign is_release = op == OP_RELEASE;
  assign is_config = op == OP_CONFIG;
  assign in_range = input_event[QUEUE_MSB:QUEUE_LSB] < 6'(QUEUES);

  for (genvar v = 0; v < VQS; v++) begin : g_arrive
    localparam logic [1:0] KIND = (v < GROUPS) ? OP_NEW : OP_FORWARD;

    assign vq_space[v] = count[v] < 4'(VQ_DEPTH);
    assign vq_open[v] = prod_ready & vq_space[v] & ((v < GROUPS) | release_space);
    assign lands[v] = input_valid & (op == KIND) & (group == GROUP_BITS'(v % GROUPS)) & in_range;
    assign arrive[v] = lands[v] & vq_open_q[v];
    assign event_valid[v] = rst_n_q & arrive[v];
  end

  assign accept_vq = |arrive;
  assign accept_release = (transfer & is_release & release_space_q) | (|arrive[VQS-1:GROUPS]);
  assign release_taken = rst_n_q & accept_release;

  assign drop = rst_n_q & transfer & ~accept_vq & ~accept_release & ~accept_config;

  // occupancy and room
  assign pop = {pop_forward, pop_new};

  // The room that the held event would leave in a queue is registered beside the room without it, so the event
  // bits only select between the two.
  for (genvar v = 0; v < VQS; v++) begin : g_count
    assign count[v] = count_kept_q[v] + {3'd0, event_valid[v]};
    assign count_kept[v] = count[v] - {3'd0, pop[v]};
    assign room_kept[v] = count_kept[v] < 4'(VQ_DEPTH);
    assign room_added[v] = count_kept[v] + 4'd1 < 4'(VQ_DEPTH);
    assign room[v] = lands[v] ? room_landed_q[v] : room_kept_q[v];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_kept_q <= '0;
      room_kept_q <= '0;
      room_landed_q <= '0;
    end else begin
      count_kept_q <= count_kept;
      room_kept_q <= room_kept;
      room_landed_q <= vq_open & room_added | ~vq_open & room_kept;
    end
  end

  assign room_new = room[GROUPS-1:0];
  assign room_forward = room[VQS-1:GROUPS];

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
    assign direct[v] = event_valid[v] & head_free[v] & (stored[v] == 4'd0) & ~(|consume);
    assign store[v] = event_valid[v] & ~direct[v];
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
  assign fill = (|fresh) ? macro_rdata : ((|spare_take) ? spare_word : input_event);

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
    .scan_en     (scan_en),
    .test_active (test_active),
    .wen         (macro_wen),
    .waddr       (macro_waddr),
    .wdata       (input_event),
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
  assign release_word = {group, input_event[CONSUMER_MSB:CONSUMER_LSB], input_event[FLOW_MSB:FLOW_LSB], is_release & input_event[ATOMIC_BIT]};
  assign release_count = release_kept_q + {2'd0, release_taken};
  assign release_space = release_count < 3'(RELEASE_QUEUE_DEPTH);
  assign release_kept = release_count - {2'd0, release_pop};
  assign release_room_kept = release_kept < 3'(RELEASE_QUEUE_DEPTH);
  assign release_room_added = release_kept + 3'd1 < 3'(RELEASE_QUEUE_DEPTH);
  assign release_write = rst_n_q ? release_write_q + {1'b0, accept_release} : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_read <= '0;
      release_kept_q <= '0;
      release_room_kept_q <= 1'b0;
      release_room_release_q <= 1'b0;
      release_room_forward_q <= '0;
    end else begin
      if (release_pop) begin
        release_read <= release_read + 2'd1;
      end
      release_kept_q <= release_kept;
      release_room_kept_q <= release_room_kept;
      release_room_release_q <= (prod_ready & release_space) ? release_room_added : release_room_kept;
      for (int g = 0; g < GROUPS; g++) begin
        release_room_forward_q[g] <= vq_open[GROUPS+g] ? release_room_added : release_room_kept;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_write_q <= release_write;
  end

  assign room_release = (input_valid & is_release) ? release_room_release_q
                      : (input_valid & is_forward & in_range) ? release_room_forward_q[group] : release_room_kept_q;

  // An accepted word reaches its entry a cycle after it is decided, so until then it is read from the event
  // register.
  for (genvar e = 0; e < RELEASE_QUEUE_DEPTH; e++) begin : g_release_entry
    logic                    gated_clk;
    logic [RELEASE_BITS-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept_release & (release_write_q == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= release_word;
    end

    assign release_entry[e] = word;
  end

  assign release_pending = accept_release & (release_write_q == release_read);
  assign release_valid = release_count != 3'd0;
  assign {release_group, release_consumer, release_flow, release_atomic} = release_pending ? release_word
                                                                                           : release_entry[release_read];

  // config queue, on the config port only
  if (CONFIG_PORT) begin : g_config
    logic [CONFIG_QUEUE_DEPTH-1:0][63:0] config_entry;
    logic                                config_space;
    logic                                config_space_q;
    logic                                config_taken;
    logic                                config_write;
    logic                                config_write_q;
    logic                                config_read;
    logic [1:0]                          config_count;
    logic [1:0]                          config_kept;
    logic [1:0]                          config_kept_q;
    logic                                config_room_kept_q;
    logic                                config_room_landed_q;

    assign accept_config = transfer & is_config & config_space_q;
    assign config_taken = rst_n_q & accept_config;
    assign config_count = config_kept_q + {1'b0, config_taken};
    assign config_space = config_count < 2'(CONFIG_QUEUE_DEPTH);
    assign config_kept = config_count - {1'b0, config_pop};
    assign config_write = rst_n_q & (config_write_q ^ accept_config);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        config_read <= 1'b0;
        config_kept_q <= '0;
        config_room_kept_q <= 1'b0;
        config_room_landed_q <= 1'b0;
      end else begin
        if (config_pop) begin
          config_read <= ~config_read;
        end
        config_kept_q <= config_kept;
        config_room_kept_q <= config_kept < 2'(CONFIG_QUEUE_DEPTH);
        config_room_landed_q <= (prod_ready & config_space) ? config_kept + 2'd1 < 2'(CONFIG_QUEUE_DEPTH)
                                                            : config_kept < 2'(CONFIG_QUEUE_DEPTH);
      end
    end

    always_ff @(posedge clk) begin
      config_space_q <= config_space;
      config_write_q <= config_write;
    end

    assign room_config = (input_valid & is_config) ? config_room_landed_q : config_room_kept_q;

    for (genvar e = 0; e < CONFIG_QUEUE_DEPTH; e++) begin : g_config_entry
      logic        gated_clk;
      logic [63:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (accept_config & (config_write_q == 1'(e))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= input_event;
      end

      assign config_entry[e] = word;
    end

    assign config_valid = config_count != 2'd0;
    assign config_packet = (accept_config & (config_write_q == config_read)) ? input_event : config_entry[config_read];
  end else begin : g_no_config
    assign accept_config = 1'b0;
    assign room_config = 1'b0;
    assign config_valid = 1'b0;
    assign config_packet = '0;
  end

endmodule
