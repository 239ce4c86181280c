module ingress
  import evsched_pkg::*;
#(
  parameter bit CONFIG_PORT = 1'b0
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_active,
  input  logic                                  test_wen,
  input  logic [5:0]                            test_waddr,
  input  logic [63:0]                           test_wdata,
  input  logic                                  test_ren,
  input  logic [5:0]                            test_raddr,
  output logic [63:0]                           test_rdata,
  input  logic                                  prod_valid,
  input  logic                                  prod_ready,
  input  logic [63:0]                           prod_event,
  output logic [GROUPS-1:0]                     room_new,
  output logic [GROUPS-1:0]                     room_forward,
  output logic                                  room_release,
  output logic                                  room_config,
  output logic                                  drop,
  input  logic [GROUPS-1:0]                     partition_busy,
  input  logic [GROUPS-1:0]                     slot_free_new,
  input  logic [GROUPS-1:0]                     slot_free_forward,
  input  logic [GROUPS-1:0]                     credit_return,
  input  logic [GROUPS-1:0]                     pool_write,
  input  logic [POOL_BITS-1:0]                  pool_wdata,
  input  logic [GROUP_BITS-1:0]                 pool_select,
  output logic [POOL_BITS-1:0]                  pool_read,
  output logic [GROUPS-1:0]                     bus_valid,
  output logic [1:0][63:0]                      bus_event,
  output logic [GROUPS-1:0]                     release_valid,
  output logic [GROUPS-1:0][CONSUMER_BITS-1:0]  release_consumer,
  output logic [GROUPS-1:0][FLOW_BITS-1:0]      release_flow,
  output logic [GROUPS-1:0]                     release_atomic,
  input  logic [GROUPS-1:0]                     release_pop,
  output logic                                  config_valid,
  output logic [63:0]                           config_packet,
  input  logic                                  config_pop
);

  localparam int VQS = 2 * GROUPS;
  localparam int SLOT_BITS = 3;
  localparam int RELEASE_BITS = CONSUMER_BITS + FLOW_BITS + 1;
  localparam int CREDIT_BITS = $clog2(SLOT_DEPTH + 1);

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
  logic [VQS-1:0][3:0]           count;
  logic [VQS-1:0][3:0]           count_kept;
  logic [VQS-1:0][3:0]           count_kept_q;
  logic [VQS-1:0]                room_kept;
  logic [VQS-1:0]                room_kept_q;
  logic [VQS-1:0]                room_added;
  logic [VQS-1:0]                room_landed_q;
  logic [VQS-1:0]                room;

  logic [VQS-1:0][SLOT_BITS-1:0] write_slot;
  logic [VQS-1:0][SLOT_BITS-1:0] read_slot;
  logic [VQS-1:0]                readable;
  logic [VQS-1:0]                read;
  logic [GROUPS-1:0][1:0][CREDIT_BITS-1:0] slot_credit;
  logic [GROUPS-1:0]             read_new;
  logic [GROUPS-1:0][POOL_BITS-1:0] pool;
  logic [GROUPS-1:0]             pool_write_q;
  logic [POOL_BITS-1:0]          pool_wdata_q;
  logic [GROUPS-1:0]             partition_clear;
  logic [GROUPS-1:0]             free_new_q;
  logic [GROUPS-1:0]             free_forward_q;
  logic [GROUPS-1:0][1:0]        slot_freed;
  logic                          macro_wen;
  logic [5:0]                    macro_waddr;
  logic                          macro_ren;
  logic [5:0]                    macro_raddr;
  logic [63:0]                   macro_rdata;
  logic                          read_stage1;
  logic [2:0]                    read_vq_stage1;
  logic                          read_stage2;
  logic [2:0]                    read_vq_stage2;
  logic [1:0]                    bus_load;

  logic [RELEASE_QUEUE_DEPTH-1:0]                    release_entry_valid;
  logic [RELEASE_QUEUE_DEPTH-1:0][GROUP_BITS-1:0]    release_entry_group;
  logic [RELEASE_QUEUE_DEPTH-1:0][RELEASE_BITS-1:0]  release_entry;
  logic [RELEASE_QUEUE_DEPTH-1:0][RELEASE_QUEUE_DEPTH-1:0] release_older;
  logic [GROUPS-1:0][RELEASE_QUEUE_DEPTH-1:0]        release_oldest;
  logic [RELEASE_QUEUE_DEPTH-1:0]                    release_free;
  logic [RELEASE_QUEUE_DEPTH-1:0]                    release_free_below;
  logic [RELEASE_QUEUE_DEPTH-1:0]                    release_write;
  logic [RELEASE_QUEUE_DEPTH-1:0]                    release_clear;
  logic                          release_taken;
  logic [2:0]                    release_pops;
  logic [2:0]                    release_count;
  logic [2:0]                    release_kept;
  logic [2:0]                    release_kept_q;
  logic                          release_room_kept;
  logic                          release_room_added;
  logic                          release_room_kept_q;
  logic                          release_room_release_q;
  logic [GROUPS-1:0]             release_room_forward_q;
  logic [RELEASE_BITS-1:0]       release_word;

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
  // The room that the held event would leave in a queue is registered beside the room without it, so the event
  // bits only select between the two.
  for (genvar v = 0; v < VQS; v++) begin : g_count
    assign count[v] = count_kept_q[v] + {3'd0, event_valid[v]};
    assign count_kept[v] = count[v] - {3'd0, read[v]};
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

  // partition state and slot frees, registered beside the port
  // The port keeps its own copy of each partition's busy bit and registers the slot frees on arrival, so
  // that its read loop stays local. A registered free counts as a credit at once, which keeps the slot loop
  // at six cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_clear <= '1;
      free_new_q <= '0;
      free_forward_q <= '0;
    end else begin
      partition_clear <= partition_busy;
      free_new_q <= slot_free_new;
      free_forward_q <= slot_free_forward;
    end
  end

  // reads for the partitions' slots
  // A virtual queue can be read when it holds an event, counting one written in this cycle, whose word the
  // wrapper bypasses, when its slot has a credit, and for a new event when its pool is not empty.
  for (genvar v = 0; v < VQS; v++) begin : g_readable
    localparam int GROUP = v % GROUPS;
    localparam int KIND = v / GROUPS;

    assign readable[v] = (count[v] != 4'd0) & ((slot_credit[GROUP][KIND] != '0) | slot_freed[GROUP][KIND])
                       & ~partition_clear[GROUP]
                       & ((KIND == 1) | (pool[GROUP] != '0));
  end

  rr_arbiter #(
    .N (VQS)
  ) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (readable),
    .advance (1'b1),
    .grant   (read)
  );

  assign read_new = read[GROUPS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
    end else begin
      for (int v = 0; v < VQS; v++) begin
        if (event_valid[v]) begin
          write_slot[v] <= write_slot[v] + 3'd1;
        end
        if (read[v]) begin
          read_slot[v] <= read_slot[v] + 3'd1;
        end
      end
    end
  end

  // slot credits, one per slot entry in the partition
  for (genvar g = 0; g < GROUPS; g++) begin : g_slot_credit
    for (genvar kind = 0; kind < 2; kind++) begin : g_kind
      logic taken;
      logic freed;

      assign taken = read[kind * GROUPS + g];
      assign freed = (kind == 0) ? free_new_q[g] : free_forward_q[g];
      assign slot_freed[g][kind] = freed;

      always_ff @(posedge clk) begin
        if (!rst_n || partition_clear[g]) begin
          slot_credit[g][kind] <= CREDIT_BITS'(SLOT_DEPTH);
        end else if (taken != freed) begin
          slot_credit[g][kind] <= freed ? slot_credit[g][kind] + 1'b1 : slot_credit[g][kind] - 1'b1;
        end
      end
    end
  end

  // credit pools of this port, one per group
  // A configuration write is registered beside the port first, so that the pools stay with the port's reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_write_q <= '0;
    end else begin
      pool_write_q <= pool_write;
    end
  end

  always_ff @(posedge clk) begin
    pool_wdata_q <= pool_wdata;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_pool
    logic [POOL_BITS-1:0] pool_step;

    // The step is set by the return, which comes from a register, and the read, which comes late from the
    // arbiter, only decides whether the pool takes it: a read and a return together leave the pool as it is.
    assign pool_step = pool[g] + {{(POOL_BITS - 1){~credit_return[g]}}, 1'b1};

    always_ff @(posedge clk) begin
      if (!rst_n || partition_clear[g]) begin
        pool[g] <= POOL_BITS'(POOL_RESET);
      end else if (pool_write_q[g]) begin
        pool[g] <= pool_wdata_q;
      end else if (read_new[g] != credit_return[g]) begin
        pool[g] <= pool_step;
      end
    end
  end

  // the pool that a configuration read addresses
  always_ff @(posedge clk) begin
    pool_read <= pool[pool_select];
  end

  // macro access
  always_comb begin
    macro_wen = 1'b0;
    macro_waddr = '0;
    macro_ren = 1'b0;
    macro_raddr = '0;
    for (int v = 0; v < VQS; v++) begin
      if (event_valid[v]) begin
        macro_wen = 1'b1;
        macro_waddr = {3'(v), write_slot[v]};
      end
      if (read[v]) begin
        macro_ren = 1'b1;
        macro_raddr = {3'(v), read_slot[v]};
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

  // port event bus, with the valid bit of the target partition
  // The bus register is kept once for each row of partitions, so that a bus crosses its row's partitions to
  // their pins and never runs from one row's pins to the other's; a read loads only its row's copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        bus_valid[g] <= read_stage2 & (read_vq_stage2[GROUP_BITS-1:0] == GROUP_BITS'(g));
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : g_bus_row
    logic gated_clk;

    assign bus_load[row] = read_stage2 & (read_vq_stage2[GROUP_BITS-1] == 1'(row));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_load[row]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bus_event[row] <= macro_rdata;
    end
  end

  // release queue
  // Entries leave out of order, each partition's lane taking the oldest entry for it, so a row per entry marks
  // the entries written before it. The release half of a forward never decrements a flow.
  assign release_word = {input_event[CONSUMER_MSB:CONSUMER_LSB], input_event[FLOW_MSB:FLOW_LSB], is_release & input_event[ATOMIC_BIT]};

  for (genvar g = 0; g < GROUPS; g++) begin : g_release_group
    logic [RELEASE_QUEUE_DEPTH-1:0] candidate;

    for (genvar e = 0; e < RELEASE_QUEUE_DEPTH; e++) begin : g_candidate
      assign candidate[e] = release_entry_valid[e] & (release_entry_group[e] == GROUP_BITS'(g));
    end

    for (genvar e = 0; e < RELEASE_QUEUE_DEPTH; e++) begin : g_oldest
      assign release_oldest[g][e] = candidate[e] & ~(|(candidate & release_older[e]));
    end

    always_comb begin
      release_consumer[g] = '0;
      release_flow[g] = '0;
      release_atomic[g] = 1'b0;
      for (int e = 0; e < RELEASE_QUEUE_DEPTH; e++) begin
        if (release_oldest[g][e]) begin
          {release_consumer[g], release_flow[g], release_atomic[g]} = release_entry[e];
        end
      end
    end

    assign release_valid[g] = |candidate;
  end

  always_comb begin
    release_clear = '0;
    release_pops = '0;
    for (int g = 0; g < GROUPS; g++) begin
      release_clear = release_clear | (release_oldest[g] & {RELEASE_QUEUE_DEPTH{release_pop[g]}});
      release_pops = release_pops + {2'd0, release_pop[g]};
    end
  end

  // an accepted release takes the lowest free entry
  assign release_free = ~release_entry_valid;

  for (genvar e = 0; e < RELEASE_QUEUE_DEPTH; e++) begin : g_release_free
    localparam logic [RELEASE_QUEUE_DEPTH-1:0] LOWER = (RELEASE_QUEUE_DEPTH'(1) << e) - RELEASE_QUEUE_DEPTH'(1);
    assign release_free_below[e] = |(release_free & LOWER);
  end

  assign release_write = release_free & ~release_free_below & {RELEASE_QUEUE_DEPTH{release_taken}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_entry_valid <= '0;
    end else begin
      release_entry_valid <= (release_entry_valid & ~release_clear) | release_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RELEASE_QUEUE_DEPTH; e++) begin
      if (release_write[e]) begin
        release_older[e] <= release_entry_valid & ~release_clear;
      end else begin
        release_older[e] <= release_older[e] & ~release_write;
      end
    end
  end

  for (genvar e = 0; e < RELEASE_QUEUE_DEPTH; e++) begin : g_release_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (release_write[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      release_entry_group[e] <= group;
      release_entry[e] <= release_word;
    end
  end

  // release queue room
  assign release_count = release_kept_q + {2'd0, release_taken};
  assign release_space = release_count < 3'(RELEASE_QUEUE_DEPTH);
  assign release_kept = release_count - release_pops;
  assign release_room_kept = release_kept < 3'(RELEASE_QUEUE_DEPTH);
  assign release_room_added = release_kept + 3'd1 < 3'(RELEASE_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_kept_q <= '0;
      release_room_kept_q <= 1'b0;
      release_room_release_q <= 1'b0;
      release_room_forward_q <= '0;
    end else begin
      release_kept_q <= release_kept;
      release_room_kept_q <= release_room_kept;
      release_room_release_q <= (prod_ready & release_space) ? release_room_added : release_room_kept;
      for (int g = 0; g < GROUPS; g++) begin
        release_room_forward_q[g] <= vq_open[GROUPS+g] ? release_room_added : release_room_kept;
      end
    end
  end

  assign room_release = (input_valid & is_release) ? release_room_release_q
                      : (input_valid & is_forward & in_range) ? release_room_forward_q[group] : release_room_kept_q;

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
