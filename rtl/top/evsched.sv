module evsched
  import evsched_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PRODUCERS-1:0]         prod_valid,
  output logic [PRODUCERS-1:0]         prod_ready,
  input  logic [64*PRODUCERS-1:0]      prod_event,
  output logic [GROUPS*PRODUCERS-1:0]  prod_room_new,
  output logic [GROUPS*PRODUCERS-1:0]  prod_room_forward,
  output logic [PRODUCERS-1:0]         prod_room_release,
  output logic                         prod_room_config,
  output logic [CONSUMERS-1:0]         cons_valid,
  input  logic [CONSUMERS-1:0]         cons_ready,
  output logic [64*CONSUMERS-1:0]      cons_event,
  input  logic                         tck,
  input  logic                         tms,
  input  logic                         tdi,
  output logic                         tdo,
  input  logic                         trst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0]   scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]   scan_out
);

  localparam int CONTROLLERS = GROUPS + 1;
  localparam int TOP_CONTROLLER = GROUPS;

  logic                                           core_rst_n;
  logic                                           ingress_rst_n;
  logic [GROUPS-1:0]                              partition_rst_n;

  // partition pins
  logic [GROUPS-1:0][PRODUCERS-1:0]              enq_valid;
  logic [1:0][64*PRODUCERS-1:0]                   enq_event;
  logic [GROUPS-1:0][PRODUCERS-1:0]               enq_free_new;
  logic [GROUPS-1:0][PRODUCERS-1:0]               enq_free_forward;
  logic [GROUPS-1:0]                              rel_valid;
  logic [GROUPS-1:0][CONSUMER_BITS-1:0]           rel_consumer;
  logic [GROUPS-1:0][FLOW_BITS-1:0]               rel_flow;
  logic [GROUPS-1:0]                              rel_atomic;
  logic [GROUPS-1:0]                              rel_credit;
  logic [GROUPS-1:0]                              credit_valid;
  logic [GROUPS-1:0][PRODUCER_BITS-1:0]           credit_producer;
  logic [GROUPS-1:0][2*CONSUMERS-1:0]             out_count;
  logic [GROUPS-1:0][CONSUMERS-1:0]               out_grant;
  logic [GROUPS-1:0]                              deq_valid;
  logic [GROUPS-1:0][63:0]                        deq_event;
  logic [GROUPS-1:0]                              cfg_valid;
  logic [GROUPS-1:0]                              cfg_write;
  logic [GROUPS-1:0][9:0]                         cfg_addr;
  logic [GROUPS-1:0][31:0]                        cfg_wdata;
  logic [GROUPS-1:0]                              cfg_rvalid;
  logic [GROUPS-1:0][31:0]                        cfg_rdata;
  logic [GROUPS-1:0]                              mbist_start;
  logic [GROUPS-1:0]                              mbist_done;
  logic [GROUPS-1:0]                              mbist_fail;
  logic [GROUPS-1:0]                              busy;
  logic [GROUPS-1:0]                              flush;
  logic [GROUPS-1:0][SCAN_CHAINS_QGROUP-1:0]      partition_scan_out;

  // input registers at the partitions
  logic [GROUPS-1:0]                              rel_credit_q;
  logic [GROUPS-1:0][2*CONSUMERS-1:0]             out_count_q;
  logic [GROUPS-1:0]                              deq_valid_q;
  logic [GROUPS-1:0][63:0]                        deq_event_q;
  logic [GROUPS-1:0]                              cfg_rvalid_q;
  logic [GROUPS-1:0][31:0]                        cfg_rdata_q;
  logic [GROUPS-1:0]                              mbist_done_q;
  logic [GROUPS-1:0]                              mbist_fail_q;
  logic [GROUPS-1:0]                              busy_q;

  // ingress
  logic [PRODUCERS-1:0][GROUPS-1:0]               bus_valid;
  logic [PRODUCERS-1:0][1:0][63:0]               bus_event;
  logic [PRODUCERS-1:0][GROUPS-1:0]               credit_return;
  logic [PRODUCERS-1:0][GROUPS-1:0]               pool_write_port;
  logic [PRODUCERS-1:0][GROUPS-1:0]               release_valid;
  logic [PRODUCERS-1:0][GROUPS-1:0][CONSUMER_BITS-1:0] release_consumer;
  logic [PRODUCERS-1:0][GROUPS-1:0][FLOW_BITS-1:0] release_flow;
  logic [PRODUCERS-1:0][GROUPS-1:0]               release_atomic;
  logic [PRODUCERS-1:0][GROUPS-1:0]               release_pop;
  logic [PRODUCERS-1:0]                           drop;
  logic [PRODUCERS-1:0]                           config_valid;
  logic [PRODUCERS-1:0][63:0]                     config_packet;
  logic [PRODUCERS-1:0]                           room_config;
  logic                                           config_pop;
  logic [PRODUCERS-1:0][63:0]                     test_rdata;

  // configuration
  logic                                           pool_write;
  logic [4:0]                                     pool_index;
  logic [POOL_BITS-1:0]                           pool_wdata;
  logic [PRODUCERS-1:0][POOL_BITS-1:0]            pool_read;
  logic [GROUPS-1:0]                              lane_valid;
  logic                                           lane_write;
  logic [9:0]                                     lane_addr;
  logic [31:0]                                    lane_wdata;
  logic                                           response_request;
  logic [63:0]                                    response_event;
  logic                                           response_grant;
  logic                                           response_written;
  logic [1:0]                                     status;

  // memory test and tap
  logic                                           logic_reset;
  logic                                           mbist_select;
  logic                                           capture_dr;
  logic                                           shift_dr;
  logic                                           update_dr;
  logic                                           mbist_tdo;
  logic [CONTROLLERS-1:0]                         start_tck;
  logic [CONTROLLERS-1:0]                         start_clk;
  logic [CONTROLLERS-1:0]                         done_clk;
  logic [CONTROLLERS-1:0]                         fail_clk;
  logic                                           top_running;
  logic                                           top_done;
  logic                                           top_fail;
  logic                                           test_wen;
  logic [5:0]                                     test_waddr;
  logic [63:0]                                    test_wdata;
  logic                                           test_ren;
  logic [5:0]                                     test_raddr;
  logic [GROUPS-1:0]                              start_seen;
  logic [GROUPS-1:0]                              start_edge;
  logic [GROUPS-1:0]                              done_seen;
  logic [GROUPS-1:0]                              partition_running;
  logic                                           any_running;

  // reset
  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // partition memory tests
  // A partition's start pin is low through a core reset and rises only on a start edge that the top counts, never
  // while it counts a test there, so the partition runs exactly the tests that the top counts. The first edge
  // after a reset reaches the controller one cycle after the partition's own reset ends.
  assign start_edge = start_clk[GROUPS-1:0] & ~start_seen & ~partition_running;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_seen <= '1;
      done_seen <= '0;
      mbist_start <= '0;
      partition_running <= '0;
    end else begin
      start_seen <= start_clk[GROUPS-1:0];
      done_seen <= mbist_done_q;
      mbist_start <= (mbist_start | start_edge) & start_clk[GROUPS-1:0];
      for (int g = 0; g < GROUPS; g++) begin
        if (start_edge[g]) begin
          partition_running[g] <= 1'b1;
        end else if (mbist_done_q[g] && !done_seen[g]) begin
          partition_running[g] <= 1'b0;
        end
      end
    end
  end

  assign any_running = top_running | (|partition_running);

  // any memory test empties the ingress state and flushes the partitions that are not testing
  always_ff @(posedge clk) begin
    ingress_rst_n <= core_rst_n & ~any_running;
    partition_rst_n <= {GROUPS{core_rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush <= '0;
    end else begin
      flush <= {GROUPS{any_running}} & ~partition_running;
    end
  end

  // producer ready
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prod_ready <= '0;
    end else begin
      prod_ready <= {PRODUCERS{~(|busy_q) & ~any_running}};
    end
  end

  assign status = {any_running, |busy_q};

  // ingress ports
  for (genvar p = 0; p < PRODUCERS; p++) begin : g_ingress
    logic [GROUPS-1:0] slot_free_new;
    logic [GROUPS-1:0] slot_free_forward;

    // slot frees go straight from the partitions' output registers into the slot credit counters
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign slot_free_new[g] = enq_free_new[g][p];
      assign slot_free_forward[g] = enq_free_forward[g][p];
      assign pool_write_port[p][g] = pool_write & (pool_index == 5'(GROUPS * p + g));
      assign enq_valid[g][p] = bus_valid[p][g];
    end

    assign enq_event[0][64*p +: 64] = bus_event[p][0];
    assign enq_event[1][64*p +: 64] = bus_event[p][1];

    ingress #(
      .CONFIG_PORT (p == 0)
    ) u_ingress (
      .clk              (clk),
      .rst_n            (ingress_rst_n),
      .scan_en          (scan_en),
      .test_active      (top_running),
      .test_wen         (test_wen),
      .test_waddr       (test_waddr),
      .test_wdata       (test_wdata),
      .test_ren         (test_ren),
      .test_raddr       (test_raddr),
      .test_rdata       (test_rdata[p]),
      .prod_valid       (prod_valid[p]),
      .prod_ready       (prod_ready[p]),
      .prod_event       (prod_event[64*p +: 64]),
      .room_new         (prod_room_new[GROUPS*p +: GROUPS]),
      .room_forward     (prod_room_forward[GROUPS*p +: GROUPS]),
      .room_release     (prod_room_release[p]),
      .room_config      (room_config[p]),
      .drop             (drop[p]),
      .partition_busy   (busy),
      .slot_free_new    (slot_free_new),
      .slot_free_forward (slot_free_forward),
      .credit_return    (credit_return[p]),
      .pool_write       (pool_write_port[p]),
      .pool_wdata       (pool_wdata),
      .pool_select      (pool_index[GROUP_BITS-1:0]),
      .pool_read        (pool_read[p]),
      .bus_valid        (bus_valid[p]),
      .bus_event        (bus_event[p]),
      .release_valid    (release_valid[p]),
      .release_consumer (release_consumer[p]),
      .release_flow     (release_flow[p]),
      .release_atomic   (release_atomic[p]),
      .release_pop      (release_pop[p]),
      .config_valid     (config_valid[p]),
      .config_packet    (config_packet[p]),
      .config_pop       (p == 0 ? config_pop : 1'b0)
    );
  end

  assign prod_room_config = room_config[0];

  // release lane
  release_lane u_release_lane (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .partition_clear  (busy_q),
    .release_valid    (release_valid),
    .release_consumer (release_consumer),
    .release_flow     (release_flow),
    .release_atomic   (release_atomic),
    .release_pop      (release_pop),
    .credit_return    (rel_credit_q),
    .rel_valid        (rel_valid),
    .rel_consumer     (rel_consumer),
    .rel_flow         (rel_flow),
    .rel_atomic       (rel_atomic)
  );

  // egress allocation and consumer buffers
  logic [CONSUMERS-1:0][63:0] cons_event_array;

  egress_alloc u_egress_alloc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .out_count        (out_count_q),
    .out_grant        (out_grant),
    .deq_valid        (deq_valid_q),
    .deq_event        (deq_event_q),
    .response_request (response_request),
    .response_event   (response_event),
    .response_grant   (response_grant),
    .response_written (response_written),
    .cons_ready       (cons_ready),
    .cons_valid       (cons_valid),
    .cons_event       (cons_event_array)
  );

  assign cons_event = cons_event_array;

  // configuration
  config_unit u_config_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .packet_valid     (config_valid[0]),
    .packet           (config_packet[0]),
    .packet_pop       (config_pop),
    .cfg_valid        (lane_valid),
    .cfg_write        (lane_write),
    .cfg_addr         (lane_addr),
    .cfg_wdata        (lane_wdata),
    .cfg_rvalid       (cfg_rvalid_q),
    .cfg_rdata        (cfg_rdata_q),
    .pool_write       (pool_write),
    .pool_index       (pool_index),
    .pool_wdata       (pool_wdata),
    .pool_read        (pool_read),
    .drop             (drop),
    .status           (status),
    .response_request (response_request),
    .response_event   (response_event),
    .response_grant   (response_grant),
    .response_written (response_written)
  );

  // credit returns, decoded by port at the partition's pins, so that the register sits on the way to the
  // port's pools
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_return <= '0;
    end else begin
      for (int p = 0; p < PRODUCERS; p++) begin
        for (int g = 0; g < GROUPS; g++) begin
          credit_return[p][g] <= credit_valid[g] & (credit_producer[g] == PRODUCER_BITS'(p));
        end
      end
    end
  end

  // partitions and their boundary registers
  for (genvar g = 0; g < GROUPS; g++) begin : g_partition
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        cfg_valid[g] <= 1'b0;
        rel_credit_q[g] <= 1'b0;
        out_count_q[g] <= '0;
        deq_valid_q[g] <= 1'b0;
        cfg_rvalid_q[g] <= 1'b0;
        mbist_done_q[g] <= 1'b0;
        mbist_fail_q[g] <= 1'b0;
        busy_q[g] <= 1'b1;
      end else begin
        cfg_valid[g] <= lane_valid[g];
        rel_credit_q[g] <= rel_credit[g];
        out_count_q[g] <= out_count[g];
        deq_valid_q[g] <= deq_valid[g];
        cfg_rvalid_q[g] <= cfg_rvalid[g];
        mbist_done_q[g] <= mbist_done[g];
        mbist_fail_q[g] <= mbist_fail[g];
        busy_q[g] <= busy[g];
      end
    end

    always_ff @(posedge clk) begin
      cfg_write[g] <= lane_write;
      cfg_addr[g] <= lane_addr;
      cfg_wdata[g] <= lane_wdata;
      cfg_rdata_q[g] <= cfg_rdata[g];
    end

    logic        deq_gated_clk;
    logic [63:0] deq_register;

    clock_gate u_deq_gate (
      .clk         (clk),
      .enable      (deq_valid[g]),
      .test_enable (scan_en),
      .gated_clk   (deq_gated_clk)
    );

    always_ff @(posedge deq_gated_clk) begin
      deq_register <= deq_event[g];
    end

    assign deq_event_q[g] = deq_register;
  end

  // partitions
  qgroup u_qgroup0 (
    .clk              (clk),
    .rst_n            (partition_rst_n[0]),
    .group_index      (2'd0),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (partition_scan_out[0]),
    .enq_valid        (enq_valid[0]),
    .enq_event        (enq_event[0]),
    .enq_free_new     (enq_free_new[0]),
    .enq_free_forward (enq_free_forward[0]),
    .rel_valid        (rel_valid[0]),
    .rel_consumer     (rel_consumer[0]),
    .rel_flow         (rel_flow[0]),
    .rel_atomic       (rel_atomic[0]),
    .rel_credit       (rel_credit[0]),
    .credit_valid     (credit_valid[0]),
    .credit_producer  (credit_producer[0]),
    .out_count        (out_count[0]),
    .out_grant        (out_grant[0]),
    .deq_valid        (deq_valid[0]),
    .deq_event        (deq_event[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_wdata        (cfg_wdata[0]),
    .cfg_rvalid       (cfg_rvalid[0]),
    .cfg_rdata        (cfg_rdata[0]),
    .mbist_start      (mbist_start[0]),
    .mbist_done       (mbist_done[0]),
    .mbist_fail       (mbist_fail[0]),
    .busy             (busy[0]),
    .flush            (flush[0])
    );

  qgroup u_qgroup1 (
    .clk              (clk),
    .rst_n            (partition_rst_n[1]),
    .group_index      (2'd1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (partition_scan_out[1]),
    .enq_valid        (enq_valid[1]),
    .enq_event        (enq_event[0]),
    .enq_free_new     (enq_free_new[1]),
    .enq_free_forward (enq_free_forward[1]),
    .rel_valid        (rel_valid[1]),
    .rel_consumer     (rel_consumer[1]),
    .rel_flow         (rel_flow[1]),
    .rel_atomic       (rel_atomic[1]),
    .rel_credit       (rel_credit[1]),
    .credit_valid     (credit_valid[1]),
    .credit_producer  (credit_producer[1]),
    .out_count        (out_count[1]),
    .out_grant        (out_grant[1]),
    .deq_valid        (deq_valid[1]),
    .deq_event        (deq_event[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_wdata        (cfg_wdata[1]),
    .cfg_rvalid       (cfg_rvalid[1]),
    .cfg_rdata        (cfg_rdata[1]),
    .mbist_start      (mbist_start[1]),
    .mbist_done       (mbist_done[1]),
    .mbist_fail       (mbist_fail[1]),
    .busy             (busy[1]),
    .flush            (flush[1])
    );

  qgroup u_qgroup2 (
    .clk              (clk),
    .rst_n            (partition_rst_n[2]),
    .group_index      (2'd2),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (partition_scan_out[2]),
    .enq_valid        (enq_valid[2]),
    .enq_event        (enq_event[1]),
    .enq_free_new     (enq_free_new[2]),
    .enq_free_forward (enq_free_forward[2]),
    .rel_valid        (rel_valid[2]),
    .rel_consumer     (rel_consumer[2]),
    .rel_flow         (rel_flow[2]),
    .rel_atomic       (rel_atomic[2]),
    .rel_credit       (rel_credit[2]),
    .credit_valid     (credit_valid[2]),
    .credit_producer  (credit_producer[2]),
    .out_count        (out_count[2]),
    .out_grant        (out_grant[2]),
    .deq_valid        (deq_valid[2]),
    .deq_event        (deq_event[2]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_wdata        (cfg_wdata[2]),
    .cfg_rvalid       (cfg_rvalid[2]),
    .cfg_rdata        (cfg_rdata[2]),
    .mbist_start      (mbist_start[2]),
    .mbist_done       (mbist_done[2]),
    .mbist_fail       (mbist_fail[2]),
    .busy             (busy[2]),
    .flush            (flush[2])
    );

  qgroup u_qgroup3 (
    .clk              (clk),
    .rst_n            (partition_rst_n[3]),
    .group_index      (2'd3),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ('0),
    .scan_out         (partition_scan_out[3]),
    .enq_valid        (enq_valid[3]),
    .enq_event        (enq_event[1]),
    .enq_free_new     (enq_free_new[3]),
    .enq_free_forward (enq_free_forward[3]),
    .rel_valid        (rel_valid[3]),
    .rel_consumer     (rel_consumer[3]),
    .rel_flow         (rel_flow[3]),
    .rel_atomic       (rel_atomic[3]),
    .rel_credit       (rel_credit[3]),
    .credit_valid     (credit_valid[3]),
    .credit_producer  (credit_producer[3]),
    .out_count        (out_count[3]),
    .out_grant        (out_grant[3]),
    .deq_valid        (deq_valid[3]),
    .deq_event        (deq_event[3]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_wdata        (cfg_wdata[3]),
    .cfg_rvalid       (cfg_rvalid[3]),
    .cfg_rdata        (cfg_rdata[3]),
    .mbist_start      (mbist_start[3]),
    .mbist_done       (mbist_done[3]),
    .mbist_fail       (mbist_fail[3]),
    .busy             (busy[3]),
    .flush            (flush[3])
    );

  // top memory test over the ingress macros
  mbist_ctrl #(
    .MEMORIES     (PRODUCERS),
    .ADDRESS_BITS (6),
    .DATA_BITS    (64)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .start      (start_clk[TOP_CONTROLLER]),
    .running    (top_running),
    .done       (top_done),
    .fail       (top_fail),
    .test_wen   (test_wen),
    .test_waddr (test_waddr),
    .test_wdata (test_wdata),
    .test_ren   (test_ren),
    .test_raddr (test_raddr),
    .rdata      (test_rdata)
  );

  // test access port
  tap_ctrl u_tap_ctrl (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .logic_reset  (logic_reset),
    .mbist_select (mbist_select),
    .capture_dr   (capture_dr),
    .shift_dr     (shift_dr),
    .update_dr    (update_dr),
    .mbist_tdo    (mbist_tdo)
  );

  tap_mbist_dr #(
    .CONTROLLERS (CONTROLLERS)
  ) u_tap_mbist_dr (
    .tck         (tck),
    .trst_n      (trst_n),
    .tdi         (tdi),
    .logic_reset (logic_reset),
    .select      (mbist_select),
    .capture_dr  (capture_dr),
    .shift_dr    (shift_dr),
    .update_dr   (update_dr),
    .done        (done_clk),
    .fail        (fail_clk),
    .start       (start_tck),
    .tdo         (mbist_tdo)
  );

  // start bits into the core clock
  for (genvar c = 0; c < CONTROLLERS; c++) begin : g_start_sync
    sync_2ff u_start_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (start_tck[c]),
      .q     (start_clk[c])
    );
  end

  assign done_clk = {top_done, mbist_done_q};
  assign fail_clk = {top_fail, mbist_fail_q};

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
