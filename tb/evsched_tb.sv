`timescale 1ns/1ps

module evsched_tb;

  localparam int PORTS = 8;
  localparam int GROUPS = 4;
  localparam int FLOWS = 1024;
  localparam int MAX_QUEUES = 64;
  localparam int MAX_EVENTS = 1 << 17;
  localparam int STREAMS = 4096;
  localparam int TAGS = 256;
  localparam int TOP = 4;
  localparam int CHAINS = 40;

  localparam byte FREE = 0;
  localparam byte IN_BLOCK = 1;
  localparam byte AT_CONSUMER = 2;
  localparam byte DONE = 3;
  localparam byte LOST = 4;
  localparam byte POISON = 5;
  localparam byte DROPPED = 6;

  localparam int NEW_PATH = 0;
  localparam int FORWARD_PATH = 1;

  // what prod_ready may do next
  localparam int READY_RESET = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_ARMED = 2;
  localparam int READY_TEST = 3;

  localparam int OP_NEW = 0;
  localparam int OP_FORWARD = 1;
  localparam int OP_RELEASE = 2;
  localparam int OP_CONFIG = 3;

  // An arrival leads or trails its pick by at most this many picks when one partition feeds consumers that are
  // always ready: an output queue entry may wait behind the other entry of its queue and, for each, behind two
  // egress grants to each of the other seven ports, while the rest of the path takes a fixed number of cycles.
  localparam int ARRIVAL_SHIFT = 29;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire tck;
  wire tms;
  wire tdi;
  wire trst_n;
  wire tdo;
  logic [7:0] prod_valid = '0;
  wire [7:0] prod_ready;
  logic [511:0] prod_event = '0;
  wire [31:0] prod_room_new;
  wire [31:0] prod_room_forward;
  wire [7:0] prod_room_release;
  wire prod_room_config;
  wire [7:0] cons_valid;
  logic [7:0] cons_ready = '0;
  wire [511:0] cons_event;

  evsched dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .prod_valid(prod_valid),
    .prod_ready(prod_ready),
    .prod_event(prod_event),
    .prod_room_new(prod_room_new),
    .prod_room_forward(prod_room_forward),
    .prod_room_release(prod_room_release),
    .prod_room_config(prod_room_config),
    .cons_valid(cons_valid),
    .cons_ready(cons_ready),
    .cons_event(cons_event)
  );

  tap_driver tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo)
  );

  // expected values from the model
  logic [31:0] block_case [0:31];
  logic [31:0] register_case [0:4095];
  logic [31:0] tap_case [0:15];
  logic [31:0] schedule_case [0:255];
  logic [31:0] pool_case [0:15];
  logic [31:0] limit_case [0:63];
  logic [31:0] drop_case [0:31];
  logic [31:0] mbist_case [0:31];
  logic [31:0] flow_case [0:7];

  int queues;
  int depth;

  // run state
  string test;
  real period_ns;
  int cycle = 0;
  int errors = 0;
  int watchdog = 200000;
  bit engine_on = 0;
  int reset_cycles = 8;
  int unsigned random_state = 32'h2545_F491;

  // event records, indexed by the id carried in the payload
  byte rec_state [MAX_EVENTS];
  byte rec_group [MAX_EVENTS];
  byte rec_queue [MAX_EVENTS];
  byte rec_op [MAX_EVENTS];
  byte rec_hops [MAX_EVENTS];
  byte rec_atomic [MAX_EVENTS];
  byte rec_prev_atomic [MAX_EVENTS];
  byte rec_consumer [MAX_EVENTS];
  shortint rec_flow [MAX_EVENTS];
  shortint rec_stream [MAX_EVENTS];
  int rec_seq [MAX_EVENTS];
  int rec_ready [MAX_EVENTS];
  int rec_stamp [MAX_EVENTS];
  int rec_born [MAX_EVENTS];
  int rec_target [MAX_EVENTS];
  int rec_arrived [MAX_EVENTS];
  int next_id = 1;

  // ordering state
  int stream_next [STREAMS];
  int stream_last [STREAMS * PORTS];
  int flow_last [int];
  int chain_last [int];
  int flow_moves = 0;
  int flow_holder [GROUPS * FLOWS];
  int flow_holds [GROUPS * FLOWS];
  int arrival_stamp = 0;

  // consumer side
  int cons_rate [PORTS];
  int ready_cycles [PORTS];
  int hold_min [PORTS];
  int hold_max [PORTS];
  bit hold_stop [PORTS];
  int return_gap [PORTS];
  int return_last [PORTS];
  bit ready_plan [PORTS][$];
  int held [PORTS][GROUPS][$];
  int held_count [GROUPS][PORTS];
  int return_pointer [PORTS];
  int hold_partitions [PORTS];
  int release_cycle [PORTS][GROUPS];
  int fwd_map [GROUPS][MAX_QUEUES];
  int max_hops = 1;
  // a release from a relay queue is followed by a new event of the same flow into another group
  int relay_map [GROUPS][MAX_QUEUES];
  int relay [PORTS][$];

  // producer side
  bit gen_on [PORTS];
  int gen_rate [PORTS];
  int gen_groups [PORTS];
  bit gen_rotate [PORTS];
  bit gen_queue_rotate [PORTS] = '{PORTS{1'b0}};
  bit gen_paced [PORTS] = '{PORTS{1'b0}};
  int gen_phase [PORTS] = '{PORTS{0}};
  int gen_due [PORTS] = '{PORTS{0}};
  int gen_turn [PORTS];
  int gen_qlo [PORTS];
  int gen_qhi [PORTS];
  int gen_flo [PORTS];
  int gen_fhi [PORTS];
  int gen_left [PORTS];
  bit gen_sequential [PORTS];
  bit gen_switch [PORTS];
  int gen_count [PORTS];
  int gen_gap = 0;
  int gen_last = -1000;
  bit quiet = 0;
  bit drop_flood = 0;
  bit pend_have [PORTS];
  int pend_id [PORTS];
  int pend_group [PORTS];
  int pend_queue [PORTS];
  int pend_flow [PORTS];
  bit poison_on [PORTS];
  int poison_count = 0;
  logic [63:0] forced [PORTS][$];
  int first_accept [PORTS];

  // configuration
  logic [63:0] cfg_out [$];
  bit tag_busy [TAGS];
  bit resp_valid [TAGS];
  logic [63:0] resp_word [TAGS];
  int resp_cycle [TAGS];
  int tag_target [TAGS];
  int tag_address [TAGS];
  int next_tag = 0;
  bit queue_atomic [GROUPS][MAX_QUEUES];
  int window_now [GROUPS][PORTS];
  int window_prev [GROUPS][PORTS];
  int window_since [GROUPS][PORTS];
  int pool_expect [PORTS][GROUPS];
  int drops_expected = 0;
  int written_target = -1;
  int written_address = 0;
  logic [31:0] written_data = '0;

  // counters
  int live = 0;
  int accepted = 0;
  int delivered = 0;
  int released = 0;
  int forwarded = 0;
  int lost = 0;
  int lost_seen = 0;
  int lost_grace = 0;
  int enqueues = 0;
  int dequeues = 0;
  int arrivals [GROUPS][MAX_QUEUES];
  int arrivals_group [GROUPS];
  int consumer_arrivals [GROUPS][PORTS];
  int port_accepts [PORTS];
  int port_forwards [PORTS];
  int new_arrivals [PORTS][GROUPS];
  int last_latency = 0;
  int watch_group = -1;
  int watch_queue = 0;
  int watch_trace [$];
  int group_sent [PORTS][GROUPS];
  int share_group = -1;
  byte share_trace [$];

  // output monitor
  int ready_state = READY_RESET;
  int ready_since = 0;
  int ready_delay = 0;
  int reset_asserted = 0;
  int reset_released = -1;
  int armed_deadline = 0;
  int test_low_min = 0;
  logic [4:0] start_written = 'x;
  int vq_count [PORTS][GROUPS][2];
  int path_sent [PORTS][GROUPS][2];
  int path_done [PORTS][GROUPS][2];
  int release_last [PORTS];
  int config_last = -1000;
  bit stall_valid [PORTS];
  logic [63:0] stall_word [PORTS];
  int return_quota [PORTS];

  // config read latency, counted without the cycles consumer port 0 stalls
  int port0_stalls = 0;
  int tag_start [TAGS];
  int tag_stalls [TAGS];
  bit tag_read [TAGS];
  int config_done = 0;
  int read_worst = 0;
  int reads_open = 0;

  // TAP constants
  int ir_bits;
  logic [31:0] ir_capture;
  logic [31:0] ir_idcode;
  logic [31:0] ir_mbist;
  logic [31:0] ir_bypass;
  logic [31:0] ir_unused;
  logic [31:0] idcode;
  int dr_bits;
  int start_lsb;
  int done_lsb;
  int fail_lsb;

  // bench procedures live in a class so that each is built once
  class bench;

    // reporting
    static function automatic void fail(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR %s cycle %0d (%0t): %s", test, cycle, $realtime, text);
      if (errors == 200) begin
        $display("stopped after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic void note(string text);
      $display("note %s cycle %0d: %s", test, cycle, text);
    endfunction

    static function automatic int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % unsigned'(high - low + 1));
    endfunction

    static function automatic bit chance(int permille);
      return int'(random32() % 1000) < permille;
    endfunction

    // event fields
    static function automatic logic [7:0] check_byte(int id);
      logic [31:0] value = id;
      return value[7:0] ^ value[15:8] ^ value[23:16] ^ value[31:24] ^ 8'h5A;
    endfunction

    // the id takes the low 17 bits; the bits above it carry a hash of it, so every payload bit toggles
    static function automatic logic [39:0] payload_of(int id);
      logic [31:0] hash = 32'(id) * 32'h9E37_79B1;
      return {check_byte(id), hash[31:17], 17'(id)};
    endfunction

    static function automatic int id_of(logic [63:0] word);
      int id = int'(word[16:0]);
      if (id <= 0 || word[39:0] !== payload_of(id))
        return -1;
      return id;
    endfunction

    static function automatic logic [63:0] make_event(int op, int group, int queue, int flow, int consumer, int atomic,
                                               logic [39:0] payload);
      logic [63:0] word;
      word[63:62] = 2'(op);
      word[61:60] = 2'(group);
      word[59:54] = 6'(queue);
      word[53:44] = 10'(flow);
      word[43:41] = 3'(consumer);
      word[40] = 1'(atomic);
      word[39:0] = payload;
      return word;
    endfunction

    static function automatic logic [63:0] make_config(bit write, int target, int address, int tag, logic [31:0] data);
      logic [63:0] word = '0;
      word[63:62] = 2'(OP_CONFIG);
      word[61] = write;
      word[60:58] = 3'(target);
      word[57:48] = 10'(address);
      word[47:40] = 8'(tag);
      word[31:0] = data;
      return word;
    endfunction

    static function automatic int stream_of(int path, int producer, int group, int queue);
      return path << 11 | producer << 8 | group << 6 | queue;
    endfunction

    static function automatic int window_limit(int g, int k);
      if (cycle - window_since[g][k] < 200 && window_prev[g][k] > window_now[g][k])
        return window_prev[g][k];
      return window_now[g][k];
    endfunction

    // nothing in the bench relies on the simulator's start values
    static function automatic void init_state();
      for (int id = 0; id < MAX_EVENTS; id++) begin
        rec_state[id] = FREE;
        rec_group[id] = 0;
        rec_queue[id] = 0;
        rec_op[id] = 0;
        rec_hops[id] = 0;
        rec_atomic[id] = 0;
        rec_prev_atomic[id] = 0;
        rec_consumer[id] = 0;
        rec_flow[id] = 0;
        rec_stream[id] = 0;
        rec_seq[id] = 0;
        rec_ready[id] = 0;
        rec_stamp[id] = 0;
        rec_born[id] = 0;
        rec_target[id] = -1;
        rec_arrived[id] = 0;
      end
      for (int s = 0; s < STREAMS; s++)
        stream_next[s] = 0;
      for (int s = 0; s < STREAMS * PORTS; s++)
        stream_last[s] = -1;
      for (int i = 0; i < GROUPS * FLOWS; i++) begin
        flow_holder[i] = 0;
        flow_holds[i] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        cons_rate[p] = 1000;
        ready_cycles[p] = 0;
        hold_min[p] = 0;
        hold_max[p] = 0;
        hold_stop[p] = 0;
        return_gap[p] = 0;
        return_last[p] = -1000;
        return_pointer[p] = 0;
        hold_partitions[p] = 0;
        gen_switch[p] = 0;
        gen_on[p] = 0;
        gen_rate[p] = 0;
        gen_groups[p] = 0;
        gen_rotate[p] = 0;
        gen_turn[p] = 0;
        gen_qlo[p] = 0;
        gen_qhi[p] = 0;
        gen_flo[p] = 0;
        gen_fhi[p] = 0;
        gen_left[p] = 0;
        gen_sequential[p] = 0;
        gen_count[p] = 0;
        pend_have[p] = 0;
        pend_id[p] = 0;
        pend_group[p] = 0;
        pend_queue[p] = 0;
        pend_flow[p] = 0;
        poison_on[p] = 0;
        first_accept[p] = -1;
        port_accepts[p] = 0;
        port_forwards[p] = 0;
        release_last[p] = -1000;
        stall_valid[p] = 0;
        stall_word[p] = '0;
        return_quota[p] = -1;
        for (int g = 0; g < GROUPS; g++) begin
          held_count[g][p] = 0;
          consumer_arrivals[g][p] = 0;
          new_arrivals[p][g] = 0;
          group_sent[p][g] = 0;
          release_cycle[p][g] = -1000;
          vq_count[p][g][NEW_PATH] = 0;
          vq_count[p][g][FORWARD_PATH] = 0;
          for (int k = 0; k < 2; k++) begin
            path_sent[p][g][k] = 0;
            path_done[p][g][k] = 0;
          end
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        arrivals_group[g] = 0;
        for (int q = 0; q < MAX_QUEUES; q++) begin
          arrivals[g][q] = 0;
          fwd_map[g][q] = -1;
          relay_map[g][q] = -1;
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 0;
        resp_valid[t] = 0;
        resp_word[t] = '0;
        resp_cycle[t] = 0;
        tag_target[t] = 0;
        tag_address[t] = 0;
        tag_start[t] = 0;
        tag_stalls[t] = 0;
        tag_read[t] = 0;
      end
    endfunction

    // configuration mirror
    static function automatic void mirror_reset();
      for (int g = 0; g < GROUPS; g++) begin
        for (int q = 0; q < MAX_QUEUES; q++)
          queue_atomic[g][q] = 0;
        for (int k = 0; k < PORTS; k++) begin
          window_now[g][k] = block_case[4];
          window_prev[g][k] = block_case[4];
          window_since[g][k] = -1000;
        end
      end
      for (int p = 0; p < PORTS; p++)
        for (int g = 0; g < GROUPS; g++)
          pool_expect[p][g] = block_case[3];
      drops_expected = 0;
    endfunction

    static function automatic void mirror_write(int target, int address, logic [31:0] data);
      if (target == TOP) begin
        if (address < 32)
          pool_expect[address / 4][address % 4] = data[15:0];
        if (address == 'h041)
          drops_expected = 0;
        return;
      end
      if (target >= GROUPS)
        return;
      if (address < queues) begin
        queue_atomic[target][address] = data[24];
      end else if (address >= 'h100 && address < 'h108) begin
        window_prev[target][address - 'h100] = window_limit(target, address - 'h100);
        window_now[target][address - 'h100] = data[4:0];
        window_since[target][address - 'h100] = cycle;
      end
    endfunction

    // consumer side
    static function automatic void config_response(int k, logic [63:0] word);
      int tag = word[47:40];
      if (k != 0)
        fail($sformatf("config response on consumer port %0d", k));
      if (!tag_busy[tag] || resp_valid[tag]) begin
        fail($sformatf("config response with unexpected tag %0d: %h", tag, word));
        return;
      end
      if (word[61] !== 1'b0 || word[60:58] != 3'(tag_target[tag]) || word[57:48] != 10'(tag_address[tag])
          || word[39:32] !== 8'h00)
        fail($sformatf("config response %h does not echo target %0d address %h", word, tag_target[tag],
                       tag_address[tag]));
      resp_valid[tag] = 1;
      resp_word[tag] = word;
      resp_cycle[tag] = cycle;
      if (tag_read[tag]) begin
        int start = tag_start[tag] > config_done ? tag_start[tag] : config_done;
        int latency = cycle - start - (port0_stalls - tag_stalls[tag]);
        if (latency > read_worst)
          read_worst = latency;
        if (latency > int'(block_case[8]))
          fail($sformatf("config read of %0d.%h answered after %0d cycles, beyond %0d", tag_target[tag],
                         tag_address[tag], latency, block_case[8]));
        tag_read[tag] = 0;
        reads_open--;
        config_done = cycle;
      end
    endfunction

    // a config packet leaves the bench; reads are timed from the later of their transfer and the previous answer
    static function automatic void config_sent(logic [63:0] word);
      int tag = word[47:40];
      config_last = cycle;
      if (word[61] == 1'b0 && tag_busy[tag]) begin
        tag_read[tag] = 1;
        reads_open++;
        tag_start[tag] = cycle;
        tag_stalls[tag] = port0_stalls;
      end else if (config_done < cycle) begin
        config_done = cycle;
      end
    endfunction

    static function automatic void receive(int k, logic [63:0] word);
      int op = word[63:62];
      int id;
      int g;
      int q;
      int flow;
      int stream;
      int key;
      if ($isunknown(word)) begin
        fail($sformatf("unknown bits on consumer port %0d: %h", k, word));
        return;
      end
      if (op == OP_CONFIG) begin
        config_response(k, word);
        return;
      end
      id = id_of(word);
      if (id < 0) begin
        fail($sformatf("consumer %0d: corrupted or unknown event %h", k, word));
        return;
      end
      case (rec_state[id])
        IN_BLOCK: ;
        LOST: begin
          if (cycle <= lost_grace)
            lost_seen++;
          else
            fail($sformatf("consumer %0d: event %0d accepted before a reset or MBIST run was delivered", k, id));
          return;
        end
        POISON: begin
          fail($sformatf("consumer %0d: event %0d offered while prod_ready was low was accepted", k, id));
          return;
        end
        DROPPED: begin
          fail($sformatf("consumer %0d: event %0d that had no room was delivered", k, id));
          return;
        end
        default: begin
          fail($sformatf("consumer %0d: event %0d of queue %0d.%0d delivered again (state %0d), first at consumer %0d in cycle %0d",
                         k, id, rec_group[id], rec_queue[id], rec_state[id], rec_consumer[id], rec_arrived[id]));
          return;
        end
      endcase
      g = rec_group[id];
      q = rec_queue[id];
      flow = rec_flow[id];
      if (word[61:60] != 2'(g) || word[59:54] != 6'(q) || word[53:44] != 10'(flow) || word[43:41] != 3'(k)
          || word[40] != queue_atomic[g][q] || op != rec_op[id])
        fail($sformatf("consumer %0d: event %0d fields %h, expected op %0d group %0d queue %0d flow %0d atomic %0d",
                       k, id, word, rec_op[id], g, q, flow, queue_atomic[g][q]));

      stream = rec_stream[id];
      if (stream_last[stream * PORTS + k] >= rec_seq[id])
        fail($sformatf("consumer %0d: event %0d of queue %0d.%0d overtook an older one", k, id, g, q));
      stream_last[stream * PORTS + k] = rec_seq[id];

      // forwards of an atomic flow enter their new ring in the flow's order, whichever consumers sent them. An
      // atomic queue gives them all to one consumer, a parallel queue spreads them and each consumer gets its share
      // in that order.
      if (rec_op[id] == OP_FORWARD && rec_prev_atomic[id]) begin
        key = g << 16 | q << 10 | flow;
        if (!queue_atomic[g][q])
          key |= 1 << 21 | k << 18;
        if (chain_last.exists(key) && chain_last[key] >= rec_stamp[id])
          fail($sformatf("consumer %0d: forwarded atomic flow %0d overtook an older event in queue %0d.%0d", k,
                         flow, g, q));
        chain_last[key] = rec_stamp[id];
      end
      if (queue_atomic[g][q]) begin
        key = stream << 10 | flow;
        if (flow_last.exists(key) && flow_last[key] >= rec_seq[id])
          fail($sformatf("consumer %0d: atomic flow %0d of queue %0d.%0d reordered", k, flow, g, q));
        flow_last[key] = rec_seq[id];
        key = g * FLOWS + flow;
        if (flow_holds[key] > 0 && flow_holder[key] != k)
          fail($sformatf("atomic flow %0d.%0d at consumer %0d while consumer %0d holds %0d of it", g, flow, k,
                         flow_holder[key], flow_holds[key]));
        if (flow_holds[key] == 0 && flow_holder[key] != k)
          flow_moves++;
        flow_holder[key] = k;
        flow_holds[key]++;
      end

      held_count[g][k]++;
      if (held_count[g][k] > window_limit(g, k))
        fail($sformatf("consumer %0d holds %0d events of partition %0d, window %0d", k, held_count[g][k], g,
                       window_limit(g, k)));

      arrival_stamp++;
      rec_stamp[id] = arrival_stamp;
      rec_state[id] = AT_CONSUMER;
      rec_consumer[id] = k;
      rec_arrived[id] = cycle;
      rec_atomic[id] = queue_atomic[g][q];
      rec_ready[id] = cycle + range(hold_min[k], hold_max[k]);
      if (fwd_map[g][q] >= 0 && rec_hops[id] < max_hops)
        rec_target[id] = fwd_map[g][q];
      else
        rec_target[id] = -1;
      held[k][g].push_back(id);
      if (vq_count[stream >> 8 & 7][g][stream >> 11 & 1] > 0)
        vq_count[stream >> 8 & 7][g][stream >> 11 & 1]--;
      path_done[stream >> 8 & 7][g][stream >> 11 & 1]++;
      last_latency = cycle - rec_born[id] - 1;
      if (last_latency < int'(block_case[14]))
        fail($sformatf("consumer %0d: event %0d of queue %0d.%0d arrived %0d cycles after its transfer, sooner than the idle path",
                       k, id, g, q, last_latency));
      if (g == watch_group && q == watch_queue)
        watch_trace.push_back(cycle);
      delivered++;
      dequeues++;
      arrivals[g][q]++;
      arrivals_group[g]++;
      if (g == share_group)
        share_trace.push_back(byte'(q));
      consumer_arrivals[g][k]++;
      if (rec_op[id] == OP_NEW)
        new_arrivals[stream >> 8 & 7][g]++;
    endfunction

    static function automatic void give_back(int id, int k);
      int g = rec_group[id];
      held_count[g][k]--;
      if (rec_atomic[id])
        flow_holds[g * FLOWS + rec_flow[id]]--;
      return_last[k] = cycle;
    endfunction

    // producer side
    static function automatic void make_pending(int p);
      int choices [$];
      int g;
      for (int i = 0; i < GROUPS; i++)
        if (gen_groups[p][(gen_turn[p] + i) % GROUPS])
          choices.push_back((gen_turn[p] + i) % GROUPS);
      if (choices.size() == 0)
        return;
      g = gen_rotate[p] ? choices[0] : choices[range(0, choices.size() - 1)];
      pend_group[p] = g;
      if (gen_queue_rotate[p])
        pend_queue[p] = gen_qlo[p] + (p + gen_count[p] / GROUPS) % (gen_qhi[p] - gen_qlo[p] + 1);
      else
        pend_queue[p] = range(gen_qlo[p], gen_qhi[p]);
      pend_flow[p] = gen_sequential[p] ? gen_flo[p] + gen_count[p] : range(gen_flo[p], gen_fhi[p]);
      pend_id[p] = next_id;
      if (next_id < MAX_EVENTS - 1)
        next_id++;
      else
        fail("out of event ids");
      pend_have[p] = 1;
    endfunction

    static function automatic void record_new(int p, int id, int g, int q, int flow);
      int stream = stream_of(0, p, g, q);
      rec_state[id] = IN_BLOCK;
      rec_group[id] = g;
      rec_queue[id] = q;
      rec_flow[id] = flow;
      rec_op[id] = OP_NEW;
      rec_hops[id] = 0;
      rec_prev_atomic[id] = 0;
      rec_stream[id] = stream;
      rec_seq[id] = stream_next[stream]++;
      rec_born[id] = cycle;
      live++;
      accepted++;
      enqueues++;
      port_accepts[p]++;
      vq_count[p][g][NEW_PATH]++;
      path_sent[p][g][NEW_PATH]++;
      group_sent[p][g]++;
      if (first_accept[p] < 0)
        first_accept[p] = cycle;
    endfunction

    static function automatic void accept_new(int p);
      record_new(p, pend_id[p], pend_group[p], pend_queue[p], pend_flow[p]);
      pend_have[p] = 0;
      gen_count[p]++;
      if (gen_left[p] > 0)
        gen_left[p]--;
      if (gen_rotate[p])
        gen_turn[p] = (pend_group[p] + 1) % GROUPS;
    endfunction

    // a paced producer owes gen_rate new events per 1000 cycles, whatever else its port sends
    static function automatic void pace(int p);
      if (!gen_on[p] || gen_left[p] == 0)
        return;
      gen_phase[p] += gen_rate[p];
      if (gen_phase[p] >= 1000) begin
        gen_phase[p] -= 1000;
        gen_due[p]++;
      end
    endfunction

    // the next group in rotation order whose room bit is high
    static function automatic void skip_to_room(int p);
      for (int i = 1; i < GROUPS; i++) begin
        int g = (pend_group[p] + i) % GROUPS;
        if (gen_groups[p][g] && prod_room_new[4 * p + g] === 1'b1) begin
          pend_group[p] = g;
          return;
        end
      end
    endfunction

    static function automatic void returned(int p);
      release_last[p] = cycle;
      if (return_quota[p] > 0)
        return_quota[p]--;
    endfunction

    static function automatic bit produce(int p, output logic [63:0] word);
      word = '0;
      if (prod_ready[p] !== 1'b1) begin
        if (poison_on[p]) begin
          int id = next_id++;
          rec_state[id] = POISON;
          poison_count++;
          word = make_event(OP_NEW, p % GROUPS, 0, 0, 0, 0, payload_of(id));
          return 1;
        end
        return 0;
      end
      if (quiet)
        return 0;
      if (gen_paced[p])
        pace(p);
      if (drop_flood && p != 0) begin
        word = make_config(0, TOP, 'h040, 0, 0);
        drops_expected++;
        return 1;
      end
      if (forced[p].size() > 0) begin
        word = forced[p].pop_front();
        if (word[63:62] == 2'(OP_RELEASE) || word[63:62] == 2'(OP_FORWARD))
          release_last[p] = cycle;
        return 1;
      end
      if (p == 0 && cfg_out.size() > 0 && prod_room_config === 1'b1) begin
        word = cfg_out.pop_front();
        config_sent(word);
        return 1;
      end

      // returns in the order received per partition
      if (!hold_stop[p] && return_quota[p] != 0 && cycle - return_last[p] >= return_gap[p]) begin
        for (int i = 0; i < GROUPS; i++) begin
          int g = (return_pointer[p] + i) % GROUPS;
          if (held[p][g].size() > 0 && !hold_partitions[p][g]) begin
            int id = held[p][g][0];
            int target = rec_target[id];
            if (rec_ready[id] <= cycle) begin
              if (target < 0 && prod_room_release[p] === 1'b1) begin
                word = make_event(OP_RELEASE, g, rec_queue[id], rec_flow[id], p, rec_atomic[id], payload_of(id));
                if (relay_map[g][rec_queue[id]] >= 0)
                  relay[p].push_back(relay_map[g][rec_queue[id]] << 10 | rec_flow[id]);
                void'(held[p][g].pop_front());
                give_back(id, p);
                rec_state[id] = DONE;
                live--;
                released++;
                release_cycle[p][g] = cycle;
                return_pointer[p] = (g + 1) % GROUPS;
                returned(p);
                return 1;
              end
              if (target >= 0 && prod_room_release[p] === 1'b1 && prod_room_forward[4 * p + g] === 1'b1) begin
                int stream = stream_of(1, p, g, target);
                word = make_event(OP_FORWARD, g, target, rec_flow[id], p, rec_atomic[id], payload_of(id));
                void'(held[p][g].pop_front());
                give_back(id, p);
                rec_prev_atomic[id] = rec_atomic[id];
                rec_queue[id] = target;
                rec_op[id] = OP_FORWARD;
                rec_hops[id]++;
                rec_stream[id] = stream;
                rec_seq[id] = stream_next[stream]++;
                rec_state[id] = IN_BLOCK;
                rec_born[id] = cycle;
                forwarded++;
                port_forwards[p]++;
                release_cycle[p][g] = cycle;
                enqueues++;
                return_pointer[p] = (g + 1) % GROUPS;
                vq_count[p][g][FORWARD_PATH]++;
                path_sent[p][g][FORWARD_PATH]++;
                group_sent[p][g]++;
                returned(p);
                return 1;
              end
            end
          end
        end
      end

      // relayed events, oldest first, when their group has room
      if (relay[p].size() > 0) begin
        int g = relay[p][0] >> 18;
        int q = relay[p][0] >> 10 & 255;
        int flow = relay[p][0] & 1023;
        if (prod_room_new[4 * p + g] === 1'b1) begin
          int id = next_id;
          if (next_id < MAX_EVENTS - 1)
            next_id++;
          else
            fail("out of event ids");
          void'(relay[p].pop_front());
          word = make_event(OP_NEW, g, q, flow, p, 0, payload_of(id));
          record_new(p, id, g, q, flow);
          return 1;
        end
      end

      // new events; a switching producer draws again for a group whose room is low
      if (!pend_have[p] && gen_on[p] && gen_left[p] != 0)
        make_pending(p);
      if (pend_have[p] && gen_switch[p] && gen_queue_rotate[p] && prod_room_new[4 * p + pend_group[p]] !== 1'b1)
        skip_to_room(p);
      if (pend_have[p] && gen_switch[p] && !gen_queue_rotate[p] && prod_room_new[4 * p + pend_group[p]] !== 1'b1) begin
        int choices [$];
        for (int g = 0; g < GROUPS; g++)
          if (gen_groups[p][g] && prod_room_new[4 * p + g] === 1'b1)
            choices.push_back(g);
        if (choices.size() > 0) begin
          pend_group[p] = choices[range(0, choices.size() - 1)];
          pend_queue[p] = range(gen_qlo[p], gen_qhi[p]);
        end
      end
      if (pend_have[p] && (gen_paced[p] ? gen_due[p] > 0 : chance(gen_rate[p]))
          && prod_room_new[4 * p + pend_group[p]] === 1'b1 && cycle - gen_last >= gen_gap) begin
        gen_last = cycle;
        if (gen_paced[p])
          gen_due[p]--;
        word = make_event(OP_NEW, pend_group[p], pend_queue[p], pend_flow[p], p, 0, payload_of(pend_id[p]));
        accept_new(p);
        return 1;
      end
      return 0;
    endfunction

    // an event waiting at a consumer port that has not taken it yet must be one the block holds
    static function automatic void peek(int k, logic [63:0] word);
      int id;
      int g;
      int q;
      if ($isunknown(word)) begin
        fail($sformatf("unknown bits on consumer port %0d while valid: %h", k, word));
        return;
      end
      if (word[63:62] == 2'(OP_CONFIG)) begin
        if (k != 0 || !tag_busy[word[47:40]] || resp_valid[word[47:40]])
          fail($sformatf("consumer %0d offers a config response nobody asked for: %h", k, word));
        return;
      end
      id = id_of(word);
      if (id < 0) begin
        fail($sformatf("consumer %0d offers a corrupted or unknown event %h", k, word));
        return;
      end
      if (rec_state[id] == LOST && cycle <= lost_grace)
        return;
      if (rec_state[id] != IN_BLOCK) begin
        fail($sformatf("consumer %0d offers event %0d, which the block does not hold (state %0d)", k, id,
                       rec_state[id]));
        return;
      end
      g = rec_group[id];
      q = rec_queue[id];
      if (word[61:60] != 2'(g) || word[59:54] != 6'(q) || word[53:44] != 10'(rec_flow[id]) || word[43:41] != 3'(k)
          || word[40] != queue_atomic[g][q] || word[63:62] != 2'(rec_op[id]))
        fail($sformatf("consumer %0d offers event %0d with fields %h", k, id, word));
    endfunction

    // every output in every cycle, against what the bench knows for certain
    static function automatic void monitor(logic [7:0] readies);
      if ($isunknown({prod_ready, prod_room_new, prod_room_forward, prod_room_release, prod_room_config, cons_valid}))
        fail($sformatf("unknown output: prod_ready %b room_new %h room_forward %h room_release %b room_config %b cons_valid %b",
                       prod_ready, prod_room_new, prod_room_forward, prod_room_release, prod_room_config, cons_valid));
      if ($isunknown(scan_out) && scan_en === 1'b0)
        fail($sformatf("scan_out %b with scan_en low", scan_out));
      if ($realtime > 100.0 && $isunknown(tdo))
        fail("tdo unknown after the TAP reset");
      if (prod_ready !== 8'h00 && prod_ready !== 8'hFF)
        fail($sformatf("prod_ready %b: the ports disagree", prod_ready));

      // prod_ready: low through reset and flow-table clearing, then high until the next reset or test
      case (ready_state)
        READY_RESET:
          if (rst_n !== 1'b1) begin
            if (cycle > reset_asserted && prod_ready !== 8'h00)
              fail($sformatf("prod_ready %b during reset", prod_ready));
          end else if (prod_ready === 8'hFF) begin
            if (cycle - reset_released < int'(block_case[9]))
              fail($sformatf("prod_ready rose %0d cycles after reset, before the flow tables can be clear",
                             cycle - reset_released));
            ready_delay = cycle - reset_released;
            ready_state = READY_HIGH;
            ready_since = cycle;
          end else if (cycle - reset_released == int'(block_case[18]) + 1) begin
            fail($sformatf("prod_ready still low %0d cycles after the core reset was released", block_case[18] + 1));
          end
        READY_HIGH:
          if (prod_ready !== 8'hFF) begin
            fail($sformatf("prod_ready fell to %b with no reset or memory test", prod_ready));
            ready_state = READY_TEST;
            ready_since = cycle;
            test_low_min = 0;
          end
        READY_ARMED:
          if (prod_ready === 8'h00) begin
            ready_state = READY_TEST;
            ready_since = cycle;
          end else if (armed_deadline > 0 && cycle > armed_deadline) begin
            fail("prod_ready did not fall after a memory test start");
            ready_state = READY_HIGH;
            ready_since = cycle;
          end
        READY_TEST:
          if (prod_ready === 8'hFF) begin
            if (cycle - ready_since < test_low_min)
              fail($sformatf("prod_ready low for %0d cycles of a memory test, at least %0d expected",
                             cycle - ready_since, test_low_min));
            ready_state = READY_HIGH;
            ready_since = cycle;
          end
        default: ;
      endcase

      // room bits: a path holding fewer events than its depth has room. A failed path then counts as full until
      // its events come out, so that one fault reports once.
      if (ready_state == READY_HIGH && prod_ready === 8'hFF && cycle - ready_since >= 4) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int g = 0; g < GROUPS; g++) begin
            if (vq_count[p][g][NEW_PATH] < int'(block_case[5]) && prod_room_new[4 * p + g] !== 1'b1) begin
              fail($sformatf("port %0d group %0d: new room low with at most %0d events in its virtual queue", p, g,
                             vq_count[p][g][NEW_PATH]));
              vq_count[p][g][NEW_PATH] = block_case[5];
            end
            if (vq_count[p][g][FORWARD_PATH] < int'(block_case[5]) && prod_room_forward[4 * p + g] !== 1'b1) begin
              fail($sformatf("port %0d group %0d: forward room low with at most %0d events in its virtual queue", p,
                             g, vq_count[p][g][FORWARD_PATH]));
              vq_count[p][g][FORWARD_PATH] = block_case[5];
            end
          end
          if (cycle - release_last[p] > 128 && prod_room_release[p] !== 1'b1) begin
            fail($sformatf("port %0d: release room low %0d cycles after its last release", p,
                           cycle - release_last[p]));
            release_last[p] = cycle;
          end
        end
        if (reads_open == 0 && cycle - config_last > 64 && prod_room_config !== 1'b1)
          fail($sformatf("config room low %0d cycles after the last config packet", cycle - config_last));
      end

      // consumer ports: an offered event is one the block holds, and stays until taken
      for (int k = 0; k < PORTS; k++) begin
        bit stalled = stall_valid[k];
        if (stalled && ready_state == READY_HIGH
            && (cons_valid[k] !== 1'b1 || cons_event[64 * k +: 64] !== stall_word[k]))
          fail($sformatf("consumer %0d: offered event %h withdrawn or changed before it was taken", k,
                         stall_word[k]));
        stall_valid[k] = cons_valid[k] === 1'b1 && !readies[k];
        if (stall_valid[k]) begin
          if (!stalled || cons_event[64 * k +: 64] !== stall_word[k])
            peek(k, cons_event[64 * k +: 64]);
          stall_word[k] = cons_event[64 * k +: 64];
        end
      end
      if (stall_valid[0])
        port0_stalls++;
    endfunction

    // returns the pin values; the module drives them, so the simulator sees every change of a DUT input
    static function automatic void engine_step(output logic [7:0] valid, output logic [511:0] words,
                                               output logic [7:0] readies);
      valid = '0;
      words = prod_event;
      for (int k = 0; k < PORTS; k++) begin
        readies[k] = chance(cons_rate[k]);
        if (ready_plan[k].size() > 0)
          readies[k] = ready_plan[k].pop_front();
        ready_cycles[k] += readies[k];
      end
      monitor(readies);
      for (int k = 0; k < PORTS; k++)
        if (readies[k] && cons_valid[k] === 1'b1)
          receive(k, cons_event[64 * k +: 64]);
      for (int p = 0; p < PORTS; p++) begin
        logic [63:0] word;
        if (produce(p, word)) begin
          valid[p] = 1'b1;
          words[64 * p +: 64] = word;
        end
      end
    endfunction

    // waiting
    static task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task automatic wait_ready(int limit);
      int waited = 0;
      while (prod_ready !== 8'hFF) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("prod_ready %b still not all high after %0d cycles", prod_ready, limit));
          return;
        end
      end
    endtask

    static task automatic wait_sent();
      int waited = 0;
      while (cfg_out.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > 5000) begin
          fail("config packets not taken");
          return;
        end
      end
      wait_cycles(4);
    endtask

    // configuration access
    static task automatic config_write(int target, int address, logic [31:0] data);
      cfg_out.push_back(make_config(1, target, address, 0, data));
      mirror_write(target, address, data);
      written_target = target;
      written_address = address;
      written_data = data;
      wait_sent();
    endtask

    // what a register reads after a write of data; mask 0 where the bench does not know
    static function automatic void read_back_value(int target, int address, logic [31:0] data,
                                                   output logic [31:0] value, output logic [31:0] mask);
      value = '0;
      mask = '0;
      if (target == TOP) begin
        if (address < 32) begin
          value = {16'h0, data[15:0]};
          mask = 32'hFFFF_FFFF;
        end else if (address == 'h041) begin
          mask = 32'hFFFF_FFFF;
        end
      end else if (target >= GROUPS) begin
        mask = 32'hFFFF_FFFF;
      end else if (address < queues) begin
        value = data & 32'h01FF_0700;
        value[4:0] = data[4:0] > depth ? 5'(depth) : data[4:0];
        mask = 32'hFFFF_FFFF;
      end else if (address >= 'h100 && address < 'h108) begin
        value = {27'h0, data[4:0]};
        mask = 32'hFFFF_FFFF;
      end
    endfunction

    // the bench relies on a written value only after reading it back: a write takes effect before the response
    // to any later read
    static task automatic config_barrier();
      logic [31:0] value;
      logic [31:0] mask;
      if (written_target < 0)
        return;
      read_back_value(written_target, written_address, written_data, value, mask);
      expect_read(written_target, written_address, value, mask, "read back after a write");
    endtask

    static task automatic config_write_queue(int g, int q, int limit, int level, int weight, bit atomic);
      config_write(g, q, 32'(limit) | 32'(level) << 8 | 32'(weight) << 16 | 32'(atomic) << 24);
    endtask

    static task automatic read_start(int target, int address, output int tag);
      int waited = 0;
      while (tag_busy[next_tag]) begin
        @(posedge clk);
        waited++;
        if (waited > 5000) begin
          fail("no free config tag");
          break;
        end
      end
      tag = next_tag;
      next_tag = (next_tag + 1) % TAGS;
      tag_busy[tag] = 1;
      resp_valid[tag] = 0;
      tag_target[tag] = target;
      tag_address[tag] = address;
      cfg_out.push_back(make_config(0, target, address, tag, 32'h0));
    endtask

    static task automatic read_wait(int tag, output logic [31:0] data);
      int waited = 0;
      data = 32'hDEAD_BEEF;
      while (!resp_valid[tag]) begin
        @(posedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("no response to the read of %0d.%h", tag_target[tag], tag_address[tag]));
          tag_busy[tag] = 0;
          if (tag_read[tag])
            reads_open--;
          tag_read[tag] = 0;
          return;
        end
      end
      data = resp_word[tag][31:0];
      tag_busy[tag] = 0;
    endtask

    static task automatic config_read(int target, int address, output logic [31:0] data);
      int tag;
      read_start(target, address, tag);
      read_wait(tag, data);
    endtask

    static task automatic expect_read(int target, int address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      config_read(target, address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: read %0d.%h gave %h, expected %h (mask %h)", what, target, address, data, expected,
                       mask));
    endtask

    // knobs
    static task automatic traffic_off();
      for (int p = 0; p < PORTS; p++)
        gen_on[p] = 0;
    endtask

    static task automatic producer(int p, int groups, int qlo, int qhi, int flo, int fhi, int rate, int count,
                            bit rotate = 0);
      if (gen_on[p] && gen_left[p] > 0)
        fail($sformatf("bench: producer %0d set up again with %0d events of the last setup unsent", p, gen_left[p]));
      gen_groups[p] = groups;
      gen_qlo[p] = qlo;
      gen_qhi[p] = qhi;
      gen_flo[p] = flo;
      gen_fhi[p] = fhi;
      gen_rate[p] = rate;
      gen_left[p] = count;
      gen_rotate[p] = rotate;
      gen_turn[p] = p % GROUPS;
      gen_sequential[p] = 0;
      gen_switch[p] = 0;
      gen_count[p] = 0;
      gen_on[p] = 1;
    endtask

    static task automatic consumers(int rate, int low, int high);
      for (int k = 0; k < PORTS; k++) begin
        cons_rate[k] = rate;
        hold_min[k] = low;
        hold_max[k] = high;
        hold_stop[k] = 0;
        return_gap[k] = 0;
      end
    endtask

    static task automatic clear_forwards();
      for (int g = 0; g < GROUPS; g++)
        for (int q = 0; q < MAX_QUEUES; q++) begin
          fwd_map[g][q] = -1;
          relay_map[g][q] = -1;
        end
      max_hops = 1;
    endtask

    // forward targets get the higher priority so that a second stage never backs up into the first
    static task automatic stage_forwards(int first, int count, int offset, int groups = 4'b1111, bit atomic_first = 0);
      for (int g = 0; g < GROUPS; g++)
        if (groups[g])
          for (int q = first; q < first + count; q++) begin
            fwd_map[g][q] = q + offset;
            config_write_queue(g, q, depth, 1, 1, atomic_first);
            config_write_queue(g, q + offset, depth, 0, 1, 0);
          end
      config_barrier();
    endtask

    // state after a reset or an MBIST run: everything in the block is gone
    static task automatic lose_all(int grace);
      for (int id = 1; id < next_id; id++)
        if (rec_state[id] == IN_BLOCK || rec_state[id] == AT_CONSUMER) begin
          rec_state[id] = LOST;
          lost++;
        end
      for (int k = 0; k < PORTS; k++)
        for (int g = 0; g < GROUPS; g++) begin
          held[k][g].delete();
          held_count[g][k] = 0;
        end
      for (int i = 0; i < GROUPS * FLOWS; i++)
        flow_holds[i] = 0;
      for (int p = 0; p < PORTS; p++) begin
        forced[p].delete();
        relay[p].delete();
        pend_have[p] = 0;
        stall_valid[p] = 0;
        for (int g = 0; g < GROUPS; g++) begin
          vq_count[p][g][NEW_PATH] = 0;
          vq_count[p][g][FORWARD_PATH] = 0;
        end
      end
      cfg_out.delete();
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[t] = 0;
        tag_read[t] = 0;
      end
      reads_open = 0;
      live = 0;
      lost_grace = grace;
    endtask

    // with direct set, test_mode is high around the reset, so the core reset bypasses its synchronizer
    static task automatic core_reset(int low_cycles, bit direct = 0);
      quiet = 1;
      test_mode = direct;
      wait_cycles(1);
      reset_cycles = low_cycles + 3;
      wait_cycles(4);
      lose_all(cycle);
      mirror_reset();
      while (reset_cycles > 0)
        @(posedge clk);
      wait_cycles(3);
      test_mode = 0;
      quiet = 0;
    endtask

    static task automatic report_state();
      $display("state %s cycle %0d: live %0d accepted %0d delivered %0d released %0d forwarded %0d lost %0d",
               test, cycle, live, accepted, delivered, released, forwarded, lost);
      $display("  prod_ready %b room_release %b room_config %b room_new %h room_forward %h cons_valid %b",
               prod_ready, prod_room_release, prod_room_config, prod_room_new, prod_room_forward, cons_valid);
      for (int k = 0; k < PORTS; k++)
        for (int g = 0; g < GROUPS; g++)
          if (held[k][g].size() > 0)
            $display("  consumer %0d partition %0d holds %0d, head event %0d target %0d ready at %0d", k, g,
                     held[k][g].size(), held[k][g][0], rec_target[held[k][g][0]], rec_ready[held[k][g][0]]);
      for (int p = 0; p < PORTS; p++)
        if (pend_have[p])
          $display("  producer %0d waits to send to %0d.%0d (room_new %b)", p, pend_group[p], pend_queue[p],
                   prod_room_new[4 * p + pend_group[p]]);
      begin
        int shown = 0;
        for (int id = 1; id < next_id && shown < 8; id++)
          if (rec_state[id] == IN_BLOCK) begin
            $display("  event %0d in the block: op %0d queue %0d.%0d flow %0d sent at cycle %0d by port %0d", id,
                     rec_op[id], rec_group[id], rec_queue[id], rec_flow[id], rec_born[id], rec_stream[id] >> 8 & 7);
            shown++;
          end
      end
    endtask

    // every accepted event out and returned, then the block is idle
    static task automatic drain(int limit = 20000);
      int waited = 0;
      int busy;
      int progress = 0;
      int still = 0;
      for (int p = 0; p < PORTS; p++)
        if (gen_left[p] < 0)
          gen_on[p] = 0;
      for (int k = 0; k < PORTS; k++) begin
        hold_stop[k] = 0;
        hold_partitions[k] = 0;
        if (cons_rate[k] < 500)
          cons_rate[k] = 500;
        if (hold_max[k] > 40)
          hold_max[k] = 40;
        return_gap[k] = 0;
      end
      forever begin
        busy = live + cfg_out.size();
        for (int p = 0; p < PORTS; p++)
          busy += pend_have[p] + forced[p].size() + relay[p].size() + (gen_on[p] && gen_left[p] > 0);
        if (busy == 0)
          break;
        @(posedge clk);
        waited++;
        if (delivered + released + forwarded != progress) begin
          progress = delivered + released + forwarded;
          still = 0;
        end else begin
          still++;
        end
        if (waited > limit || still > 3000) begin
          fail($sformatf("block did not drain: %0d cycles, the last %0d without progress", waited, still));
          report_state();
          break;
        end
      end
      traffic_off();
      wait_cycles(100);
    endtask

    // conservation: pools, windows and queue counts back where the model puts them
    static task automatic final_checks();
      int tags [$];
      int expected [$];
      string names [$];
      logic [31:0] data;
      int tag;
      drain();
      for (int p = 0; p < PORTS; p++)
        for (int g = 0; g < GROUPS; g++) begin
          read_start(TOP, 4 * p + g, tag);
          tags.push_back(tag);
          expected.push_back(pool_expect[p][g]);
          names.push_back($sformatf("pool %0d.%0d", p, g));
        end
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < PORTS; k++) begin
          read_start(g, 'h300 + k, tag);
          tags.push_back(tag);
          expected.push_back(0);
          names.push_back($sformatf("window_count %0d.%0d", g, k));
        end
        for (int q = 0; q < queues; q++) begin
          read_start(g, 'h200 + q, tag);
          tags.push_back(tag);
          expected.push_back(0);
          names.push_back($sformatf("queue_count %0d.%0d", g, q));
        end
      end
      read_start(TOP, 'h041, tag);
      tags.push_back(tag);
      expected.push_back(drops_expected);
      names.push_back("drop_count");
      for (int i = 0; i < tags.size(); i++) begin
        read_wait(tags[i], data);
        if (data !== 32'(expected[i]))
          fail($sformatf("end of run: %s is %0d, expected %0d", names[i], data, expected[i]));
      end
      if (lost_seen > 0)
        note($sformatf("%0d events from before an MBIST run came out while it ran", lost_seen));
    endtask

    static task automatic finish_run();
      $display("FIGURE cycles %0d", cycle);
      $display("summary %s: accepted %0d delivered %0d forwarded %0d released %0d lost %0d poison %0d errors %0d",
               test, accepted, delivered, forwarded, released, lost, poison_count, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    static task automatic start_block();
      mirror_reset();
      while (reset_cycles > 0)
        @(posedge clk);
      wait_cycles(2);
      engine_on = 1;
      wait_ready(2000);
    endtask

    // g < 0: all deliveries; q < 0: a whole partition
    static function automatic int arrived(int g, int q);
      if (g < 0)
        return delivered;
      if (q < 0)
        return arrivals_group[g];
      return arrivals[g][q];
    endfunction

    static task automatic wait_arrivals(int g, int q, int target, int limit, string what);
      int waited = 0;
      while (arrived(g, q) < target) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d of %0d events arrived in %0d cycles", what, arrived(g, q), target, limit));
          report_state();
          return;
        end
      end
    endtask

    static task automatic wait_accepts(int p, int count, int limit, string what);
      int waited = 0;
      while (port_accepts[p] < count) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: port %0d sent %0d new events, expected %0d", what, p, port_accepts[p], count));
          return;
        end
      end
    endtask

    static task automatic wait_held(int g, int k, int count, int limit, string what);
      int waited = 0;
      while (held_count[g][k] < count) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: consumer %0d holds %0d of partition %0d, expected %0d", what, k, held_count[g][k], g,
                         count));
          return;
        end
      end
    endtask

    static function automatic int held_total(int g);
      int total = 0;
      for (int k = 0; k < PORTS; k++)
        total += held_count[g][k];
      return total;
    endfunction

    static task automatic load_ir(logic [31:0] code);
      logic [63:0] captured;
      tap.shift_ir(64'(code), ir_bits, captured);
      if (captured[3:0] !== ir_capture[3:0])
        fail($sformatf("instruction capture %b, expected %b", captured[3:0], ir_capture[3:0]));
    endtask

    static task automatic read_idcode(string when, int pause = 0);
      logic [63:0] captured;
      logic [7:0] pattern = 8'(random32());
      if (pause > 0)
        tap.shift_dr_paused(64'(pattern), 40, pause, captured);
      else
        tap.shift_dr(64'(pattern), 40, captured);
      if (captured[31:0] !== idcode)
        fail($sformatf("IDCODE %h %s, expected %h", captured[31:0], when, idcode));
      if (captured[39:32] !== pattern)
        fail($sformatf("IDCODE register passed %h through %s, %h shifted in", captured[39:32], when, pattern));
    endtask

    // a bypass register is one flop that captures 0
    static task automatic check_bypass(string what);
      logic [63:0] captured;
      logic [7:0] pattern = 8'(random32());
      tap.shift_dr(64'(pattern), 9, captured);
      if (captured[8:0] !== {pattern, 1'b0})
        fail($sformatf("%s shifted %b from %b, expected one bypass flop", what, captured[8:0], pattern));
    endtask

    static task automatic tap_reset(bit asynchronous);
      if (asynchronous)
        tap.async_reset();
      else
        tap.tms_reset();
      start_written = 'x;
    endtask

    // five bits more than the register: what was shifted in first comes out behind the capture
    static task automatic mbist_access(logic [4:0] start, output logic [4:0] start_seen, output logic [4:0] done,
                                output logic [4:0] failed);
      logic [63:0] captured;
      logic [4:0] pattern = 5'(random32());
      logic [4:0] rising = start & ~start_written;
      if ($isunknown(start_written) && start !== 5'b0)
        fail("bench: start bits written after a TAP reset without clearing them first");
      if (!$isunknown(rising) && rising != 5'b0) begin
        ready_state = READY_ARMED;
        armed_deadline = 0;
        test_low_min = int'(rising[GROUPS-1:0] != 0 ? mbist_case[1 + 8 * mbist_case[0]] : mbist_case[2]) - 32;
      end
      tap.shift_dr((64'(start) << (start_lsb + 5)) | 64'(pattern), dr_bits + 5, captured);
      start_written = start;
      if (ready_state == READY_ARMED)
        armed_deadline = cycle + 60;
      start_seen = captured[start_lsb +: 5];
      done = captured[done_lsb +: 5];
      failed = captured[fail_lsb +: 5];
      if ($isunknown(captured & ((64'h1 << dr_bits) - 1)))
        fail($sformatf("MBIST register capture has unknown bits: %b", captured[14:0]));
      if (captured[dr_bits +: 5] !== pattern)
        fail($sformatf("MBIST register passed %b through, %b shifted in", captured[dr_bits +: 5], pattern));
    endtask

    // start the controllers in start and poll until they are done; returns the core cycles taken
    static task automatic mbist_run(logic [4:0] start, output int cycles_taken, input bit in_traffic,
                             input bit first_run = 0);
      logic [4:0] start_seen;
      logic [4:0] done;
      logic [4:0] failed;
      int first;
      int polls = 0;
      load_ir(ir_mbist);
      if (start_written !== 5'b0)
        mbist_access(5'b0, start_seen, done, failed);
      first = cycle;
      mbist_access(start, start_seen, done, failed);
      if (first_run && (start_seen !== 5'b0 || done !== 5'b0 || failed !== 5'b0))
        fail($sformatf("MBIST register before the run: start %b done %b fail %b", start_seen, done, failed));
      if (in_traffic) begin
        int waited = 0;
        while (prod_ready !== 8'h00 && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        if (prod_ready !== 8'h00)
          fail($sformatf("prod_ready %b 200 cycles after the MBIST start", prod_ready));
        wait_cycles(2);
        lose_all(1 << 30);
        traffic_off();
      end
      mirror_test();
      do begin
        mbist_access(start, start_seen, done, failed);
        polls++;
      end while ((done & start) !== start && polls < 200);
      cycles_taken = cycle - first;
      if ((done & start) !== start)
        fail($sformatf("MBIST not done after %0d polls: done %b", polls, done));
      if (failed !== 5'b0)
        fail($sformatf("MBIST fail bits %b", failed));
      if (start_seen !== start)
        fail($sformatf("MBIST start bits read %b, written %b", start_seen, start));
      wait_ready(3000);
      if (in_traffic)
        lost_grace = cycle + 20;
    endtask

    static task automatic mbist_all(output int cycles_taken, input bit in_traffic);
      mbist_run(5'b11111, cycles_taken, in_traffic, !in_traffic);
    endtask

    // a memory test keeps the configuration, returns the pools to their reset value and empties the queues
    static function automatic void mirror_test();
      for (int g = 0; g < GROUPS; g++)
        for (int k = 0; k < PORTS; k++)
          window_since[g][k] = -1000;
      for (int p = 0; p < PORTS; p++)
        for (int g = 0; g < GROUPS; g++)
          pool_expect[p][g] = block_case[3];
    endfunction

    // runs
    // the id register carries the queue count, so cases written for another count stop the run here
    static task automatic check_id();
      logic [31:0] data;
      config_read(TOP, 'h040, data);
      if (data !== block_case[2]) begin
        fail($sformatf("id register %h, the cases expect %h: run the model's generator for this queue count", data,
                       block_case[2]));
        finish_run();
      end
    endtask

    // Between the producer pins and the enqueue selection, a port holds for each group and kind at most a full
    // virtual queue and its slot credits (10 events), 640 in all, which would take a window of 286,000 cycles to
    // keep under 0.002 G/s. Each end of the capacity window is bounded from the ports instead. A low room bit
    // shows a full virtual queue, which loses at most one event a cycle after that. An event sent within the
    // last five cycles cannot be selected yet, and one that reaches its consumer within twelve cycles was
    // selected before.
    static task automatic ingress_fill(output int at, output int sent, output int low, output int high);
      int select_cycles = block_case[19];
      int deliver_cycles = block_case[14] + 1 - select_cycles;
      int vq_depth = block_case[5];
      int slot_depth = block_case[16] - block_case[5];
      int first [PORTS][GROUPS][2];
      int last [PORTS][GROUPS][2];
      int least [PORTS][GROUPS][2];
      int most [PORTS][GROUPS][2];
      for (int step = 0; step <= select_cycles; step++) begin
        if (step > 0)
          wait_cycles(1);
        #(period_ns / 4);
        for (int p = 0; p < PORTS; p++)
          for (int g = 0; g < GROUPS; g++)
            for (int k = 0; k < 2; k++) begin
              bit full = (k == NEW_PATH ? prod_room_new[4 * p + g] : prod_room_forward[4 * p + g]) === 1'b0;
              int landed = path_sent[p][g][k] - last[p][g][k];
              if (step == 0) begin
                first[p][g][k] = path_sent[p][g][k];
                least[p][g][k] = 0;
              end else if (least[p][g][k] + landed > 0) begin
                least[p][g][k] += landed - 1;
              end
              if (full)
                least[p][g][k] = vq_depth;
              last[p][g][k] = path_sent[p][g][k];
              most[p][g][k] = full ? vq_depth + slot_depth : vq_depth - 1 + slot_depth;
            end
      end
      at = cycle;
      sent = 0;
      low = 0;
      for (int p = 0; p < PORTS; p++)
        for (int g = 0; g < GROUPS; g++)
          for (int k = 0; k < 2; k++) begin
            int recent = last[p][g][k] - first[p][g][k];
            sent += last[p][g][k];
            low += recent > least[p][g][k] ? recent : least[p][g][k];
          end
      wait_cycles(deliver_cycles);
      #(period_ns / 4);
      high = 0;
      for (int p = 0; p < PORTS; p++)
        for (int g = 0; g < GROUPS; g++)
          for (int k = 0; k < 2; k++) begin
            int waiting = last[p][g][k] - path_done[p][g][k];
            high += waiting < most[p][g][k] ? waiting : most[p][g][k];
          end
    endtask

    static task automatic run_capacity();
      // the target lies 0.002 G/s under four enqueues a cycle, which allows 112 events of fill change here
      int window = 50000;
      real margin = 0.002;
      real capacity_target = 3.57;
      int start;
      int finish;
      int enq0;
      int enq1;
      int low0;
      int low1;
      int high0;
      int high1;
      int deq0;
      int bound;
      real enq_rate;
      real deq_rate;
      int sent [PORTS];

      // four first-stage queues at levels 4 to 7 forward at once into four second-stage queues at levels 0 to 3
      clear_forwards();
      for (int g = 0; g < GROUPS; g++)
        for (int i = 0; i < 4; i++) begin
          fwd_map[g][i] = 4 + i;
          config_write_queue(g, i, depth, 4 + i, 1, 0);
          config_write_queue(g, 4 + i, depth, i, 1, 0);
        end
      config_barrier();
      consumers(1000, 0, 0);

      // Each producer keeps its new virtual queues full, sends answers first, and takes its targets in turn over
      // the groups and the first-stage queues, passing over a group without room. The windows stay at their reset
      // value.
      for (int p = 0; p < PORTS; p++) begin
        producer(p, 4'b1111, 0, 3, 0, FLOWS - 1, 1000, -1, 1);
        gen_queue_rotate[p] = 1;
        gen_switch[p] = 1;
      end
      wait_cycles(3000);
      for (int p = 0; p < PORTS; p++)
        sent[p] = port_accepts[p];
      ingress_fill(start, enq0, low0, high0);
      deq0 = dequeues;
      wait_cycles(start + window - block_case[19] - cycle);
      ingress_fill(finish, enq1, low1, high1);
      enq_rate = real'(enq1 - enq0) / (window * period_ns);
      deq_rate = real'(dequeues - deq0) / (window * period_ns);
      $display("FIGURE enqueue_gevents_per_s %.3f", enq_rate);
      $display("FIGURE dequeue_gevents_per_s %.3f", deq_rate);
      note($sformatf("%0d enqueues and %0d dequeues in %0d cycles", enq1 - enq0, dequeues - deq0, finish - start));
      note($sformatf("ingress fill %0d to %0d events at the start, %0d to %0d at the end", low0, high0, low1, high1));
      if (finish - start != window)
        fail($sformatf("bench: capacity window of %0d cycles, %0d planned", finish - start, window));
      if (enq_rate < capacity_target)
        fail($sformatf("capacity: %.3f G enqueues/s on rotating targets at the reset windows, at least %.2f required",
                       enq_rate, capacity_target));
      if (deq_rate < capacity_target)
        fail($sformatf("capacity: %.3f G dequeues/s on rotating targets at the reset windows, at least %.2f required",
                       deq_rate, capacity_target));

      // the fill change must move the figure by less than the margin
      bound = high1 - low0 > high0 - low1 ? high1 - low0 : high0 - low1;
      if (real'(bound) >= margin * window * period_ns)
        fail($sformatf("ingress fill may change by %0d events over the window, %.1f allowed", bound,
                       margin * window * period_ns));

      // round robin among producers: no saturated port starves
      for (int p = 0; p < PORTS; p++)
        sent[p] = port_accepts[p] - sent[p];
      for (int p = 0; p < PORTS; p++)
        if (sent[p] * 4 * PORTS < sent.sum())
          fail($sformatf("producer %0d: %0d new events of %0d in a symmetric load", p, sent[p], sent.sum()));
      for (int p = 0; p < PORTS; p++)
        gen_queue_rotate[p] = 0;
      final_checks();
    endtask

    static task automatic make_atomic(int groups, int qlo, int qhi);
      for (int g = 0; g < GROUPS; g++)
        if (groups[g])
          for (int q = qlo; q <= qhi; q++)
            config_write_queue(g, q, depth, 0, 1, 1);
      config_barrier();
    endtask

    // The producers offer 1.193 G new events/s, each dispatched twice. The events inside the block change by far
    // fewer than 2% of the window's 10,700 dispatches between its ends, so the figure stays within 2% of 2.38.
    static task automatic run_workload();
      int window = 4000;
      real rated = 2.38;
      real tolerance = 0.02;
      real rate;
      int deq0;
      clear_forwards();
      stage_forwards(0, queues / 2, queues / 2, 4'b1111, 1);
      consumers(950, 0, 6);

      // new events at the rated rate, sent in the cycles that answers leave free
      for (int p = 0; p < PORTS; p++) begin
        producer(p, 4'b1111, 0, queues / 2 - 1, 0, FLOWS - 1, 167, -1);
        gen_paced[p] = 1;
        gen_phase[p] = range(0, 999);
        gen_due[p] = 0;
      end
      wait_cycles(1000);
      deq0 = dequeues;
      $display("FIGURE workload_start_ns %.1f", $realtime);
      wait_cycles(window);
      $display("FIGURE workload_end_ns %.1f", $realtime);
      rate = real'(dequeues - deq0) / (window * period_ns);
      $display("FIGURE workload_gevents_per_s %.3f", rate);
      if (rate < rated * (1.0 - tolerance) || rate > rated * (1.0 + tolerance))
        fail($sformatf("workload: %.3f G events/s dispatched, %.2f within %.0f%% expected at the rated rate", rate, rated,
                       tolerance * 100.0));
      for (int p = 0; p < PORTS; p++)
        gen_paced[p] = 0;
      final_checks();
    endtask

    static task automatic run_latency();
      int worst = 0;
      clear_forwards();
      consumers(1000, 0, 0);
      wait_cycles(50);
      for (int i = 0; i < 4; i++) begin
        int mark = delivered;
        producer(i * 2 + 1, 1 << i, 3 + i, 3 + i, i, i, 1000, 1);
        wait_arrivals(-1, -1, mark + 1, 200, "latency probe");
        note($sformatf("probe %0d: partition %0d, %0d cycles", i, i, last_latency));
        if (last_latency > worst)
          worst = last_latency;
        wait_cycles(60);
      end
      $display("FIGURE idle_latency_cycles %0d", worst);
      if (worst > 20)
        fail($sformatf("idle latency %0d cycles, at most 20", worst));
      if (worst > int'(block_case[14]))
        fail($sformatf("idle latency %0d cycles, the pipeline gives %0d", worst, block_case[14]));

      // lone events at every phase of eight cycles: the loads are equal, so each goes to the first consumer of
      // its cycle, which rotates every cycle through all eight
      begin
        int chosen [PORTS];
        int covered = 0;
        for (int phase = 0; phase < PORTS; phase++)
          chosen[phase] = -1;
        for (int i = 0; i < 40 && covered < PORTS; i++) begin
          int id = next_id;
          int mark = delivered;
          int phase;
          producer(1, 4'b0001, 3, 3, i, i, 1000, 1);
          wait_arrivals(-1, -1, mark + 1, 200, "rotation probe");
          phase = rec_born[id] % PORTS;
          if (chosen[phase] < 0) begin
            chosen[phase] = rec_consumer[id];
            covered++;
          end else if (chosen[phase] != rec_consumer[id]) begin
            fail($sformatf("lone events sent in the same phase went to consumers %0d and %0d", chosen[phase],
                           rec_consumer[id]));
          end
          wait_cycles(40 + i);
        end
        if (covered < PORTS)
          fail($sformatf("bench: rotation probes covered %0d of %0d phases", covered, PORTS));
        for (int phase = 0; phase < PORTS; phase++)
          for (int other = 0; other < phase; other++)
            if (chosen[phase] >= 0 && chosen[phase] == chosen[other])
              fail($sformatf("lone events sent in phases %0d and %0d both went to consumer %0d", other, phase,
                             chosen[phase]));
      end

      // two atomic events one cycle apart into an empty queue: the first has the early flow-table read, the
      // second binds in the table and is three cycles later
      for (int g = 0; g < GROUPS; g++) begin
        int q = 8 + g;
        int mark = arrivals[g][q];
        int sent = port_accepts[2];
        int first;
        config_write_queue(g, q, depth, 0, 1, 1);
        config_barrier();
        producer(2, 1 << g, q, q, 40 + g, 40 + g, 1000, 1);
        wait_accepts(2, sent + 1, 100, "first atomic probe");
        producer(5, 1 << g, q, q, 50 + g, 50 + g, 1000, 1);
        wait_arrivals(g, q, mark + 1, 200, "first atomic probe");
        first = last_latency;
        wait_arrivals(g, q, mark + 2, 200, "second atomic probe");
        note($sformatf("atomic probes into partition %0d: %0d and %0d cycles", g, first, last_latency));
        if (first > int'(block_case[14]) || last_latency > int'(block_case[14]) + 3)
          fail($sformatf("atomic events into an empty queue of partition %0d: %0d and %0d cycles, at most %0d and %0d",
                         g, first, last_latency, block_case[14], block_case[14] + 3));
        wait_cycles(60);
        config_write_queue(g, q, depth, 0, 1, 0);
      end

      // a lone event beside a held one
      held_empty_queue("event into an empty queue beside a pinned flow");
      held_claim("event of a lower priority as the pinned consumer's window opens");

      // three events at once into every empty queue at the lowest priority: room is judged exactly, so they are
      // selected in consecutive cycles, and the level search passes over the seven empty levels above without
      // losing a cycle
      for (int q = 0; q < queues; q++) begin
        config_write_queue(0, q, depth, 7, 1, 0);
        config_barrier();
        burst_probe(0, q);
        config_write_queue(0, q, depth, 0, 1, 0);
      end
      final_checks();
    endtask

    static task automatic burst_probe(int g, int q);
      int mark = arrivals[g][q];
      int first = -1;
      int first_latency = 0;
      int waited = 0;
      for (int p = 0; p < 3; p++)
        producer(p, 1 << g, q, q, 60 + p, 60 + p, 1000, 1);
      while (arrivals[g][q] < mark + 3) begin
        @(posedge clk);
        waited++;
        if (first < 0 && arrivals[g][q] > mark) begin
          first = cycle;
          first_latency = last_latency;
        end
        if (waited > 200) begin
          fail($sformatf("burst into queue %0d.%0d: %0d of 3 events arrived", g, q, arrivals[g][q] - mark));
          return;
        end
      end
      if (first_latency > int'(block_case[14]))
        fail($sformatf("burst into queue %0d.%0d at priority 7: first event after %0d cycles, the pipeline gives %0d",
                       g, q, first_latency, block_case[14]));
      if (cycle - first > 4)
        fail($sformatf("burst into queue %0d.%0d: three events arrived over %0d cycles, at most 4", g, q,
                       cycle - first));
      wait_cycles(30);
    endtask

    // one event for each of count flows from the same atomic queue; with hold set the consumers keep them all
    static task automatic probe_flows(int g, int q, int count, bit hold, string what);
      int mark = arrivals[g][q];
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = hold;
      gen_gap = 6;
      for (int p = 0; p < PORTS; p++) begin
        producer(p, 1 << g, q, q, p * (count / PORTS), 0, 1000, count / PORTS);
        gen_sequential[p] = 1;
      end
      wait_arrivals(g, q, mark + count, 3000, what);
      gen_gap = 0;
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 0;
      drain();
    endtask

    // the other consumers hold full windows of parallel events, so every fresh flow must pin to consumer k
    static task automatic probe_one_consumer(int g, int q, int k, string what);
      int mark = arrived(g, -1);
      bit filler_atomic = queue_atomic[g][queues - 1];
      config_write_queue(g, queues - 1, depth, 0, 1, 0);
      for (int c = 0; c < PORTS; c++) begin
        config_write(g, 'h100 + c, c == k ? 0 : 8);
        hold_stop[c] = c != k;
      end
      config_barrier();
      producer(0, 1 << g, queues - 1, queues - 1, 0, 1023, 1000, 8 * (PORTS - 1));
      wait_arrivals(g, -1, mark + 8 * (PORTS - 1), 3000, "filling the other consumers");
      config_write(g, 'h100 + k, 31);
      config_barrier();
      mark = consumer_arrivals[g][k];
      gen_gap = 6;
      for (int p = 0; p < PORTS; p++) begin
        producer(p, 1 << g, q, q, p * 8, 0, 1000, 8);
        gen_sequential[p] = 1;
      end
      begin
        int waited = 0;
        while (consumer_arrivals[g][k] < mark + 64 && waited < 3000) begin
          @(posedge clk);
          waited++;
        end
        if (consumer_arrivals[g][k] < mark + 64) begin
          fail($sformatf("%s: %0d of 64 flows reached consumer %0d", what, consumer_arrivals[g][k] - mark, k));
          report_state();
        end
      end
      gen_gap = 0;
      for (int c = 0; c < PORTS; c++)
        hold_stop[c] = 0;
      drain();
      for (int c = 0; c < PORTS; c++)
        config_write(g, 'h100 + c, 8);
      config_write_queue(g, queues - 1, depth, 0, 1, filler_atomic);
    endtask

    // one or some controllers in traffic: every partition empties, configuration stays, pools return to reset
    static task automatic mbist_partial(int row, string what);
      int base = 1 + 8 * row;
      logic [4:0] start = mbist_case[base][4:0];
      logic [4:0] start_seen;
      logic [4:0] done;
      logic [4:0] failed;
      int cycles_taken;
      // an atomic queue outside the traffic, which may forward into queues 8 to 15
      config_write_queue(1, queues - 2, 5, 2, 3, 1);
      config_write(2, 'h103, 17);
      config_write(TOP, 4 * 2 + 1, 20);
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, -1);
      wait_cycles(300);
      mbist_run(start, cycles_taken, 1);
      note($sformatf("%s: %0d cycles", what, cycles_taken));
      mbist_access(start, start_seen, done, failed);
      if (done !== mbist_case[base + 2][4:0])
        fail($sformatf("%s: done bits %b, expected %b", what, done, mbist_case[base + 2][4:0]));
      for (int g = 0; g < GROUPS; g++)
        expect_read(g, 'h3F0, mbist_case[base + 3 + g], 32'hF, $sformatf("partition_status after %s", what));
      expect_read(1, queues - 2, 5 | 2 << 8 | 3 << 16 | 1 << 24, 32'hFFFF_FFFF,
                  $sformatf("queue_config kept through %s", what));
      expect_read(2, 'h103, 17, 32'h1F, $sformatf("window kept through %s", what));
      expect_read(TOP, 4 * 2 + 1, mbist_case[base + 7], 32'hFFFF, $sformatf("pool after %s", what));
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, 100);
      drain();
      config_write_queue(1, queues - 2, depth, 0, 1, 0);
      config_write(2, 'h103, 8);
    endtask

    static task automatic run_mbist();
      int cycles_taken;
      logic [4:0] start_seen;
      logic [4:0] done;
      logic [4:0] failed;
      logic [63:0] captured;
      clear_forwards();
      consumers(1000, 0, 4);
      tap_reset(1);
      tap.idle(2);
      read_idcode("after TAP reset");
      mbist_all(cycles_taken, 0);
      $display("FIGURE mbist_cycles %0d", cycles_taken);
      for (int g = 0; g < GROUPS; g++)
        expect_read(g, 'h3F0, 32'h4, 32'hF, "partition_status after all controllers ran");
      expect_read(TOP, 'h042, 0, 32'h3, "status after all controllers ran");

      // traffic after the run: flow tables clear, so new flows spread over all consumers
      make_atomic(4'b0110, 4, 5);
      probe_flows(1, 4, 64, 1, "distinct flows after MBIST");
      probe_one_consumer(2, 5, 3, "flows after MBIST into one open consumer");
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 7, 0, 255, 500, 150);
      drain();

      // core reset with the start bits left set: no second run
      core_reset(6);
      wait_ready(2000);
      for (int i = 0; i < 2500; i++) begin
        @(posedge clk);
        if (prod_ready !== 8'hFF) begin
          fail($sformatf("prod_ready fell to %b after a core reset with the start bits set", prod_ready));
          break;
        end
      end
      mbist_access(5'b11111, start_seen, done, failed);
      if (start_seen !== 5'b11111 || done !== 5'b0 || failed !== 5'b0)
        fail($sformatf("after core reset: start %b done %b fail %b, expected 11111 00000 00000", start_seen, done,
                       failed));
      for (int g = 0; g < GROUPS; g++)
        expect_read(g, 'h3F0, 32'h0, 32'hF, "partition_status after a core reset");
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 7, 0, 255, 500, 60);
      drain();

      // the top's controller alone in traffic flushes every partition
      mbist_partial(0, "the top's memory test");

      // instruction decoding: every code but IDCODE and MBIST selects the bypass flop
      for (int code = 0; code < 16; code++) begin
        load_ir(32'(code));
        if (code == ir_idcode)
          read_idcode("with the IDCODE instruction");
        else if (code == ir_mbist)
          mbist_access(start_written, start_seen, done, failed);
        else
          check_bypass($sformatf("instruction %b", 4'(code)));
      end
      load_ir(ir_unused);
      check_bypass("the unused instruction of the cases");
      begin
        logic [63:0] code_seen;
        tap.shift_ir_paused(64'(ir_idcode), ir_bits, 2, code_seen);
        if (code_seen[3:0] !== ir_capture[3:0])
          fail($sformatf("instruction capture through Pause-IR %b", code_seen[3:0]));
      end
      read_idcode("shifted through Pause-DR", 13);

      // capture straight to update: the instruction register takes its capture value, which selects BYPASS, and
      // the MBIST register writes back the start bits it captured
      tap.capture_ir_update();
      check_bypass("the instruction capture value");
      load_ir(ir_mbist);
      tap.capture_dr_update();
      mbist_access(start_written, start_seen, done, failed);
      if (start_seen !== start_written)
        fail($sformatf("MBIST start bits %b after a capture and update with no shift, %b written", start_seen,
                       start_written));
      load_ir(ir_bypass);
      tap.tms_reset_in_shift();
      start_written = 'x;
      read_idcode("after five tms ones in Shift-DR");

      // TAP resets bring IDCODE back
      load_ir(ir_bypass);
      tap_reset(1);
      read_idcode("after trst_n");
      load_ir(ir_bypass);
      tap_reset(0);
      read_idcode("after five tms ones");
      final_checks();
    endtask

    // A start of partition 0's controller whose update edge falls near the release of a core reset. outcome is 1
    // where the start must run, 0 where it must be ignored and -1 where either is allowed. tck runs at 18 core
    // cycles, so its edges keep their phase to clk.
    static task automatic start_across_reset(realtime offset, realtime period, int outcome, string where);
      logic [63:0] captured;
      logic [4:0] start_seen;
      logic [4:0] done;
      logic [4:0] failed;
      realtime update_edge;
      realtime update_seen;
      realtime clock_edge;
      realtime phase;
      int limit = int'(block_case[18]) + int'(mbist_case[1 + 8 * mbist_case[0]]);
      int delay;
      bit ran;
      string result;

      // start bits 00000, then 00001 shifted and held in Pause-DR
      mbist_access(5'b00000, start_seen, done, failed);
      tap.shift_dr_to_pause(64'(5'b00001) << start_lsb, dr_bits, captured);
      if (captured[start_lsb +: 5] !== 5'b00000)
        fail($sformatf("MBIST register captured start bits %b, 00000 written", captured[start_lsb +: 5]));

      // core reset low from Pause-DR, released offset from the edge that leaves Update-DR
      update_edge = $realtime + 6.0 * tap.half;
      fork
        begin
          tap.update_from_pause();
          update_seen = $realtime;
        end
        begin
          repeat (4) @(posedge clk);
          clock_edge = $realtime;
          #(0.37 * period);
          quiet = 1;
          rst_n = 0;
          ready_state = READY_RESET;
          reset_asserted = cycle;
          lose_all(cycle);
          mirror_reset();
          #(update_edge + offset - $realtime);
          rst_n = 1;
          reset_released = cycle;
          ready_state = READY_TEST;
          ready_since = cycle;
          test_low_min = 0;
        end
      join
      start_written = 5'b00001;
      phase = update_seen - clock_edge;
      while (phase >= period)
        phase -= period;
      if (update_seen - update_edge > 0.001 || update_edge - update_seen > 0.001 || phase < 0.299 || phase > 0.301)
        fail($sformatf("bench: Update-DR left at %0t, %.3f ns after a clk edge, planned at %0t and 0.300 ns",
                       update_seen, phase, update_edge));

      // prod_ready within 150 cycles, or one run and its clearing later
      while (ready_state != READY_HIGH && cycle - reset_released <= limit)
        @(posedge clk);
      if (ready_state != READY_HIGH) begin
        fail($sformatf("hang: start 00001 with rst_n released %s the tck edge that leaves Update-DR, prod_ready still low %0d cycles after the release, beyond %0d for the reset and %0d for one partition test and its clearing",
                       where, cycle - reset_released, block_case[18], limit - int'(block_case[18])));
        mbist_access(5'b00001, start_seen, done, failed);
        note($sformatf("MBIST register in the hang: start %b done %b fail %b", start_seen, done, failed));
        core_reset(12);
        wait_ready(2000);
        return;
      end
      quiet = 0;
      delay = ready_since - reset_released;
      ran = delay > int'(block_case[18]);
      result = "was ignored";
      if (ran)
        result = "ran";
      note($sformatf("rst_n released %s the update edge: the start %s, prod_ready high %0d cycles later", where,
                     result, delay));
      if (delay < int'(block_case[9]))
        fail($sformatf("rst_n released %s the update edge: prod_ready rose after %0d cycles, before the flow tables can be clear",
                       where, delay));
      if (outcome == 1 && !ran)
        fail($sformatf("rst_n released %s the update edge: the start was ignored, a start after the reset must run",
                       where));
      if (outcome == 0 && ran)
        fail($sformatf("rst_n released %s the update edge: the start ran, a start during the reset must be ignored",
                       where));

      // done follows the run, and a core reset cleared what an earlier run left
      mbist_access(5'b00001, start_seen, done, failed);
      if (start_seen !== 5'b00001 || done !== 5'(ran) || failed !== 5'b00000)
        fail($sformatf("rst_n released %s the update edge and the start %s: MBIST register start %b done %b fail %b, expected 00001 %b 00000",
                       where, result, start_seen, done, failed, 5'(ran)));
      expect_read(0, 'h3F0, ran ? 32'h4 : 32'h0, 32'hF,
                  $sformatf("partition_status with rst_n released %s the update edge", where));
    endtask

    // release 280 ps before the update edge to 560 ps after it, and whole cycles either side
    static task automatic start_around_reset();
      realtime period;
      realtime reference;
      realtime offsets [$];
      int outcomes [$];
      string names [$];
      watchdog += 40000;
      @(posedge clk);
      reference = $realtime;
      @(posedge clk);
      period = $realtime - reference;
      reference = $realtime;
      tap.retime(9.0 * period, reference, period, 0.300);
      for (int shift = 1; shift <= 3; shift++) begin
        string cycles = shift > 1 ? $sformatf("%0d cycles", shift) : "1 cycle";
        offsets.push_back(-shift * period);
        outcomes.push_back(shift >= 2 ? 1 : -1);
        names.push_back({cycles, " before"});
        offsets.push_back(shift * period);
        outcomes.push_back(shift >= 2 ? 0 : -1);
        names.push_back({cycles, " after"});
      end
      offsets.push_back(-0.280);
      offsets.push_back(0.0);
      offsets.push_back(0.280);
      offsets.push_back(0.560);
      names.push_back("280 ps before");
      names.push_back("at");
      names.push_back("280 ps after");
      names.push_back("560 ps after");
      repeat (4)
        outcomes.push_back(-1);
      load_ir(ir_mbist);
      for (int i = 0; i < offsets.size(); i++)
        start_across_reset(offsets[i], period, outcomes[i], names[i]);
      tap.half = 10.0;
    endtask

    static task automatic run_resets();
      logic [4:0] start_seen;
      logic [4:0] done;
      logic [4:0] failed;
      logic [31:0] data;
      int cycles_taken;
      int mark;
      int tag;
      int normal_delay;
      clear_forwards();
      stage_forwards(0, 8, 8);
      consumers(900, 0, 20);
      tap_reset(1);
      load_ir(ir_mbist);
      mbist_access(5'b00000, start_seen, done, failed);
      if ({start_seen, done, failed} !== 15'b0)
        fail("MBIST register not zero before the runs");

      // core reset alone in traffic; the TAP keeps its instruction
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, -1);
      wait_cycles(800);
      for (int p = 0; p < PORTS; p++)
        poison_on[p] = 1;
      core_reset(5);
      traffic_off();
      for (int p = 0; p < PORTS; p++) begin
        first_accept[p] = -1;
        producer(p, 1 << (p % 4), 20, 20, p, p, 1000, 1);
      end
      read_start(TOP, 'h040, tag);
      wait_ready(2000);
      for (int p = 0; p < PORTS; p++)
        poison_on[p] = 0;
      wait_cycles(200);
      note($sformatf("prod_ready rose %0d cycles after the core reset was released", ready_delay));
      for (int p = 1; p < PORTS; p++)
        if (first_accept[p] != ready_since)
          fail($sformatf("producer %0d: first transfer after the reset in cycle %0d, prod_ready high from cycle %0d", p,
                         first_accept[p], ready_since));
      if (tag_start[tag] != ready_since)
        fail($sformatf("config read after the reset sent in cycle %0d, prod_ready high from cycle %0d", tag_start[tag],
                       ready_since));
      read_wait(tag, data);
      if (data !== block_case[2])
        fail($sformatf("config read in the first cycle after reset gave %h", data));
      mbist_access(5'b00000, start_seen, done, failed);
      if ({start_seen, done, failed} !== 15'b0)
        fail($sformatf("TAP lost its MBIST instruction in a core reset: captured %b %b %b", failed, done,
                       start_seen));

      // stale releases after the reset saturate at zero
      forced[1].push_back(make_event(OP_RELEASE, 1, 3, 7, 1, 1, payload_of(0)));
      forced[2].push_back(make_event(OP_RELEASE, 2, 3, 9, 2, 0, payload_of(0)));
      wait_cycles(40);
      expect_read(1, 'h300 + 1, 0, 32'h1F, "window_count after a stale release");
      expect_read(2, 'h300 + 2, 0, 32'h1F, "window_count after a stale release");

      // the reset took the forward stages with it; queue 1.3 stays a first stage
      stage_forwards(0, 8, 8);
      config_write_queue(1, 3, depth, 1, 1, 1);
      config_barrier();
      mark = arrivals[1][3];
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b0010, 3, 3, 7, 7, 1000, 4);
      wait_arrivals(1, 3, mark + 32, 2000, "flow after a stale atomic release");
      drain();

      // TAP reset alone in traffic: the core carries on
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, -1);
      wait_cycles(300);
      tap_reset(1);
      read_idcode("in the first cycle after trst_n");
      wait_cycles(300);
      drain();

      // core reset with tck stopped
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, -1);
      wait_cycles(300);
      tap.running = 0;
      core_reset(5);
      traffic_off();
      wait_ready(2000);
      normal_delay = ready_delay;
      stage_forwards(0, 8, 8);
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, 60);
      drain();
      tap.running = 1;

      // core reset in test mode: it comes straight from its pin, so prod_ready rises two synchronizer cycles
      // sooner
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, -1);
      wait_cycles(300);
      core_reset(5, 1);
      traffic_off();
      wait_ready(2000);
      if (ready_delay != normal_delay - 2)
        fail($sformatf("prod_ready rose %0d cycles after a reset in test mode, %0d after a synchronized one",
                       ready_delay, normal_delay));
      stage_forwards(0, 8, 8);
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, 60);
      drain();

      // one partition's controller in traffic: the others are flushed
      mbist_partial(1, "partition 1's memory test");

      // an MBIST start that meets the release of a core reset
      start_around_reset();

      // MBIST entered in traffic: events lost, ports closed, pools back to reset, then normal work
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, -1);
      wait_cycles(300);
      mbist_all(cycles_taken, 1);
      traffic_off();
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 15, 0, 63, 600, 100);
      drain();
      final_checks();
    endtask

    static task automatic run_deadlock();
      logic [31:0] data;
      int mark;
      clear_forwards();
      consumers(1000, 0, 4);

      // port 0 blocked three ways at once: queue 0.5 at its limit while the consumers hold every event of
      // partitions 0 and 1, an empty pool for partition 1, and a full ring in partition 3, whose windows are all
      // closed. Its releases and a config write still pass, and its new events for partition 2 go on.
      config_write_queue(0, 5, 4, 0, 1, 0);
      config_write(TOP, 4 * 0 + 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(3, 'h100 + k, 0);
      config_barrier();
      for (int k = 0; k < PORTS; k++)
        hold_partitions[k] = 4'b0011;
      producer(0, 4'b1111, 5, 5, 0, 1023, 1000, -1);
      gen_switch[0] = 1;
      producer(1, 4'b0001, 5, 5, 0, 1023, 1000, -1);
      begin
        int stuck = 0;
        int waited = 0;
        while (stuck < 50 && waited < 4000) begin
          @(posedge clk);
          waited++;
          stuck = (prod_room_new[0] !== 1'b1 && prod_room_new[1] !== 1'b1 && prod_room_new[3] !== 1'b1) ? stuck + 1 : 0;
        end
        if (stuck < 50)
          fail($sformatf("port 0 never blocked for partitions 0, 1 and 3: room_new %b", prod_room_new[3:0]));
      end
      note($sformatf("port 0 blocked: %0d events of partition 0 held by consumers", held_total(0)));
      mark = new_arrivals[0][2];
      wait_cycles(300);
      note($sformatf("port 0 blocked for three partitions: %0d new events reached partition 2's consumers in 300 cycles",
                     new_arrivals[0][2] - mark));
      if (new_arrivals[0][2] - mark < 30)
        fail($sformatf("port 0 blocked for three partitions: only %0d of its new events for partition 2 passed in 300 cycles",
                       new_arrivals[0][2] - mark));
      if (new_arrivals[0][1] > 0)
        fail($sformatf("%0d new events of port 0 passed its empty pool", new_arrivals[0][1]));
      config_write_queue(0, 5, depth, 0, 1, 0);
      expect_read(0, 5, depth | 1 << 16, 32'hFFFF_FFFF, "limit raised behind a blocked event");
      hold_partitions[0] = 0;
      wait_cycles(200);
      if (held[0][0].size() > 0 && rec_ready[held[0][0][0]] < cycle - 150)
        fail("consumer 0 releases did not pass the blocked new events");
      config_write(TOP, 4 * 0 + 1, 32);
      for (int k = 0; k < PORTS; k++)
        config_write(3, 'h100 + k, 8);
      for (int k = 0; k < PORTS; k++)
        hold_partitions[k] = 0;
      drain();
      if (new_arrivals[0][1] == 0)
        fail("port 0's new events for partition 1 never passed once its pool was written");

      // forwards behind blocked new events: port 1 has no credit for partition 1
      config_write(TOP, 4 * 1 + 1, 0);
      stage_forwards(0, 4, 4, 4'b0010);
      producer(1, 4'b0010, 0, 3, 0, 1023, 1000, -1);
      for (int p = 2; p < 6; p++)
        producer(p, 4'b0010, 0, 3, 0, 1023, 1000, 300);
      mark = port_forwards[1];
      wait_cycles(1500);
      if (new_arrivals[1][1] > 0)
        fail($sformatf("%0d new events of port 1 passed an empty pool", new_arrivals[1][1]));
      if (!pend_have[1] || prod_room_new[4 * 1 + 1] === 1'b1)
        fail("port 1 new events to partition 1 were not blocked");
      if (port_forwards[1] - mark < 20)
        fail($sformatf("only %0d forwards of port 1 passed its blocked new events", port_forwards[1] - mark));
      config_write(TOP, 4 * 1 + 1, 32);
      drain();

      // full rings, exhausted pools and stalled consumers together
      clear_forwards();
      stage_forwards(0, 8, 8);
      for (int g = 0; g < GROUPS; g++)
        for (int q = 6; q < 8; q++)
          config_write_queue(g, q, 2, 1, 1, 0);
      config_write(TOP, 4 * 2 + 3, 2);
      config_write(TOP, 4 * 3 + 3, 0);
      config_barrier();
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 7, 0, 1023, 1000, -1);
      for (int k = 1; k < PORTS; k++)
        cons_rate[k] = 0;
      hold_stop[0] = 1;
      wait_cycles(1500);
      note($sformatf("stalled: %0d live, %0d held", live, held_total(0) + held_total(1) + held_total(2) + held_total(3)));
      for (int k = 1; k < PORTS; k++)
        cons_rate[k] = 300;
      hold_stop[0] = 0;
      wait_cycles(1000);
      config_write(TOP, 4 * 3 + 3, 32);
      drain();
      config_write(TOP, 4 * 2 + 3, 32);

      // forwards of every port into one ring that cannot dispatch: the consumers hold full windows of the first
      // stage, the windows close, and all 64 events are forwarded at once. The ring fills and none is lost.
      clear_forwards();
      config_write_queue(3, 16, depth, 1, 1, 0);
      config_write_queue(3, 17, depth, 0, 1, 0);
      config_barrier();
      fwd_map[3][16] = 17;
      max_hops = 1;
      consumers(1000, 0, 0);
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 1;
      mark = arrivals[3][16];
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1000, 16, 16, 0, 1023, 1000, 8);
      wait_arrivals(3, 16, mark + 64, 2000, "filling the windows with a first stage");
      for (int k = 0; k < PORTS; k++)
        config_write(3, 'h100 + k, 0);
      config_barrier();
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 0;
      wait_cycles(400);
      expect_read(3, 'h200 + 17, depth, 32'h3F, "queue_count of a ring filled by forwards of every port");

      // one consumer with a window of 1 drains the ring slowly, so each departure leaves room for one of the
      // forwards that all ports still hold
      config_write(3, 'h100, 1);
      wait_cycles(300);
      begin
        logic [31:0] data;
        config_read(3, 'h200 + 17, data);
        if (data < depth - 1 || data > depth)
          fail($sformatf("queue_count %0d of a ring that drains one event at a time with forwards waiting", data));
      end
      for (int k = 0; k < PORTS; k++)
        config_write(3, 'h100 + k, 8);
      drain();
      config_write_queue(3, 16, depth, 0, 1, 0);
      clear_forwards();
      release_lanes();
      two_stage_flows();

      // partition 1 holds events for a full consumer beside queues that idle consumers could take. A case whose
      // deliveries stop resets the block, so that the next case still reports.
      watchdog = cycle + 30000;
      consumers(1000, 0, 0);
      held_pinned_flow(31, 37, 0, "pinned flow beside a second stage");
      held_pinned_flow(20, 26, 1, "pinned flow beside a full second stage");
      held_third_stage("third queue above a second stage");
      held_pressed_rank(8, 2, "held events of a pressed queue and of a higher priority");
      held_pressed_rank(4, 4, "held events of a pressed queue and of a higher priority behind four others");
      held_last_entry("two pressed picks for the last hold entry");
      final_checks();
    endtask

    // Partition 0 runs the two-stage flow of the configuration rules: queue 3 at the lowest priority forwards
    // every event into queue 9 at the highest, under windows that add up to the depth of both rings. A seed whose
    // deliveries stop is reported and the block is reset for the next one.
    static task automatic two_stage_flows();
      int seeds = 6;
      int span = 8000;
      int stops;
      bit stopped;
      stops = 0;
      watchdog = cycle + seeds * (span + 3000) + 20000;
      for (int seed = 1; seed <= seeds; seed++) begin
        two_stage_flow(seed, span, stopped);
        stops += stopped;
        if (stopped) begin
          traffic_off();
          core_reset(4);
          wait_ready(2000);
        end
      end
      note($sformatf("two-stage flow: deliveries stopped in %0d of %0d seeds of %0d cycles", stops, seeds, span));
      config_write_queue(0, 3, depth, 0, 1, 0);
      config_write_queue(0, 9, depth, 0, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(0, 'h100 + k, 8);
      config_barrier();
      clear_forwards();
    endtask

    static task automatic two_stage_flow(int seed, int span, output bit stopped);
      int windows [PORTS] = '{1, 1, 2, 1, 2, 2, 22, 1};
      int stall_limit = 2000;
      int start;
      int last;
      int mark;
      int busy;
      logic [31:0] data;
      string counts;
      stopped = 0;
      random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      void'(random32());
      clear_forwards();
      config_write_queue(0, 3, depth, 7, 1, 0);
      config_write_queue(0, 9, depth, 0, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(0, 'h100 + k, windows[k]);
      config_barrier();
      fwd_map[0][3] = 9;
      consumers(1000, 0, 2);
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b0001, 3, 3, 0, FLOWS - 1, 300, -1);

      // traffic for span cycles, then a drain, with a watchdog on deliveries throughout
      start = cycle;
      last = cycle;
      mark = delivered;
      forever begin
        busy = live;
        for (int p = 0; p < PORTS; p++)
          busy += pend_have[p] + (gen_on[p] && gen_left[p] != 0);
        if (cycle - start >= span) begin
          traffic_off();
          if (busy == 0)
            break;
        end
        @(posedge clk);
        if (delivered != mark) begin
          mark = delivered;
          last = cycle;
        end else if (live > 0 && cycle - last >= stall_limit) begin
          stopped = 1;
          break;
        end
      end
      if (!stopped) begin
        note($sformatf("two-stage flow, seed %0d: every event dispatched and answered by cycle %0d", seed, cycle));
        return;
      end

      fail($sformatf("two-stage flow, seed %0d: deliveries stopped for good at cycle %0d, %0d cycles after the start, with %0d events in the block and none delivered for %0d cycles",
                     seed, last, last - start, live, cycle - last));
      report_state();
      counts = "";
      for (int k = 0; k < PORTS; k++) begin
        config_read(0, 'h300 + k, data);
        counts = {counts, $sformatf(" %0d/%0d", data, windows[k])};
      end
      note($sformatf("two-stage flow, seed %0d: window_count/window of consumers 0 to 7:%s", seed, counts));
      config_read(0, 'h200 + 3, data);
      counts = $sformatf("queue_count 0.3 %0d", data);
      config_read(0, 'h200 + 9, data);
      note($sformatf("two-stage flow, seed %0d: %s, queue_count 0.9 %0d, forward room of group 0 %b", seed, counts,
                     data, {prod_room_forward[28], prod_room_forward[24], prod_room_forward[20], prod_room_forward[16],
                            prod_room_forward[12], prod_room_forward[8], prod_room_forward[4], prod_room_forward[0]}));
    endtask

    // port 3's release queue filled with releases for partition 0, whose lane serves all eight ports in turn,
    // and then a release for partition 1: it takes partition 1's idle lane at once, so the event it lets through
    // comes as soon as when nothing waits ahead of it
    static task automatic release_lanes();
      int p = 3;
      int q = 12;
      int idle_delay;
      int busy_delay;
      consumers(1000, 0, 0);
      for (int k = 0; k < PORTS; k++) begin
        config_write(1, 'h100 + k, k == p ? 1 : 0);
        config_write(0, 'h100 + k, 31);
      end
      config_barrier();
      lane_release(p, 1, q, 0, idle_delay);
      lane_release(p, 1, q, 1, busy_delay);
      note($sformatf("release for partition 1 to the event it lets through: %0d cycles alone, %0d behind releases for partition 0",
                     idle_delay, busy_delay));
      if (busy_delay > idle_delay + int'(block_case[17]))
        fail($sformatf("a release for partition 1 waited behind port %0d's releases for partition 0: %0d cycles to its effect, %0d alone",
                       p, busy_delay, idle_delay));
      for (int k = 0; k < PORTS; k++) begin
        config_write(1, 'h100 + k, 8);
        config_write(0, 'h100 + k, 8);
      end
      drain();
    endtask

    // consumer p fills its window of 1 in partition g with one event while a second waits in the partition;
    // delay counts from the release of the first to the arrival of the second. With busy set, every consumer
    // first holds 31 events of partition 0 and returns them all at once.
    static task automatic lane_release(int p, int g, int q, bit busy, output int delay);
      int mark = consumer_arrivals[g][p];
      int first;
      int second;
      int sent;
      int waited;
      delay = -1;
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 1;
      producer(0, 1 << g, q, q, 0, 1023, 1000, 2);
      wait_held(g, p, 1, 500, "filling the window of 1");
      wait_cycles(50);
      first = held[p][g][0];
      rec_ready[first] = 1 << 30;
      if (busy) begin
        for (int s = 0; s < PORTS; s++)
          producer(s, 4'b0001, 0, 15, 0, 1023, 1000, 31);
        for (int k = 0; k < PORTS; k++)
          wait_held(0, k, 31, 3000, "filling every window of partition 0");
        wait_cycles(50);
      end
      hold_min[p] = 1 << 20;
      hold_max[p] = 1 << 20;
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 0;
      if (busy) begin
        waited = 0;
        wait_cycles(16);
        while (prod_room_release[p] !== 1'b0 && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        if (prod_room_release[p] !== 1'b0 || held[p][0].size() < 8)
          fail($sformatf("bench: port %0d's release queue never filled with releases for partition 0 (%0d left)", p,
                         held[p][0].size()));
      end
      sent = release_cycle[p][g];
      rec_ready[first] = cycle;
      waited = 0;
      while (consumer_arrivals[g][p] < mark + 2 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (consumer_arrivals[g][p] < mark + 2 || release_cycle[p][g] == sent) begin
        fail($sformatf("the event behind a release for partition %0d never reached consumer %0d", g, p));
        report_state();
      end else begin
        second = held[p][g][0];
        delay = rec_arrived[second] - release_cycle[p][g];
        rec_ready[second] = cycle;
      end
      hold_min[p] = 0;
      hold_max[p] = 0;
      drain();
    endtask

    // one new event from a port
    static task automatic send_event(int p, int g, int q, int flow, output int id, input string what);
      int waited = 0;
      producer(p, 1 << g, q, q, flow, flow, 1000, 1);
      while (gen_left[p] != 0 && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (gen_left[p] != 0)
        fail($sformatf("%s: port %0d did not send its event into queue %0d.%0d in %0d cycles", what, p, g, q, waited));
      id = pend_id[p];
    endtask

    static task automatic wait_delivered(int id, int limit);
      int waited = 0;
      while (rec_state[id] == IN_BLOCK && waited < limit) begin
        @(posedge clk);
        waited++;
      end
    endtask

    static task automatic hold_all(bit hold);
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = hold;
    endtask

    // until every event is answered or deliveries stop
    static task automatic held_watch(string what, int shown [$], output bit stopped);
      int stall_limit = 1000;
      int g = 1;
      int last = cycle;
      int mark = delivered;
      int busy;
      logic [31:0] data;
      logic [7:0] room;
      string counts;
      stopped = 0;
      forever begin
        busy = live;
        for (int p = 0; p < PORTS; p++)
          busy += pend_have[p] + (gen_on[p] && gen_left[p] != 0);
        if (busy == 0)
          break;
        @(posedge clk);
        if (delivered != mark) begin
          mark = delivered;
          last = cycle;
        end else if (cycle - last >= stall_limit) begin
          stopped = 1;
          break;
        end
      end
      if (!stopped) begin
        note($sformatf("%s: every event dispatched and answered by cycle %0d", what, cycle));
        return;
      end

      fail($sformatf("%s: deliveries stopped at cycle %0d with %0d events in the block, none delivered for %0d cycles",
                     what, last, live, cycle - last));
      report_state();
      counts = "";
      foreach (shown[i]) begin
        config_read(g, 'h200 + shown[i], data);
        counts = {counts, $sformatf(" %0d.%0d %0d", g, shown[i], data)};
      end
      note($sformatf("%s: queue_count%s", what, counts));
      counts = "";
      for (int k = 0; k < PORTS; k++) begin
        config_read(g, 'h300 + k, data);
        counts = {counts, $sformatf(" %0d/%0d", data, window_now[g][k])};
      end
      note($sformatf("%s: window_count/window of consumers 0 to 7:%s", what, counts));
      for (int p = 0; p < PORTS; p++)
        room[p] = prod_room_forward[4 * p + g];
      note($sformatf("%s: forward room of group %0d on ports 7 to 0 %b", what, g, room));
    endtask

    // reset configuration, or a core reset after a stop
    static task automatic held_end(bit stopped, int touched [$], int g = 1);
      if (!stopped) begin
        drain();
        stopped = live > 0;
      end
      if (stopped) begin
        traffic_off();
        core_reset(4);
        wait_ready(2000);
      end else begin
        foreach (touched[i])
          config_write_queue(g, touched[i], depth, 0, 1, 0);
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, block_case[4]);
        config_barrier();
      end
      clear_forwards();
      consumers(1000, 0, 0);
    endtask

    // consumer 4 holds the first stage and the first event of a flow whose next event then waits for it in the
    // hold buffer. The forwards that free consumer 4 need room in queue 7, which only the idle consumers can make.
    static task automatic held_pinned_flow(int window, int first_stage, bit fill_second, string what);
      int g = 1;
      int flow = 359;
      int pinned = 4;
      int first;
      int second;
      int mark;
      bit stopped;
      config_write_queue(g, 14, depth, 0, 1, 1);
      config_write_queue(g, 25, depth, 7, 1, 0);
      config_write_queue(g, 7, depth, 3, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, k == pinned ? window : 1);
      config_barrier();
      fwd_map[g][25] = 7;
      hold_all(1);

      // first stage
      mark = arrivals[g][25];
      for (int p = 0; p < PORTS; p++)
        producer(p, 1 << g, 25, 25, 0, FLOWS - 1, 1000, first_stage / PORTS + (p < first_stage % PORTS ? 1 : 0));
      wait_arrivals(g, 25, mark + first_stage, 1000, $sformatf("%s, first stage", what));

      // flow 359 fills the window
      send_event(1, g, 14, flow, first, what);
      wait_delivered(first, 200);
      if (rec_state[first] != AT_CONSUMER || rec_consumer[first] != pinned)
        fail($sformatf("%s: the first event of flow %0d is not at consumer %0d, the only one with window room", what,
                       flow, pinned));
      wait_cycles(2);
      send_event(1, g, 14, flow, second, what);
      if (fill_second) begin
        wait_cycles(20);
        for (int p = 0; p < PORTS; p++)
          producer(p, 1 << g, 7, 7, 0, FLOWS - 1, 1000, depth / PORTS);
      end
      wait_cycles(160);

      // more of the flow, then answers
      producer(1, 1 << g, 14, 14, flow, flow, 1000, 32);
      wait_cycles(19);
      hold_all(0);
      held_watch(what, '{7, 14, 25}, stopped);
      held_end(stopped, '{7, 14, 25});
    endtask

    // the held second event of a pinned flow must not delay a lone event of a lower priority, which has seven
    // idle consumers
    static task automatic held_empty_queue(string what);
      int g = 1;
      int flow = 438;
      int latency_limit = 20;
      int first;
      int second;
      int lone;
      int pinned;
      int latency;
      config_write_queue(g, 14, depth, 0, 1, 1);
      config_write_queue(g, 15, depth, 5, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 1);
      config_barrier();
      hold_all(1);

      // flow 438 fills one window
      send_event(1, g, 14, flow, first, what);
      wait_delivered(first, 200);
      if (rec_state[first] != AT_CONSUMER)
        fail($sformatf("%s: the first event of flow %0d did not reach a consumer", what, flow));
      pinned = rec_consumer[first];
      wait_cycles(2);
      send_event(1, g, 14, flow, second, what);
      wait_cycles(60);

      // lone event into queue 15
      send_event(3, g, 15, 0, lone, what);
      wait_delivered(lone, 400);
      if (rec_state[lone] == IN_BLOCK) begin
        fail($sformatf("%s: event %0d into queue %0d.15 not valid at any consumer pin within 400 cycles of its transfer, while consumer %0d holds flow %0d",
                       what, lone, g, pinned, flow));
      end else begin
        latency = rec_arrived[lone] - rec_born[lone] - 1;
        if (latency > latency_limit)
          fail($sformatf("%s: event %0d into queue %0d.15 valid at consumer %0d %0d cycles after its transfer, at most %0d",
                         what, lone, g, rec_consumer[lone], latency, latency_limit));
        else
          note($sformatf("%s: event %0d valid at consumer %0d %0d cycles after its transfer", what, lone,
                         rec_consumer[lone], latency));
      end

      // the flow's consumer answers
      hold_all(0);
      if (rec_state[lone] == IN_BLOCK) begin
        wait_delivered(lone, 400);
        if (rec_state[lone] != IN_BLOCK)
          note($sformatf("%s: event %0d reached consumer %0d %0d cycles after its transfer, once consumer %0d answered",
                         what, lone, rec_consumer[lone], rec_arrived[lone] - rec_born[lone] - 1, pinned));
      end
      held_end(0, '{14, 15});
    endtask

    // An event held for its pinned consumer keeps that consumer's next window from an event of a lower priority,
    // which reaches dispatch as the window opens and has no other consumer. The lone event is sent at a range of
    // offsets from the release that opens the window, since the two paths differ by a few cycles.
    static task automatic held_claim(string what);
      int g = 2;
      int k = 4;
      int bound = 9;
      int lower = 17;
      int flow = 613;
      int fillers [3] = '{1, 3, 6};
      config_write_queue(g, bound, depth, 1, 1, 1);
      config_write_queue(g, lower, depth, 5, 1, 0);
      foreach (fillers[i])
        config_write_queue(g, 21 + i, depth, 6, 1, 1);
      for (int c = 0; c < PORTS; c++)
        config_write(g, 'h100 + c, 0);
      config_barrier();
      consumers(1000, 0, 0);
      hold_all(1);

      // Flows pinned to three other full consumers, each with its next event held, fill the first entries of the
      // hold buffer, so that the claim is checked from an entry behind them.
      foreach (fillers[i]) begin
        int id;
        config_write(g, 'h100 + fillers[i], 1);
        config_barrier();
        send_event(0, g, 21 + i, 620 + i, id, what);
        wait_delivered(id, 200);
        if (rec_state[id] != AT_CONSUMER || rec_consumer[id] != fillers[i])
          fail($sformatf("%s: flow %0d is not pinned to consumer %0d, the only one with room", what, 620 + i,
                         fillers[i]));
      end
      foreach (fillers[i]) begin
        int id;
        send_event(0, g, 21 + i, 620 + i, id, what);
        wait_cycles(30);
      end
      config_write(g, 'h100 + k, 1);
      config_barrier();
      for (int offset = -13; offset <= 3; offset++) begin
        int first;
        int second;
        int lone;
        int answered;

        // the flow fills k's window, and its next event waits for k
        hold_all(1);
        send_event(0, g, bound, flow, first, what);
        wait_delivered(first, 200);
        if (rec_state[first] != AT_CONSUMER || rec_consumer[first] != k)
          fail($sformatf("%s: the first event of flow %0d is not at consumer %0d, the only one with room", what,
                         flow, k));
        send_event(0, g, bound, flow, second, what);
        wait_cycles(40);

        // k answers, and the lone event comes offset cycles later
        answered = -1;
        for (int step = 0; step < 200; step++) begin
          if (step == (offset < 0 ? -offset : 0))
            hold_stop[k] = 0;
          if (step == (offset < 0 ? 0 : offset))
            producer(3, 1 << g, lower, lower, 0, 0, 1000, 1);
          if (answered < 0 && rec_state[first] == DONE)
            answered = release_cycle[k][g];
          if (answered >= 0 && step > (offset < 0 ? -offset : offset) && gen_left[3] == 0)
            break;
          @(posedge clk);
        end
        lone = pend_id[3];
        wait_delivered(second, 300);
        wait_delivered(lone, 300);
        if (rec_state[second] == IN_BLOCK || rec_state[lone] == IN_BLOCK)
          fail($sformatf("%s, offset %0d: event %0d of flow %0d or lone event %0d not at consumer %0d after its window opened",
                         what, offset, second, flow, lone, k));
        else if (rec_arrived[lone] < rec_arrived[second])
          fail($sformatf("%s: event %0d of queue %0d.%0d, sent in cycle %0d with consumer %0d's release in cycle %0d, reached it in cycle %0d, before event %0d of queue %0d.%0d held for it at a higher priority (cycle %0d)",
                         what, lone, g, lower, rec_born[lone], k, answered, rec_arrived[lone], second, g, bound,
                         rec_arrived[second]));
        wait_cycles(20);
      end
      hold_all(0);
      drain();
      config_write_queue(g, bound, depth, 0, 1, 0);
      config_write_queue(g, lower, depth, 0, 1, 0);
      foreach (fillers[i])
        config_write_queue(g, 21 + i, depth, 0, 1, 0);
      for (int c = 0; c < PORTS; c++)
        config_write(g, 'h100 + c, block_case[4]);
      config_barrier();
    endtask

    // queue 0 ranks above the second stage but is not part of it. The windows that the forwards free must not
    // all go to queue 0, or queue 14 fills and no forward enters again.
    static task automatic held_third_stage(string what);
      int g = 1;
      int window = 16;
      int lone;
      int mark;
      bit stopped;
      config_write_queue(g, 0, depth, 0, 1, 0);
      config_write_queue(g, 10, depth, 7, 1, 0);
      config_write_queue(g, 14, depth, 3, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, window);
      config_barrier();
      fwd_map[g][10] = 14;
      hold_all(1);

      // first stage into every window
      mark = arrivals[g][10];
      for (int p = 0; p < PORTS; p++)
        producer(p, 1 << g, 10, 10, 0, FLOWS - 1, 1000, window);
      wait_arrivals(g, 10, mark + PORTS * window, 2000, $sformatf("%s, first stage", what));
      wait_cycles(60);

      // queue 0 held, then filled
      send_event(0, g, 0, 0, lone, what);
      wait_cycles(60);
      for (int p = 0; p < PORTS; p++)
        producer(p, 1 << g, 0, 0, 0, FLOWS - 1, 1000, window - 1);
      wait_cycles(19);
      hold_all(0);
      held_watch(what, '{0, 10, 14}, stopped);
      held_end(stopped, '{0, 10, 14});
    endtask

    // The second stage is pressed by a forward that waits for its full ring, and it and queue 0 each have an event
    // held while every window is full. The one window that then opens goes to the second stage, which ranks above
    // every level. The given number of lower-priority queues hold one event each first, so that the second stage's
    // event takes a later entry of the hold buffer.
    static task automatic held_pressed_rank(int second, int fillers, string what);
      int g = 1;
      int window = 2;
      int source = 2;
      int opening = 5;
      int first_filler = 20;
      int touched [$] = '{0, 10, second};
      int mark;
      int last;
      bit stopped;
      config_write_queue(g, 0, depth, 0, 1, 0);
      config_write_queue(g, second, depth, 3, 1, 0);
      config_write_queue(g, 10, depth, 7, 1, 0);
      for (int i = 0; i < fillers; i++) begin
        config_write_queue(g, first_filler + i, depth, 7, 1, 0);
        touched.push_back(first_filler + i);
      end
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, window);
      config_barrier();
      fwd_map[g][10] = second;
      hold_all(1);

      // first stage into every window
      mark = arrivals[g][10];
      for (int p = 0; p < PORTS; p++)
        producer(p, 1 << g, 10, 10, 0, FLOWS - 1, 1000, window);
      wait_arrivals(g, 10, mark + PORTS * window, 1000, $sformatf("%s, first stage", what));

      // held events in order: the fillers, the second stage with a full ring behind it, then queue 0
      for (int i = 0; i < fillers; i++) begin
        int id;
        send_event(3, g, first_filler + i, 0, id, what);
        wait_cycles(20);
      end
      producer(1, 1 << g, second, second, 0, FLOWS - 1, 1000, depth + 4);
      wait_cycles(30);
      producer(3, 1 << g, 0, 0, 0, FLOWS - 1, 1000, 4);
      wait_cycles(100);
      expect_read(g, 'h200 + second, depth, 32'h3F, $sformatf("%s, queue_count of the full second stage", what));

      // one consumer forwards into the full ring. Its window is closed first, so that the forwards' release halves
      // open no window.
      config_write(g, 'h100 + source, 0);
      config_barrier();
      hold_stop[source] = 0;
      wait_cycles(60);

      // one window opens
      mark = consumer_arrivals[g][opening];
      config_write(g, 'h100 + opening, window + 1);
      wait_held(g, opening, window + 1, 300, what);
      if (consumer_arrivals[g][opening] > mark) begin
        last = held[opening][g][held[opening][g].size() - 1];
        if (rec_queue[last] != second)
          fail($sformatf("%s: the window opened at consumer %0d went to event %0d of queue %0d.%0d in cycle %0d, ahead of the held event of pressed queue %0d.%0d",
                         what, opening, last, g, rec_queue[last], rec_arrived[last], g, second));
      end
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, block_case[4]);
      hold_all(0);
      held_watch(what, touched, stopped);
      held_end(stopped, touched);
    endtask

    // Seven events wait in partition 3's hold buffer for closed windows when a forward into the full ring of
    // queue 21 presses it. The hold buffer then has room for one pick of queue 21 only, and no event may be lost.
    static task automatic held_last_entry(string what);
      int g = 3;
      int first_stage = 11;
      int second = 21;
      int touched [$] = '{first_stage, second};
      int stall_limit = 1000;
      int start = next_id;
      int first;
      int keeper;
      int forwarded_at;
      int last;
      int mark;
      bit stopped;
      config_write_queue(g, first_stage, depth, 7, 1, 0);
      config_write_queue(g, second, depth, 3, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 1);
      config_barrier();
      fwd_map[g][first_stage] = second;
      hold_all(1);

      // one event of the first stage, kept by its consumer
      send_event(1, g, first_stage, 0, first, what);
      wait_delivered(first, 200);
      if (rec_state[first] != AT_CONSUMER)
        fail($sformatf("%s: event %0d of queue %0d.%0d did not reach a consumer with every window at 1", what, first,
                       g, first_stage));
      keeper = rec_consumer[first];

      // seven events held for closed windows
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 0);
      for (int q = 25; q <= 31; q++) begin
        config_write_queue(g, q, depth, 7, 1, 0);
        touched.push_back(q);
      end
      config_barrier();
      for (int q = 31; q >= 25; q--) begin
        int id;
        send_event(3, g, q, 0, id, what);
      end
      wait_cycles(40);
      for (int q = 25; q <= 31; q++)
        expect_read(g, 'h200 + q, 0, 32'h3F, $sformatf("%s, queue_count of queue %0d.%0d, whose event has a hold entry",
                                                       what, g, q));

      // the second stage fills its ring behind the hold buffer's bound
      for (int p = 0; p < PORTS; p++)
        producer(p, 1 << g, second, second, 0, FLOWS - 1, 1000, depth / PORTS + (p < depth % PORTS ? 1 : 0));
      wait_cycles(100);
      expect_read(g, 'h200 + second, depth, 32'h3F, $sformatf("%s, queue_count of the full second stage", what));

      // the kept event is forwarded into the full ring, which presses queue 21
      hold_stop[keeper] = 0;
      wait_cycles(60);
      if (rec_op[first] != OP_FORWARD)
        fail($sformatf("%s: consumer %0d did not forward event %0d into queue %0d.%0d", what, keeper, first, g,
                       second));
      forwarded_at = rec_born[first];

      // every window opens, and every event must come out
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, block_case[4]);
      hold_all(0);
      last = cycle;
      mark = delivered;
      while (live > 0 && cycle - last < stall_limit) begin
        @(posedge clk);
        if (delivered != mark) begin
          mark = delivered;
          last = cycle;
        end
      end
      stopped = live > 0;
      for (int id = start; id < next_id; id++)
        if (rec_state[id] == IN_BLOCK)
          fail($sformatf("%s: %s %0d of queue %0d.%0d, accepted in cycle %0d, never reached a consumer after the forward into its full ring in cycle %0d, while every other event was delivered by cycle %0d",
                         what, rec_op[id] == OP_FORWARD ? "forward" : "new event", id, rec_group[id], rec_queue[id],
                         rec_born[id], forwarded_at, last));
      if (stopped)
        report_state();
      else
        note($sformatf("%s: every event dispatched and answered by cycle %0d", what, last));
      foreach (touched[i])
        expect_read(g, 'h200 + touched[i], 0, 32'h3F, $sformatf("%s, queue_count at the end", what));
      for (int k = 0; k < PORTS; k++)
        expect_read(g, 'h300 + k, 0, 32'h3F, $sformatf("%s, window_count at the end", what));
      held_end(stopped, touched, g);
    endtask

    static task automatic run_limits();
      int rows = limit_case[0];
      int count;
      int mark;
      int window = 1000;
      logic [31:0] data;
      clear_forwards();
      consumers(1000, 0, 4);

      // limits with all windows closed: the ring holds exactly the limit, clamped to the ring depth
      for (int g = 0; g < GROUPS; g += 3)
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, 0);
      for (int i = 0; i < rows; i++) begin
        int limit = limit_case[1 + 3 * i][31:16];
        int g = limit_case[1 + 3 * i][15:8];
        int q = limit_case[1 + 3 * i][7:0];
        config_write(g, q, limit | 1 << 16);
        config_barrier();
        producer(q % PORTS, 1 << g, q, q, 0, 1023, 1000, depth + 12);
      end
      wait_cycles(600);
      for (int i = 0; i < rows; i++) begin
        int g = limit_case[1 + 3 * i][15:8];
        int q = limit_case[1 + 3 * i][7:0];
        expect_read(g, q, limit_case[2 + 3 * i] | 1 << 16, 32'hFFFF_FFFF, "limit read back");
        expect_read(g, 'h200 + q, limit_case[3 + 3 * i], 32'h3F, $sformatf("queue_count at limit %0d",
                    limit_case[1 + 3 * i][31:16]));
      end
      for (int i = 0; i < rows; i++)
        config_write(limit_case[1 + 3 * i][15:8], limit_case[1 + 3 * i][7:0], depth | 1 << 16);
      for (int g = 0; g < GROUPS; g += 3)
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, 8);
      drain();

      // an empty queue with limit 2 takes two events at once in consecutive cycles and the third only when the
      // first has left its ring
      config_write(2, 12, 2 | 1 << 16);
      config_barrier();
      for (int i = 0; i < 3; i++) begin
        int mark = arrivals[2][12];
        producer(5, 4'b0100, 12, 12, i, i, 1000, 1);
        wait_arrivals(2, 12, mark + 1, 300, "single event into a queue of limit 2");
      end
      for (int i = 0; i < 4; i++)
        limit_two_burst(2, 12);

      // two ports streaming into it: every three arrivals span the turn of the room, and pairs still come in
      // consecutive cycles
      watch_group = 2;
      watch_queue = 12;
      watch_trace.delete();
      mark = arrivals[2][12];
      producer(5, 4'b0100, 12, 12, 0, 1023, 1000, 40);
      producer(6, 4'b0100, 12, 12, 0, 1023, 1000, 40);
      wait_arrivals(2, 12, mark + 80, 2000, "two ports into a queue of limit 2");
      watch_group = -1;
      begin
        int closest = 1000;
        int tightest = 1000;
        for (int i = 1; i < watch_trace.size(); i++)
          if (watch_trace[i] - watch_trace[i - 1] < closest)
            closest = watch_trace[i] - watch_trace[i - 1];
        for (int i = 2; i < watch_trace.size(); i++)
          if (watch_trace[i] - watch_trace[i - 2] < tightest)
            tightest = watch_trace[i] - watch_trace[i - 2];
        note($sformatf("queue of limit 2: %0d events, closest two %0d cycles apart, closest three over %0d cycles",
                       watch_trace.size(), closest, tightest));
        if (tightest < int'(block_case[13]))
          fail($sformatf("queue of limit 2 held three events: three arrivals within %0d cycles, the room turns in %0d",
                         tightest, block_case[13]));
        if (closest > int'(block_case[15]))
          fail($sformatf("queue of limit 2: arrivals at least %0d cycles apart, two selections in consecutive cycles expected",
                         closest));
      end
      drain();
      config_write(2, 12, depth | 1 << 16);

      // a chain of eight queues of limit 2: one forward within each group, and a release and a new event of the
      // same flow into the next group
      for (int g = 0; g < GROUPS; g++) begin
        config_write_queue(g, 0, 2, 1, 1, 0);
        config_write_queue(g, 1, 2, 0, 1, 0);
        fwd_map[g][0] = 1;
        if (g + 1 < GROUPS)
          relay_map[g][1] = (g + 1) << 8;
      end
      config_barrier();
      consumers(900, 0, 12);
      for (int p = 0; p < 4; p++)
        producer(p, 4'b0001, 0, 0, 0, 1023, 1000, 60);
      drain();
      for (int g = 0; g < GROUPS; g++)
        if (arrivals[g][1] < 240)
          fail($sformatf("only %0d events reached stage %0d of the chain", arrivals[g][1], 2 * g + 2));
      for (int g = 0; g < GROUPS; g++) begin
        config_write(g, 0, depth | 1 << 16);
        config_write(g, 1, depth | 1 << 16);
      end
      clear_forwards();

      // one producer into one group: its new-event virtual queue gives two events in six cycles
      consumers(1000, 0, 0);
      producer(6, 4'b0100, 0, queues - 1, 0, 1023, 1000, -1);
      wait_cycles(200);
      count = group_sent[6][2];
      wait_cycles(window);
      count = group_sent[6][2] - count;
      $display("FIGURE single_group_events_per_cycle %.3f", real'(count) / window);
      if (count < window * int'(block_case[6]) / 1000 - 4 || count > window * int'(block_case[6]) / 1000 + 4)
        fail($sformatf("one port into one partition: %0d new events in %0d cycles, expected %0d per 1000", count,
                       window, block_case[6]));
      traffic_off();
      drain();

      // every port into one group with new events alone: the round robin gives each at least half its share
      begin
        int shares [PORTS];
        for (int p = 0; p < PORTS; p++)
          producer(p, 4'b0010, 0, queues - 1, 0, 1023, 1000, -1);
        wait_cycles(200);
        for (int p = 0; p < PORTS; p++)
          shares[p] = group_sent[p][1];
        wait_cycles(window);
        for (int p = 0; p < PORTS; p++)
          shares[p] = group_sent[p][1] - shares[p];
        for (int p = 0; p < PORTS; p++)
          if (shares[p] * 2 * PORTS < shares.sum())
            fail($sformatf("eight ports into one partition: port %0d sent %0d new events of %0d", p, shares[p],
                           shares.sum()));
        traffic_off();
        drain();
      end

      // new and forward events of one port into one group keep both its virtual queues busy. Consumer 6 alone
      // has a window; it holds 31 events while port 6 fills its new-event virtual queue, then forwards them.
      // The forwards leave first, so no release of port 6 competes with them, four rings take the second stage,
      // and the window ends before the 31 forwards run out. It opens and closes with both virtual queues full,
      // so the transfers at the pins equal the reads into the partition.
      for (int k = 0; k < PORTS; k++)
        config_write(2, 'h100 + k, k == 6 ? 31 : 0);
      for (int q = 0; q < 4; q++) begin
        config_write_queue(2, q, depth, 1, 1, 0);
        fwd_map[2][q] = q + 20;
      end
      config_barrier();
      max_hops = 1;
      hold_stop[6] = 1;
      producer(7, 4'b0100, 0, 3, 0, 1023, 1000, 31);
      wait_held(2, 6, 31, 2000, "consumer 6 filling its window");
      producer(6, 4'b0100, 24, 27, 0, 1023, 1000, -1);
      wait_cycles(30);
      hold_stop[6] = 0;
      mark = port_forwards[6];
      begin
        int opened;
        int span;
        int forwards;
        wait_cycles(12);
        wait_full(6, 2, 20);
        opened = cycle;
        count = group_sent[6][2];
        forwards = port_forwards[6];
        wait_cycles(36);
        wait_full(6, 2, 20);
        span = cycle - opened;
        count = group_sent[6][2] - count;
        forwards = port_forwards[6] - forwards;
        note($sformatf("port 6 into partition 2: %0d new and %0d forward events in %0d cycles, %0d of 31 forwards sent",
                       count - forwards, forwards, span, port_forwards[6] - mark));
        $display("FIGURE single_group_mixed_events_per_cycle %.3f", real'(count) / span);
        if (port_forwards[6] - mark >= 31)
          fail("bench: port 6 ran out of forwards inside the window");
        if (count < span * int'(block_case[7]) / 1000 - 3 || count > span * int'(block_case[7]) / 1000 + 3)
          fail($sformatf("one port into one partition: %0d new and forward events in %0d cycles, expected %0d per 1000",
                         count, span, block_case[7]));
      end
      traffic_off();
      drain();
      for (int k = 0; k < PORTS; k++)
        config_write(2, 'h100 + k, 8);
      for (int q = 0; q < 4; q++)
        config_write_queue(2, q, depth, 0, 1, 0);
      clear_forwards();

      for (int g = 0; g < GROUPS; g++)
        forward_full(g, 15, 14);
      final_checks();
    endtask

    // a forward into a full ring waits in its slot until the ring has room
    static task automatic forward_full(int g, int q, int source);
      int mark;
      int sent;
      consumers(1000, 0, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, k == 0 ? 1 : 0);
      config_barrier();
      fwd_map[g][source] = q;
      max_hops = 1;
      hold_stop[0] = 1;
      producer(0, 1 << g, source, source, 0, 1023, 1000, 1);
      wait_held(g, 0, 1, 500, "event to forward into a full ring");

      // close the last window and fill the ring with new events, some of which the hold buffer takes. Then the
      // held event returns as a forward.
      config_write(g, 'h100, 0);
      config_barrier();
      mark = arrivals[g][q];
      sent = port_accepts[1];
      producer(1, 1 << g, q, q, 0, 1023, 1000, depth + 8);
      wait_accepts(1, sent + depth + 8, 1000, "filling a ring");
      wait_cycles(50);
      hold_stop[0] = 0;
      wait_cycles(200);
      expect_read(g, 'h200 + q, depth, 32'h3F, "queue_count of a full ring with a forward waiting");

      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 8);
      wait_arrivals(g, q, mark + depth + 9, 1000, $sformatf("forward into the full ring %0d.%0d", g, q));
      drain();
      clear_forwards();
    endtask

    // both virtual queues of port p for group g full, seen as both room bits low
    static task automatic wait_full(int p, int g, int limit);
      int waited = 0;
      while (prod_room_new[4 * p + g] !== 1'b0 || prod_room_forward[4 * p + g] !== 1'b0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("bench: port %0d group %0d virtual queues not both full within %0d cycles", p, g, limit));
          return;
        end
      end
    endtask

    // three ports send one event each in one cycle into an empty queue of limit 2
    static task automatic limit_two_burst(int g, int q);
      int mark = arrivals[g][q];
      watch_group = g;
      watch_queue = q;
      watch_trace.delete();
      for (int p = 0; p < 3; p++)
        producer(p, 1 << g, q, q, 70 + p, 70 + p, 1000, 1);
      wait_arrivals(g, q, mark + 3, 300, $sformatf("three events into the empty queue %0d.%0d of limit 2", g, q));
      watch_group = -1;
      if (watch_trace.size() == 3) begin
        note($sformatf("three events into queue %0d.%0d of limit 2 arrived %0d and %0d cycles after the first", g, q,
                       watch_trace[1] - watch_trace[0], watch_trace[2] - watch_trace[0]));
        if (watch_trace[1] - watch_trace[0] > int'(block_case[15]))
          fail($sformatf("empty queue %0d.%0d of limit 2: second event %0d cycles behind the first, consecutive selections expected",
                         g, q, watch_trace[1] - watch_trace[0]));
        if (watch_trace[2] - watch_trace[0] < int'(block_case[13]))
          fail($sformatf("empty queue %0d.%0d of limit 2 took a third event: %0d cycles behind the first, the room turns in %0d",
                         g, q, watch_trace[2] - watch_trace[0], block_case[13]));
      end
      wait_cycles(30);
    endtask

    static task automatic run_atomic();
      int mark;
      int start;
      int flow_consumer;
      clear_forwards();
      make_atomic(4'b1111, 0, queues - 1);

      // all-atomic saturation over few flows, in every partition's flow table
      consumers(1000, 0, 20);
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, queues - 1, 0, 63, 1000, -1);
      wait_cycles(2500);
      drain();
      for (int g = 2; g < GROUPS; g++)
        for (int q = 0; q < queues; q++)
          config_write_queue(g, q, depth, 0, 1, 0);
      config_barrier();

      // every tested flow unpinned: fresh pins spread evenly, and all pin to the one consumer with room
      probe_flows(0, 5, 64, 1, "flows after saturation");
      probe_one_consumer(0, 6, 2, "flows after saturation into one open consumer");
      probe_one_consumer(1, 7, 6, "flows after saturation into one open consumer");

      // one flow filling a window of 31
      make_atomic(4'b0100, 2, 2);
      for (int k = 0; k < PORTS; k++) begin
        config_write(2, 'h100 + k, 31);
        hold_stop[k] = 1;
      end
      config_barrier();
      mark = arrivals[2][2];
      producer(2, 4'b0100, 2, 2, 77, 77, 1000, 40);
      wait_arrivals(2, 2, mark + 31, 2000, "one flow into a window of 31");
      wait_cycles(400);
      if (arrivals[2][2] - mark != 31)
        fail($sformatf("one flow with window 31: %0d events out, expected 31", arrivals[2][2] - mark));
      flow_consumer = -1;
      for (int k = 0; k < PORTS; k++)
        if (held_count[2][k] == 31)
          flow_consumer = k;
      if (flow_consumer < 0)
        fail("the 31 events of one flow are not all at one consumer");
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 0;
      drain();
      for (int k = 0; k < PORTS; k++)
        config_write(2, 'h100 + k, 8);

      // one pinned flow beside a parallel queue at equal weight
      make_atomic(4'b1000, 1, 1);
      consumers(1000, 30, 40);
      producer(0, 4'b1000, 1, 1, 5, 5, 1000, -1);
      producer(1, 4'b1000, 2, 2, 0, 1023, 1000, -1);
      producer(2, 4'b1000, 2, 2, 0, 1023, 1000, -1);
      wait_cycles(300);
      mark = arrivals[3][2];
      start = arrivals[3][1];
      wait_cycles(2000);
      note($sformatf("pinned flow %0d, parallel queue %0d in 2000 cycles", arrivals[3][1] - start,
                     arrivals[3][2] - mark));
      if (arrivals[3][2] - mark < 500)
        fail($sformatf("parallel queue beside a pinned flow: %0d events in 2000 cycles", arrivals[3][2] - mark));
      if (arrivals[3][1] - start < 20)
        fail($sformatf("pinned flow: %0d events in 2000 cycles", arrivals[3][1] - start));
      drain();

      // hold buffer: two atomic queues sharing four flows, windows of 1
      make_atomic(4'b0100, 8, 9);
      for (int k = 0; k < PORTS; k++)
        config_write(2, 'h100 + k, 1);
      config_barrier();
      consumers(700, 0, 10);
      producer(4, 4'b0100, 8, 8, 0, 3, 1000, 150);
      producer(5, 4'b0100, 9, 9, 0, 3, 1000, 150);
      drain();
      for (int k = 0; k < PORTS; k++)
        config_write(2, 'h100 + k, 8);

      // one flow forwarded from an atomic queue into a parallel queue stays in order. The flow runs dry now and
      // then, so it is pinned again to other consumers while its last forwards are still on their way.
      config_write_queue(1, 20, depth, 1, 1, 1);
      config_write_queue(1, 21, depth, 0, 1, 0);
      config_barrier();
      fwd_map[1][20] = 21;
      max_hops = 1;
      consumers(800, 0, 15);
      mark = flow_moves;
      for (int p = 0; p < 4; p++)
        producer(p, 4'b0010, 20, 20, 300, 300, 20, 50);
      drain();
      note($sformatf("atomic flow into a parallel stage: pinned %0d times to another consumer", flow_moves - mark));
      if (arrivals[1][21] < 200)
        fail($sformatf("atomic stage into a parallel stage: %0d of 200 events reached the second stage",
                       arrivals[1][21]));
      if (flow_moves - mark < 2)
        fail("atomic stage into a parallel stage: the flow never moved between consumers");
      clear_forwards();
      config_write_queue(1, 20, depth, 0, 1, 1);
      config_write_queue(1, 21, depth, 0, 1, 1);
      for (int g = 0; g < GROUPS; g++)
        hold_order(g);

      // the window write at several spacings behind the pair
      for (int spacing = 1; spacing < 7; spacing++)
        hold_refill(3, spacing);

      // the second pair differs in one bit of the queue number
      held_beside(2, 1, 5);
      held_beside(0, 28, 24);
      fresh_flow();
      forward_in_slot(1, 5, 2);
      forward_in_slot(2, 6, 1);
      parked_flows(3, 5, 6);
      parked_flows(0, -1, 8);
      for (int g = 0; g < GROUPS; g++)
        release_burst(g, 10, 11);
      final_checks();
    endtask

    // a forward of an atomic flow waits in its slot behind a full ring while the next event of the flow is
    // picked: the flow stays pinned to consumer k until the forward is in its ring, and the later event follows
    // the forward into the next stage. k's window is closed under its one event, so nothing has room when the
    // later event is picked, and consumer other opens only after that.
    static task automatic forward_in_slot(int g, int k, int other);
      int first_stage = 20;
      int next_stage = 21;
      int flow = 700 + g;
      int first;
      int second;
      int sent;
      clear_forwards();
      config_write_queue(g, first_stage, depth, 1, 1, 1);
      config_write_queue(g, next_stage, depth, 0, 1, 0);
      for (int c = 0; c < PORTS; c++)
        config_write(g, 'h100 + c, c == k ? 8 : 0);
      config_barrier();
      fwd_map[g][first_stage] = next_stage;
      max_hops = 1;
      consumers(1000, 0, 0);
      for (int c = 0; c < PORTS; c++)
        hold_stop[c] = 1;

      // the flow pinned to k, then k closed
      producer(0, 1 << g, first_stage, first_stage, flow, flow, 1000, 1);
      wait_held(g, k, 1, 300, "pinning the flow");
      first = held[k][g][0];
      config_write(g, 'h100 + k, 0);
      config_barrier();

      // the next stage full, its first events held since no consumer has room, and more behind its ring
      producer(2, 1 << g, next_stage, next_stage, 0, 1023, 1000, depth + 4);
      wait_cycles(200);
      expect_read(g, 'h200 + next_stage, depth, 32'h3F, "queue_count of the full next stage");

      // k forwards the first event; its enqueue half waits in the slot
      hold_stop[k] = 0;
      wait_cycles(60);
      expect_read(g, 'h200 + next_stage, depth, 32'h3F, "queue_count of the next stage with a forward waiting");

      // the later event of the flow, then another consumer opens
      sent = port_accepts[3];
      producer(3, 1 << g, first_stage, first_stage, flow, flow, 1000, 1);
      wait_accepts(3, sent + 1, 100, "later event of the flow");
      second = pend_id[3];
      wait_cycles(60);
      hold_stop[other] = 0;
      config_write(g, 'h100 + other, 8);
      wait_cycles(200);
      if (rec_state[second] != IN_BLOCK)
        fail($sformatf("partition %0d: event of flow %0d reached consumer %0d while its forward from consumer %0d waited",
                       g, flow, rec_consumer[second], k));
      if (rec_state[first] == IN_BLOCK)
        fail($sformatf("partition %0d: the forward of flow %0d never entered queue %0d once consumer %0d opened", g, flow,
                       next_stage, other));

      // k opens again and forwards the later one
      config_write(g, 'h100 + k, 8);
      for (int c = 0; c < PORTS; c++)
        hold_stop[c] = 0;
      sent = 0;
      while (rec_hops[second] == 0 && sent < 1000) begin
        @(posedge clk);
        sent++;
      end
      if (rec_hops[second] == 0)
        fail($sformatf("partition %0d: the later event of flow %0d was never dispatched", g, flow));
      else if (rec_consumer[second] != k)
        fail($sformatf("partition %0d: the later event of flow %0d went to consumer %0d, the flow is pinned to %0d", g, flow,
                       rec_consumer[second], k));
      drain();
      if (rec_arrived[second] <= rec_arrived[first])
        fail($sformatf("partition %0d: the later event of flow %0d left queue %0d in cycle %0d, before the forward (cycle %0d)",
                       g, flow, next_stage, rec_arrived[second], rec_arrived[first]));
      clear_forwards();
      for (int c = 0; c < PORTS; c++)
        config_write(g, 'h100 + c, 8);
      config_write_queue(g, first_stage, depth, 0, 1, 0);
      config_write_queue(g, next_stage, depth, 0, 1, 0);
      config_barrier();
    endtask

    // an event held for its pinned consumer, alone in the hold buffer, stops its own queue only: a parallel
    // queue of the same partition still reaches a consumer with room
    static task automatic held_beside(int g, int q, int other);
      int mark;
      int pinned = arrivals[g][q];
      config_write_queue(g, q, depth, 0, 1, 1);
      config_write_queue(g, other, depth, 0, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, k == 0 ? 1 : 0);
      config_barrier();
      consumers(1000, 0, 0);
      hold_stop[0] = 1;
      producer(0, 1 << g, q, q, 77, 77, 1000, 1);
      wait_held(g, 0, 1, 500, "pinned flow");
      producer(1, 1 << g, q, q, 77, 77, 1000, 12);
      wait_cycles(100);
      config_write(g, 'h101, 8);
      config_barrier();
      mark = arrivals[g][other];
      producer(2, 1 << g, other, other, 0, 1023, 1000, 6);
      wait_arrivals(g, other, mark + 6, 1000, $sformatf("parallel queue %0d.%0d beside a held event of queue %0d", g,
                                                          other, q));
      if (arrivals[g][q] - pinned != 1)
        fail($sformatf("pinned flow passed its full consumer: %0d events arrived", arrivals[g][q] - pinned));
      hold_stop[0] = 0;
      drain();
      config_write_queue(g, q, depth, 0, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 8);
      config_barrier();
    endtask

    // an event held for a full consumer keeps the later events of its queue behind it, even one of the next flow,
    // which is fresh and which another consumer could take
    static task automatic hold_order(int g);
      int q = 24;
      int pinned = 500 + 2 * g;
      bit was_atomic = queue_atomic[g][q];
      int mark;
      int sent;
      int k;
      config_write_queue(g, q, depth, 0, 1, 1);
      config_barrier();
      consumers(1000, 0, 0);
      for (int c = 0; c < PORTS; c++)
        hold_stop[c] = 1;
      mark = arrivals[g][q];
      producer(3, 1 << g, q, q, pinned, pinned, 1000, 1);
      wait_arrivals(g, q, mark + 1, 300, "pinning a flow");
      k = flow_holder[g * FLOWS + pinned];
      config_write(g, 'h100 + k, 1);
      config_barrier();
      // one cycle apart into empty paths, so the second is picked before the first is held
      sent = port_accepts[3];
      producer(3, 1 << g, q, q, pinned, pinned, 1000, 1);
      wait_accepts(3, sent + 1, 300, "event of the pinned flow");
      producer(4, 1 << g, q, q, pinned + 1, pinned + 1, 1000, 1);
      wait_cycles(300);
      if (arrivals[g][q] != mark + 1)
        fail($sformatf("queue %0d.%0d: %0d events passed an older one held for consumer %0d", g, q,
                       arrivals[g][q] - mark - 1, k));
      for (int c = 0; c < PORTS; c++)
        hold_stop[c] = 0;
      wait_arrivals(g, q, mark + 3, 300, "events behind a held one");
      drain();
      config_write(g, 'h100 + k, 8);
      config_write_queue(g, q, depth, 0, 1, was_atomic);
    endtask

    // an entry of the hold buffer freed between the next two events of one queue takes the younger of them, so
    // the two lie in the buffer out of age order. The younger one still waits behind the older.
    static task automatic hold_refill(int g, int spacing);
      int first = 600;
      int second = 601;
      int x;
      int y;
      int mark;
      int sent;
      for (int q = 16; q < 22; q++)
        config_write_queue(g, q, depth, 0, 1, 1);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, k < 2 ? 1 : 0);
      config_barrier();
      consumers(1000, 0, 0);
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 1;

      // pin one flow to each of the two open consumers, which are then full
      mark = arrivals[g][16];
      producer(0, 1 << g, 16, 16, first, first, 1000, 1);
      wait_arrivals(g, 16, mark + 1, 300, "pinning the first flow");
      producer(0, 1 << g, 16, 16, second, second, 1000, 1);
      wait_arrivals(g, 16, mark + 2, 300, "pinning the second flow");
      x = flow_holder[g * FLOWS + first];
      y = flow_holder[g * FLOWS + second];
      if (x == y)
        fail($sformatf("two fresh flows pinned to consumer %0d, which has a window of 1", x));

      // entries 0 to 3 wait for x, entry 4 for y
      for (int q = 16; q < 21; q++) begin
        producer(0, 1 << g, q, q, q < 20 ? first : second, q < 20 ? first : second, 1000, 1);
        wait_cycles(40);
      end

      // the pair comes in, first for x, then for y, while y takes entry 4
      mark = arrivals[g][21];
      sent = port_accepts[1];
      producer(1, 1 << g, 21, 21, first, first, 1000, 1);
      wait_accepts(1, sent + 1, 300, "older event of the pair");
      producer(2, 1 << g, 21, 21, second, second, 1000, 1);
      wait_cycles(spacing);
      cfg_out.push_back(make_config(1, g, 'h100 + y, 0, 2));
      mirror_write(g, 'h100 + y, 2);
      wait_cycles(150);
      config_write(g, 'h100 + y, 3);
      wait_cycles(150);
      if (arrivals[g][21] != mark)
        fail($sformatf("queue %0d.21, spacing %0d: the younger event passed the older one held for consumer %0d", g,
                       spacing, x));
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 8);
      drain();
      for (int q = 16; q < 22; q++)
        config_write_queue(g, q, depth, 0, 1, 0);
    endtask

    // a fresh atomic flow with no consumer room waits unbound, never on a consumer whose window is 0
    static task automatic fresh_flow();
      int g = flow_case[0][23:16];
      int q = flow_case[0][15:8];
      int filler = flow_case[0][7:0];
      int flow = flow_case[1];
      int closed = flow_case[2][23:16];
      int others = flow_case[2][15:8];
      int opened = flow_case[2][7:0];
      int mark;
      config_write_queue(g, q, depth, 0, 1, 1);
      config_write_queue(g, filler, depth, 0, 1, 0);
      consumers(1000, 0, 0);
      for (int k = 0; k < PORTS; k++) begin
        config_write(g, 'h100 + k, k == closed ? 0 : others);
        hold_stop[k] = 1;
      end
      config_barrier();
      mark = arrived(g, -1);
      producer(0, 1 << g, filler, filler, 0, 1023, 1000, flow_case[3]);
      wait_arrivals(g, -1, mark + flow_case[3], 2000, "filling the consumers with a window");
      wait_cycles(50);
      for (int k = 0; k < PORTS; k++)
        if (held_count[g][k] != (k == closed ? 0 : others))
          fail($sformatf("consumer %0d holds %0d filler events of partition %0d", k, held_count[g][k], g));
      mark = arrivals[g][q];
      producer(1, 1 << g, q, q, flow, flow, 1000, 1);
      wait_cycles(300);
      if (arrivals[g][q] != mark)
        fail("a fresh atomic flow was dispatched while no consumer had room");
      return_quota[opened] = 1;
      hold_stop[opened] = 0;
      wait_arrivals(g, q, mark + 1, 500, "a fresh atomic flow once one consumer has room");
      if (arrivals[g][q] == mark + 1 && flow_holder[g * FLOWS + flow] != int'(flow_case[5]))
        fail($sformatf("the fresh atomic flow went to consumer %0d, expected %0d", flow_holder[g * FLOWS + flow],
                       flow_case[5]));
      producer(2, 1 << g, q, q, flow, flow, 1000, 3);
      wait_cycles(100);
      for (int k = 0; k < PORTS; k++) begin
        hold_stop[k] = 0;
        return_quota[k] = -1;
      end
      drain();
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 8);
      config_write_queue(g, q, depth, 0, 1, 0);
    endtask

    // One event of each flow first to first + count - 1 goes into atomic queue q, first with consumers 0 to 3
    // closed and then with 4 to 7 closed. A flow still pinned to a closed consumer waits in the hold buffer, so
    // every event arrives only if no flow of the range is pinned.
    static task automatic probe_unpinned(int g, int q, int first, int count, string what);
      consumers(1000, 0, 2);
      for (int half = 0; half < 2; half++) begin
        int mark = arrivals[g][q];
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, k / 4 == half ? 0 : 8);
        config_barrier();
        for (int p = 0; p < PORTS; p++) begin
          int share = count / PORTS + (p < count % PORTS);
          if (share > 0) begin
            producer(p, 1 << g, q, q, first + p * (count / PORTS) + (p < count % PORTS ? p : count % PORTS), 0,
                     1000, share);
            gen_sequential[p] = 1;
          end
        end
        wait_arrivals(g, q, mark + count, 1500, $sformatf("%s, consumers %0d to %0d closed", what, 4 * half,
                                                          4 * half + 3));
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, 8);
        drain();
      end
    endtask

    // Fresh flows wait unbound in the hold buffer while every window is 0, and their retries run back to back.
    // When consumer k opens, each retry binds its flow exactly once, so every flow is free again after its event
    // is released. A k below 0 opens every consumer at once: with all eight hold entries parked, the last
    // entries then bind on consecutive retries, each result landing while the next entry's retry is in flight.
    static task automatic parked_flows(int g, int k, int count);
      int first = 700;
      int probe = count;
      int mark;
      bit atomic_before [$];
      for (int q = 0; q <= probe; q++) begin
        atomic_before.push_back(queue_atomic[g][q]);
        config_write_queue(g, q, depth, 0, 1, 1);
      end
      consumers(1000, 0, 2);
      for (int c = 0; c < PORTS; c++)
        config_write(g, 'h100 + c, 0);
      config_barrier();
      mark = arrived(g, -1);
      for (int i = 0; i < count; i++)
        producer(i, 1 << g, i, i, first + i, first + i, 1000, 1);
      wait_cycles(200);
      if (arrived(g, -1) != mark)
        fail($sformatf("parked flows: %0d events left while every window was 0", arrived(g, -1) - mark));
      for (int c = 0; c < PORTS; c++)
        if (k < 0 || c == k)
          config_write(g, 'h100 + c, 8);
      config_barrier();
      wait_arrivals(g, -1, mark + count, 1000, "parked flows once the consumers open");
      if (k >= 0 && consumer_arrivals[g][k] < count)
        fail($sformatf("parked flows: consumer %0d, the only one open, received %0d of %0d", k,
                       consumer_arrivals[g][k], count));
      drain();
      probe_unpinned(g, probe, first, count, "parked flows after their release");
      for (int q = 0; q <= probe; q++)
        config_write_queue(g, q, depth, 0, 1, atomic_before[q]);
      config_barrier();
    endtask

    // Every consumer holds about eight events of distinct flows from atomic queue source and returns four as
    // releases and the rest as forwards into the parallel queue target. A window of 16 leaves room for the binds
    // that meet in one cycle on the least-loaded consumer. Each port's release queue keeps the forwards'
    // release halves behind its releases, so the lane carries atomic releases alone while the forwards' enqueue
    // halves push their own decrements, and only the lane credits keep the flow-decrement queue from overflowing.
    static task automatic release_burst(int g, int source, int target);
      int first = 100;
      int count = 8 * PORTS;
      bit source_before = queue_atomic[g][source];
      bit target_before = queue_atomic[g][target];
      int mark = arrivals[g][source];
      consumers(1000, 0, 0);
      for (int k = 0; k < PORTS; k++) begin
        config_write(g, 'h100 + k, 16);
        hold_stop[k] = 1;
      end
      config_write_queue(g, source, depth, 0, 1, 1);
      config_write_queue(g, target, depth, 0, 1, 0);
      config_barrier();
      for (int p = 0; p < PORTS; p++) begin
        producer(p, 1 << g, source, source, first + 8 * p, 0, 1000, 8);
        gen_sequential[p] = 1;
      end
      wait_arrivals(g, source, mark + count, 3000, "filling every window with atomic flows");
      for (int k = 0; k < PORTS; k++) begin
        if (held[k][g].size() < 4)
          fail($sformatf("release burst: consumer %0d holds %0d events, at least 4 expected", k, held[k][g].size()));
        for (int i = 0; i < held[k][g].size(); i++)
          rec_target[held[k][g][i]] = i < 4 ? -1 : target;
      end
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 0;
      drain();
      probe_unpinned(g, source, first, count, "flows after a burst of releases and forwards");
      config_write_queue(g, source, depth, 0, 1, source_before);
      config_write_queue(g, target, depth, 0, 1, target_before);
      config_barrier();
    endtask

    static task automatic run_bypass();
      clear_forwards();
      consumers(1000, 0, 2);

      // a queue holding one event takes back-to-back events at every spacing
      for (int gap = 0; gap < 14; gap++) begin
        int g = gap % GROUPS;
        int q = 2 * gap;
        int mark = arrivals[g][q];
        producer(0, 1 << g, q, q, gap, gap, 1000, 1);
        wait_cycles(gap);
        for (int p = 1; p < 5; p++)
          producer(p, 1 << g, q, q, gap, gap, 1000, 1);
        wait_arrivals(g, q, mark + 5, 400, $sformatf("back-to-back events, spacing %0d", gap));
        wait_cycles(20);
      end

      // two ports streaming into one queue keep it near empty
      producer(2, 4'b0010, 9, 9, 0, 1023, 1000, 300);
      producer(3, 4'b0010, 9, 9, 0, 1023, 1000, 300);
      producer(4, 4'b1000, 9, 9, 0, 1023, 600, 300);
      drain();

      // events into an empty virtual queue, alone and in short trains. A release of the port may delay the
      // first event, so the second is set up only once the first has left.
      for (int spacing = 1; spacing < 6; spacing++)
        for (int p = 0; p < PORTS; p++) begin
          int g = (p + spacing) % GROUPS;
          int mark = arrivals[g][p];
          int sent = port_accepts[p];
          producer(p, 1 << g, p, p, spacing, spacing, 1000, 1);
          wait_accepts(p, sent + 1, 300, "first event into an empty virtual queue");
          wait_cycles(spacing - 1);
          producer(p, 1 << g, p, p, spacing, spacing, 1000, 1);
          wait_arrivals(g, p, mark + 2, 300, $sformatf("empty virtual queue, spacing %0d", spacing));
        end
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, queues - 1, 0, 1023, 60, 40);
      drain();
      final_checks();
    endtask

    static task automatic run_egress();
      int reads = 0;
      bit done = 0;
      clear_forwards();
      stage_forwards(0, 8, 8);
      for (int k = 0; k < PORTS; k++) begin
        cons_rate[k] = 300 + 90 * k;
        hold_min[k] = 0;
        hold_max[k] = 12;
        hold_stop[k] = 0;
        return_gap[k] = 0;
      end
      cons_rate[0] = 500;
      for (int p = 0; p < PORTS; p++)
        producer(p, 4'b1111, 0, 7, 0, 255, 400, -1);
      fork
        begin
          wait_cycles(4000);
          done = 1;
        end
        while (!done) begin
          logic [31:0] data;
          int g = reads % GROUPS;
          int k = (reads / GROUPS) % PORTS;
          config_read(g, 'h300 + k, data);
          if (data > 31)
            fail($sformatf("window_count %0d.%0d read %0d in traffic", g, k, data));
          config_read(g, 'h200 + k, data);
          if (data > depth)
            fail($sformatf("queue_count %0d.%0d read %0d in traffic", g, k, data));
          reads += 2;
        end
      join
      note($sformatf("%0d config reads competed with traffic on consumer port 0", reads));
      $display("FIGURE config_read_worst_cycles %0d", read_worst);
      if (reads < 50)
        fail($sformatf("only %0d config reads answered in traffic", reads));
      traffic_off();
      drain();
      single_port();
      response_behind_departure();
      stalled_beside_ready();
      final_checks();
    endtask

    // each consumer port alone: the other windows are closed, so all four partitions serve it. Its buffer counts
    // a departure in the cycle it happens, so it never runs dry while the consumer stalls now and then.
    static task automatic single_port();
      int window = 400;
      consumers(1000, 0, 0);
      for (int k = 0; k < PORTS; k++) begin
        int taken;
        int ready;
        for (int g = 0; g < GROUPS; g++)
          for (int c = 0; c < PORTS; c++)
            config_write(g, 'h100 + c, c == k ? 31 : 0);
        config_barrier();
        cons_rate[k] = 800;
        for (int p = 0; p < PORTS; p++)
          producer(p, 4'b1111, 16, 23, 0, 1023, 1000, -1, 1);
        wait_cycles(200);
        taken = 0;
        for (int g = 0; g < GROUPS; g++)
          taken -= consumer_arrivals[g][k];
        ready = ready_cycles[k];
        wait_cycles(window);
        for (int g = 0; g < GROUPS; g++)
          taken += consumer_arrivals[g][k];
        ready = ready_cycles[k] - ready;
        note($sformatf("consumer %0d alone: %0d events in %0d cycles, ready in %0d", k, taken, window, ready));
        if (taken < ready - 2)
          fail($sformatf("consumer %0d alone took %0d events in %0d cycles in which it was ready", k, taken, ready));
        cons_rate[k] = 1000;
        traffic_off();
        drain();
      end
      for (int g = 0; g < GROUPS; g++)
        for (int c = 0; c < PORTS; c++)
          config_write(g, 'h100 + c, 8);
    endtask

    // port 0's buffer full of read responses and one more read: the consumer takes the head in a chosen cycle,
    // stalls one cycle, then takes every cycle. A departure frees its entry in the cycle it happens, so the last
    // response comes out as soon as its read and the entries ahead of it allow.
    static task automatic response_behind_departure();
      int entries = block_case[11];
      int tag;
      int idle;
      logic [31:0] data;
      cons_rate[0] = 1000;
      read_start(TOP, 'h040, tag);
      read_wait(tag, data);
      idle = resp_cycle[tag] - tag_start[tag];

      for (int offset = 0; offset <= idle + 2; offset++) begin
        int ahead [$];
        int left;
        int expected;
        cons_rate[0] = 0;
        for (int i = 0; i < entries; i++) begin
          read_start(TOP, 'h040, tag);
          ahead.push_back(tag);
        end
        wait_sent();
        wait_cycles(entries * idle);
        if (cons_valid[0] !== 1'b1)
          fail("port 0 shows no read response while its consumer stalls");

        read_start(TOP, 'h040, tag);
        repeat (offset)
          ready_plan[0].push_back(0);
        ready_plan[0].push_back(1);
        ready_plan[0].push_back(0);
        cons_rate[0] = 1000;
        read_wait(tag, data);
        foreach (ahead[i])
          read_wait(ahead[i], data);

        left = resp_cycle[ahead[0]];
        expected = tag_start[tag] + idle;
        if (expected < left + entries + 1)
          expected = left + entries + 1;
        if (resp_cycle[tag] != expected)
          fail($sformatf("read behind a full port 0 answered in %0d cycles, expected %0d (head left at %0d, idle %0d)",
                         resp_cycle[tag] - tag_start[tag], expected - tag_start[tag], left - tag_start[tag], idle));
      end
      note($sformatf("read responses behind a full port 0 at %0d offsets; an idle read takes %0d cycles", idle + 3,
                     idle));
    endtask

    // Consumer 5 stalls with its output path full beside consumer 2, which is ready, in one partition that keeps
    // asking for port 5. An event of consumer 2's window reaches the pins and comes back as a release within twice
    // the idle latency limit (40 cycles), and the output queue and the grants shared with port 5 add at most two
    // cycles for each of its 8 events. The window therefore comes round within 56 cycles, and every span of 100
    // cycles must hold at least one window of events.
    static task automatic stalled_beside_ready();
      int g = 1;
      int stalled = 5;
      int ready = 2;
      int window = 8;
      int span = 100;
      int spans = 5;
      int senders [4] = '{0, 1, 3, 4};
      bit filled = 0;
      int counts [$];
      string listed = "";
      logic [31:0] data;

      consumers(1000, 0, 0);
      for (int c = 0; c < PORTS; c++)
        config_write(g, 'h100 + c, c == stalled || c == ready ? window : 0);
      config_barrier();
      cons_rate[stalled] = 0;
      foreach (senders[i])
        producer(senders[i], 1 << g, 16, 23, 0, 1023, 1000, -1);

      // stalled path full: the buffer and at least one event behind it
      for (int tries = 0; tries < 40 && !filled; tries++) begin
        config_read(g, 'h300 + stalled, data);
        filled = int'(data) > int'(block_case[11]) && cons_valid[stalled] === 1'b1;
      end
      if (!filled)
        fail($sformatf("consumer %0d stalled but holds only %0d events of partition %0d", stalled, data, g));

      for (int s = 0; s < spans; s++) begin
        int mark = consumer_arrivals[g][ready];
        wait_cycles(span);
        counts.push_back(consumer_arrivals[g][ready] - mark);
      end
      foreach (counts[s])
        listed = {listed, $sformatf(" %0d", counts[s])};
      note($sformatf("consumer %0d beside stalled consumer %0d, events in spans of %0d cycles:%s", ready, stalled,
                     span, listed));
      foreach (counts[s])
        if (counts[s] < window)
          fail($sformatf("consumer %0d took %0d events in span %0d of %0d cycles beside stalled consumer %0d, %0d expected",
                         ready, counts[s], s, span, stalled, window));

      cons_rate[stalled] = 1000;
      traffic_off();
      drain();
      for (int c = 0; c < PORTS; c++)
        config_write(g, 'h100 + c, 8);
    endtask

    static task automatic run_registers();
      int rows = register_case[0];
      for (int i = 0; i < rows; i++) begin
        int action = register_case[1 + 4 * i][31:24];
        int target = register_case[1 + 4 * i][23:16];
        int address = register_case[1 + 4 * i][15:0];
        logic [31:0] data = register_case[2 + 4 * i];
        logic [31:0] expected = register_case[3 + 4 * i];
        logic [31:0] mask = register_case[4 + 4 * i];
        if (action != 1)
          config_write(target, address, data);
        if (action != 3)
          expect_read(target, address, expected, mask, $sformatf("register row %0d", i));
      end
    endtask

    // fewest and most picks of the chosen members over any run of length picks of weighted round robin
    static function automatic void pick_range(int members [$], int weights [$], bit chosen [$], int length,
                                              output int low, output int high);
      int round = 0;
      foreach (weights[i])
        round += weights[i] == 0 ? 1 : weights[i];
      low = length;
      high = 0;
      foreach (members[first]) begin
        int pointer = members[first];
        int deficit [$];
        int sum [$];
        foreach (members[i])
          deficit.push_back(0);
        sum.push_back(0);
        for (int n = 0; n < round + length; n++) begin
          int pick = -1;
          int best = queues;
          bit empty = 1;
          foreach (members[i])
            if (deficit[i] > 0)
              empty = 0;
          if (empty)
            foreach (members[i])
              deficit[i] = weights[i] == 0 ? 1 : weights[i];
          foreach (members[i]) begin
            int distance = (members[i] - pointer + queues) % queues;
            if (deficit[i] > 0 && distance < best) begin
              best = distance;
              pick = i;
            end
          end
          deficit[pick]--;
          pointer = (members[pick] + 1) % queues;
          sum.push_back(sum[n] + int'(chosen[pick]));
        end
        for (int s = 0; s < round; s++) begin
          int count = sum[s + length] - sum[s];
          if (count < low)
            low = count;
          if (count > high)
            high = count;
        end
      end
    endfunction

    // every window of picks arrivals after the settling span against the exact range of the scheduling rule
    static task automatic check_share_windows(int g, int base, int count, int picks);
      int level = 8;
      int members [$];
      int weights [$];
      int round = 0;
      int settle;
      int waited = 0;
      for (int i = 0; i < count; i++) begin
        logic [31:0] row = schedule_case[base + 3 + 2 * i];
        if (row[23:16] < level)
          level = row[23:16];
      end
      for (int i = 0; i < count; i++) begin
        logic [31:0] row = schedule_case[base + 3 + 2 * i];
        if (row[23:16] == level) begin
          members.push_back(row[31:24]);
          weights.push_back(row[15:8]);
          round += row[15:8] == 0 ? 1 : row[15:8];
        end
      end

      // one round lets a reload made before every queue was eligible run out
      settle = round + 2 * ARRIVAL_SHIFT;
      while (share_trace.size() < settle + round + picks && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      share_group = -1;
      if (share_trace.size() < settle + round + picks) begin
        fail($sformatf("scheduler windows: %0d of %0d events arrived in %0d cycles", share_trace.size(),
                       settle + round + picks, waited));
        return;
      end

      for (int i = 0; i < count; i++) begin
        logic [31:0] row = schedule_case[base + 3 + 2 * i];
        int q = row[31:24];
        int low = 0;
        int high = 0;
        int fewest = picks;
        int most = 0;
        int in_window = 0;
        if (row[23:16] == level) begin
          bit self [$];
          bit rest [$];
          int self_low;
          int self_high;
          int rest_low;
          int rest_high;
          foreach (members[m]) begin
            self.push_back(members[m] == q);
            rest.push_back(members[m] != q);
          end

          // the arrivals of a window hold every pick of the inner run and lie within the outer run
          pick_range(members, weights, self, picks - 2 * ARRIVAL_SHIFT, self_low, self_high);
          low = self_low;
          pick_range(members, weights, self, picks + 2 * ARRIVAL_SHIFT, self_low, self_high);
          high = self_high;
          pick_range(members, weights, rest, picks - 2 * ARRIVAL_SHIFT, rest_low, rest_high);
          if (picks - rest_low < high)
            high = picks - rest_low;
          pick_range(members, weights, rest, picks + 2 * ARRIVAL_SHIFT, rest_low, rest_high);
          if (picks - rest_high > low)
            low = picks - rest_high;
        end

        for (int s = settle; s < share_trace.size(); s++) begin
          if (share_trace[s] == q)
            in_window++;
          if (s >= settle + picks && share_trace[s - picks] == q)
            in_window--;
          if (s >= settle + picks - 1) begin
            if (in_window < fewest)
              fewest = in_window;
            if (in_window > most)
              most = in_window;
          end
        end
        note($sformatf("partition %0d queue %0d: %0d to %0d in every window of %0d arrivals, rule allows %0d to %0d",
                       g, q, fewest, most, picks, low, high));
        if (fewest < low || most > high)
          fail($sformatf("scheduler: queue %0d.%0d got %0d to %0d in windows of %0d arrivals, allowed %0d to %0d", g,
                         q, fewest, most, picks, low, high));
      end
    endtask

    static task automatic run_schedule(int base, output int next);
      int g = schedule_case[base];
      int count = schedule_case[base + 1];
      int picks = schedule_case[base + 2];
      int start [MAX_QUEUES];
      int seen;
      int total;
      clear_forwards();
      consumers(1000, 0, 0);
      for (int i = 0; i < count; i++) begin
        logic [31:0] row = schedule_case[base + 3 + 2 * i];
        config_write(g, row[31:24], depth | 32'(row[23:16]) << 8 | 32'(row[15:8]) << 16);
      end
      // fill every queue with its windows closed, then open them: all queues stay backlogged from then on
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 0);
      config_barrier();
      for (int i = 0; i < count; i++) begin
        logic [31:0] row = schedule_case[base + 3 + 2 * i];
        for (int p = 0; p < PORTS; p++)
          if (row[p])
            producer(p, 1 << g, row[31:24], row[31:24], 0, 1023, 1000, -1);
      end
      wait_cycles(300);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 31);
      wait_arrivals(g, -1, arrivals_group[g] + 150, 3000, "scheduler warm-up");
      for (int q = 0; q < MAX_QUEUES; q++)
        start[q] = arrivals[g][q];
      seen = arrivals_group[g];
      share_trace.delete();
      share_group = g;
      wait_arrivals(g, -1, seen + picks, 5000, "scheduler shares");
      for (int i = 0; i < count; i++) begin
        logic [31:0] row = schedule_case[base + 3 + 2 * i];
        int q = row[31:24];
        int weight = row[15:8] == 0 ? 1 : row[15:8];
        int expected = schedule_case[base + 4 + 2 * i];
        int got = arrivals[g][q] - start[q];
        int slack = expected == 0 ? 0 : weight + 3;
        note($sformatf("partition %0d queue %0d priority %0d weight %0d: %0d of %0d, model %0d", g, q, row[23:16],
                       row[15:8], got, picks, expected));
        if (got < expected - slack || got > expected + slack)
          fail($sformatf("scheduler: queue %0d.%0d got %0d of %0d, model expects %0d", g, q, got, picks, expected));
      end
      check_share_windows(g, base, count, picks);
      traffic_off();
      drain();
      for (int i = 0; i < count; i++) begin
        logic [31:0] row = schedule_case[base + 3 + 2 * i];
        config_write(g, row[31:24], depth | 1 << 16);
      end
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 8);
      next = base + 3 + 2 * count;
    endtask

    // queue high at priority 4 fills under closed windows and is kept backlogged once they open. A lone event of
    // queue low at priority 6 then waits until high is empty.
    static task automatic strict_levels(int g, int high, int low);
      int wait_limit = 150;
      int lone;
      int mark;
      clear_forwards();
      consumers(1000, 0, 0);
      config_write_queue(g, high, depth, 4, 1, 0);
      config_write_queue(g, low, depth, 6, 1, 0);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, 0);
      config_barrier();
      for (int p = 1; p < PORTS; p++)
        producer(p, 1 << g, high, high, 0, 1023, 1000, -1);
      wait_cycles(100);
      for (int k = 0; k < PORTS; k++)
        config_write(g, 'h100 + k, block_case[4]);
      wait_cycles(100);

      send_event(0, g, low, 0, lone, "strict priority");
      mark = arrivals[g][high];
      wait_cycles(wait_limit);
      note($sformatf("partition %0d: %0d events of queue %0d at priority 4 passed a lone event of queue %0d at priority 6 in %0d cycles",
                     g, arrivals[g][high] - mark, high, low, wait_limit));
      if (rec_state[lone] != IN_BLOCK)
        fail($sformatf("strict priority: event %0d of queue %0d.%0d at priority 6 reached consumer %0d %0d cycles after its transfer, while queue %0d.%0d at priority 4 stayed backlogged",
                       lone, g, low, rec_consumer[lone], rec_arrived[lone] - rec_born[lone], g, high));
      traffic_off();
      drain();
      config_write_queue(g, high, depth, 0, 1, 0);
      config_write_queue(g, low, depth, 0, 1, 0);
      config_barrier();
    endtask

    // A write, then a read transferred spacing cycles after it, or with spacing 0 two cycles after it behind a
    // read of the id register. Both go on producer port 0, with the configuration unit idle before the write.
    static task automatic read_after_write(int target, int address, logic [31:0] data, int read_target,
                                           int read_address, logic [31:0] expected, int spacing, string what);
      logic [31:0] value;
      int between;
      int tag;
      int sent;
      string gap = "behind one other packet";
      if (spacing == 1)
        gap = "1 cycle";
      else if (spacing > 1)
        gap = $sformatf("%0d cycles", spacing);
      @(posedge clk);
      cfg_out.push_back(make_config(1, target, address, 0, data));
      mirror_write(target, address, data);
      @(posedge clk);
      sent = config_last;
      if (spacing == 0)
        read_start(TOP, 'h040, between);
      else
        repeat (spacing - 1) @(posedge clk);
      read_start(read_target, read_address, tag);
      if (spacing == 0) begin
        read_wait(between, value);
        if (value !== block_case[2])
          fail($sformatf("id register read between a write and a read gave %h", value));
      end
      read_wait(tag, value);
      if (tag_start[tag] - sent != (spacing == 0 ? 2 : spacing))
        fail($sformatf("bench: read of %s sent %0d cycles after the write, %s planned", what, tag_start[tag] - sent,
                       gap));
      if (value !== expected)
        fail($sformatf("%s read %s after a write of %0d.%03h gave %h, expected %h", what, gap, target, address, value,
                       expected));
    endtask

    // every register that the configuration unit writes and reads back, read 1 to 4 cycles after a write and
    // behind one other packet: the written register, then the same register of another port or partition
    static task automatic read_after_write_all();
      int targets [$];
      int addresses [$];
      int partners [$];
      string names [$];
      logic [31:0] current [$];
      int spacings [5] = '{1, 2, 3, 4, 0};
      int first;
      watchdog += 40000;

      // pools, drop_count, then queue_config and window of each partition
      for (int p = 0; p < PORTS; p++)
        for (int g = 0; g < GROUPS; g++) begin
          targets.push_back(TOP);
          addresses.push_back(4 * p + g);
          partners.push_back(4 * ((p + 1) % PORTS) + g);
          names.push_back($sformatf("pool %0d.%0d", p, g));
        end
      targets.push_back(TOP);
      addresses.push_back('h041);
      partners.push_back(0);
      names.push_back("drop_count");
      first = targets.size();
      for (int g = 0; g < GROUPS; g++) begin
        for (int q = 0; q < queues; q++) begin
          targets.push_back(g);
          addresses.push_back(q);
          names.push_back($sformatf("queue_config %0d.%0d", g, q));
        end
        for (int k = 0; k < PORTS; k++) begin
          targets.push_back(g);
          addresses.push_back('h100 + k);
          names.push_back($sformatf("window %0d.%0d", g, k));
        end
      end
      for (int i = 0; i < GROUPS * (queues + PORTS); i++)
        partners.push_back(first + (i + queues + PORTS) % (GROUPS * (queues + PORTS)));

      // a known value in each
      for (int i = 0; i < targets.size(); i++) begin
        logic [31:0] data = register_value(targets[i], addresses[i], 0);
        logic [31:0] mask;
        logic [31:0] value;
        config_write(targets[i], addresses[i], data);
        read_back_value(targets[i], addresses[i], data, value, mask);
        current.push_back(value);
      end
      config_barrier();

      for (int i = 0; i < targets.size(); i++)
        foreach (spacings[s]) begin
          int j = partners[i];
          logic [31:0] data;
          logic [31:0] mask;
          logic [31:0] value;
          bit drops = addresses[i] == 'h041 && targets[i] == TOP;
          if (drops) begin
            forced[3].push_back(make_config(0, TOP, 'h040, 1, 0));
            drops_expected++;
            wait_cycles(8);
          end
          data = register_value(targets[i], addresses[i], current[i]);
          read_back_value(targets[i], addresses[i], data, value, mask);
          read_after_write(targets[i], addresses[i], data, targets[i], addresses[i], value, spacings[s], names[i]);
          current[i] = value;
          if (drops) begin
            forced[3].push_back(make_config(0, TOP, 'h040, 1, 0));
            drops_expected++;
            wait_cycles(8);
          end
          data = register_value(targets[i], addresses[i], current[i]);
          read_back_value(targets[i], addresses[i], data, value, mask);
          read_after_write(targets[i], addresses[i], data, targets[j], addresses[j], current[j], spacings[s],
                           $sformatf("%s beside %s", names[j], names[i]));
          current[i] = value;
        end

      // reset values back
      for (int p = 0; p < PORTS; p++)
        for (int g = 0; g < GROUPS; g++)
          config_write(TOP, 4 * p + g, block_case[3]);
      for (int g = 0; g < GROUPS; g++) begin
        for (int q = 0; q < queues; q++)
          config_write_queue(g, q, depth, 0, 1, 0);
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, block_case[4]);
      end
      config_barrier();
    endtask

    // a legal value for a register that differs from the one it holds; any data clears drop_count
    static function automatic logic [31:0] register_value(int target, int address, logic [31:0] held);
      logic [31:0] data;
      do begin
        if (target == TOP)
          data = 32'(random32() & 32'hFFFF);
        else if (address < queues)
          data = 32'(range(0, depth)) | 32'(range(0, 7)) << 8 | 32'(range(0, 255)) << 16 | 32'(range(0, 1)) << 24;
        else
          data = 32'(range(0, 31));
      end while (data == held && !(target == TOP && address == 'h041));
      return data;
    endfunction

    static task automatic run_config();
      logic [31:0] data;
      int base;
      int id;
      int mark;
      clear_forwards();
      consumers(1000, 0, 4);
      check_id();
      run_registers();

      // a read queued right behind a write to the same partition answers with the written value
      for (int g = 0; g < GROUPS; g++) begin
        int tag;
        cfg_out.push_back(make_config(1, g, 'h105, 0, 32'(3 + g)));
        mirror_write(g, 'h105, 32'(3 + g));
        read_start(g, 'h105, tag);
        read_wait(tag, data);
        if (data !== 32'(3 + g))
          fail($sformatf("read of window 5 of partition %0d right behind its write gave %h, expected %h", g, data,
                         3 + g));
        config_write(g, 'h105, 8);
      end
      config_barrier();

      // a read in the cycles right after a write of every register
      read_after_write_all();

      // drops: a config packet off port 0, and an event without room
      forced[3].push_back(make_config(0, TOP, 'h040, 9, 0));
      drops_expected++;
      config_write(0, 30, 0 | 1 << 16);
      config_barrier();
      producer(7, 4'b0001, 30, 30, 0, 0, 1000, 20);
      begin
        int waited = 0;
        while (prod_room_new[28] === 1'b1 && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        if (prod_room_new[28] === 1'b1)
          fail("virtual queue of port 7 never filled");
      end
      note($sformatf("port 7 sent %0d events into a closed queue before its room bit fell", port_accepts[7]));
      wait_cycles(50);
      if (port_accepts[7] != int'(block_case[16]) || prod_room_new[28] !== 1'b0)
        fail($sformatf("port 7: %0d events into a closed queue, room bit %b; its virtual queue and slot hold %0d",
                       port_accepts[7], prod_room_new[28], block_case[16]));
      id = next_id++;
      rec_state[id] = DROPPED;
      forced[7].push_back(make_event(OP_NEW, 0, 30, 0, 7, 0, payload_of(id)));
      drops_expected++;
      wait_cycles(20);
      expect_read(TOP, 'h041, drops_expected, 32'hFFFF, "drop_count");
      config_write(TOP, 'h041, 0);
      expect_read(TOP, 'h041, 0, 32'hFFFF, "drop_count cleared by a write");
      config_write(0, 30, depth | 1 << 16);
      drain();

      // queue numbers out of range are dropped at ingress and counted
      for (int i = 0; i < drop_case[0]; i++) begin
        logic [31:0] row = drop_case[1 + i];
        id = next_id++;
        rec_state[id] = DROPPED;
        forced[row[31:24]].push_back(make_event(row[23:16], row[15:8], row[7:0], 5, row[31:24], 0, payload_of(id)));
      end
      wait_cycles(40);
      drops_expected += drop_case[1 + drop_case[0]];
      expect_read(TOP, 'h041, drops_expected, 32'hFFFF, "drop_count after queue numbers out of range");
      for (int k = 0; k < PORTS; k++)
        for (int g = 0; g < GROUPS; g++)
          expect_read(g, 'h300 + k, 0, 32'h1F, "window_count after forwards out of range");

      // pool written for an idle producer while others run
      begin
        int g = pool_case[0];
        int q = pool_case[1];
        int p = pool_case[2];
        for (int o = 0; o < 5; o++)
          producer(o, 4'b1011, 0, queues - 1, 0, 1023, 500, -1);
        config_write(TOP, 4 * p + g, pool_case[3]);
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, 0);
        config_barrier();
        producer(p, 1 << g, q, q, 0, 1023, 1000, pool_case[4]);
        wait_cycles(400);
        expect_read(g, 'h200 + q, pool_case[5], 32'h3F, "queue_count behind a written pool");
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, 8);
        drain();
        expect_read(TOP, 4 * p + g, pool_case[6], 32'hFFFF, "pool after the drain");
      end

      // window lowered in traffic: the other consumers stay full, so consumer 4 gets what its window allows
      consumers(1000, 2, 6);
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 1;
      for (int p = 0; p < 4; p++)
        producer(p, 4'b1000, 0, queues - 1, 0, 1023, 400, -1);
      for (int k = 0; k < PORTS; k++)
        wait_held(3, k, 8, 2000, "window fill");
      config_write(3, 'h104, 2);
      config_barrier();
      wait_cycles(300);
      if (held_count[3][4] != 8)
        fail($sformatf("consumer 4 holds %0d after the window fell to 2", held_count[3][4]));
      mark = consumer_arrivals[3][4];
      return_gap[4] = 40;
      hold_stop[4] = 0;
      wait_cycles(1500);
      note($sformatf("consumer 4 took %0d events under a window of 2", consumer_arrivals[3][4] - mark));
      if (consumer_arrivals[3][4] - mark < 10)
        fail($sformatf("consumer 4 took %0d events after its window fell to 2", consumer_arrivals[3][4] - mark));
      drain();
      config_write(3, 'h104, 8);

      // a window above 16 fills to its value while the other consumers stay full at 8
      config_write(1, 'h102, 20);
      config_barrier();
      consumers(1000, 2, 6);
      for (int k = 0; k < PORTS; k++)
        hold_stop[k] = 1;
      for (int p = 0; p < 4; p++)
        producer(p, 4'b0010, 0, queues - 1, 0, 1023, 400, -1);
      for (int k = 0; k < PORTS; k++)
        wait_held(1, k, k == 2 ? 20 : 8, 2000, "window fill");
      wait_cycles(200);
      if (held_count[1][2] != 20)
        fail($sformatf("consumer 2 holds %0d under a window of 20", held_count[1][2]));
      expect_read(1, 'h302, 20, 32'h1F, "window_count at a window of 20");
      drain();
      config_write(1, 'h102, 8);

      // strict priority and weighted shares against the model
      base = 1;
      for (int s = 0; s < schedule_case[0]; s++)
        run_schedule(base, base);
      strict_levels(2, 20, 11);

      // a pool far from its reset value borrows and carries through every bit
      config_write(TOP, 4 * 3 + 1, 32'h8000);
      config_barrier();
      producer(3, 4'b0010, 0, 7, 0, 1023, 1000, 40);
      drain();

      // drop_count saturates: config packets off port 0 on seven ports every cycle
      config_write(TOP, 'h041, 0);
      drop_flood = 1;
      while (drops_expected < int'(block_case[12]) + 200)
        @(posedge clk);
      drop_flood = 0;
      wait_cycles(20);
      expect_read(TOP, 'h041, block_case[12], 32'hFFFF_FFFF, "drop_count at saturation");
      config_write(TOP, 'h041, 0);
      expect_read(TOP, 'h041, 0, 32'hFFFF_FFFF, "drop_count cleared after saturation");
      final_checks();
    endtask

    static task automatic run_random();
      int seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      void'(random32());
      random_setup();
      for (int phase = 0; phase < 6; phase++) begin
        wait_cycles(800);
        for (int k = 0; k < PORTS; k++)
          if (chance(200))
            hold_stop[k] = !hold_stop[k];
        if (chance(500)) begin
          int g = range(0, 3);
          int k = range(0, 7);
          config_write(g, 'h100 + k, range(1, 31));
        end

        // a core reset in the middle: everything in the block is lost, the configuration returns to reset
        if (phase == 2) begin
          for (int p = 0; p < PORTS; p++)
            poison_on[p] = 1;
          core_reset(range(1, 6));
          traffic_off();
          wait_ready(2000);
          for (int p = 0; p < PORTS; p++)
            poison_on[p] = 0;
          random_setup();
        end
      end
      for (int g = 0; g < GROUPS; g++)
        for (int q = 0; q < queues; q++)
          config_write_queue(g, q, depth, 7 - q * 8 / queues, 1, queue_atomic[g][q]);
      final_checks();
    endtask

    static task automatic random_setup();
      clear_forwards();
      // forwards go to a later band of queues, which has a higher priority, only into parallel queues and at most
      // once within a group; a queue that receives them may relay to a queue of a later group
      for (int g = 0; g < GROUPS; g++) begin
        bit receives [MAX_QUEUES];
        for (int q = 0; q < queues; q++)
          receives[q] = 0;
        for (int q = 0; q < queues; q++) begin
          int next = (q * 8 / queues + 1) * queues / 8;
          if (!receives[q] && next < queues && chance(400)) begin
            fwd_map[g][q] = range(next, queues - 1);
            receives[fwd_map[g][q]] = 1;
          end
        end
        for (int q = 0; q < queues; q++)
          if (receives[q] && g + 1 < GROUPS && chance(300))
            relay_map[g][q] = range(g + 1, GROUPS - 1) << 8 | range(0, queues - 1);
        for (int q = 0; q < queues; q++) begin
          int level = 7 - q * 8 / queues;
          bit atomic = !receives[q] && chance(300);
          int weight = range(0, 6);
          int limit = range(1, depth + 2);
          config_write_queue(g, q, limit, level, weight, atomic);
        end
        for (int k = 0; k < PORTS; k++)
          config_write(g, 'h100 + k, range(1, 31));
      end
      config_barrier();
      for (int k = 0; k < PORTS; k++) begin
        cons_rate[k] = range(400, 1000);
        hold_min[k] = 0;
        hold_max[k] = range(0, 40);
        hold_stop[k] = 0;
        return_gap[k] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        bit rotate = chance(500);
        int rate = range(100, 1000);
        int flows = range(0, 1023);
        int groups = range(1, 15);
        producer(p, groups, 0, queues - 1, 0, flows, rate, -1, rotate);
      end
    endtask

  endclass

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (engine_on) begin
      logic [7:0] valid;
      logic [511:0] words;
      logic [7:0] readies;
      bench::engine_step(valid, words, readies);
      prod_valid = valid;
      prod_event = words;
      cons_ready = readies;
    end

  // core reset: asserted between clock edges, held for reset_cycles edges, released between edges
  initial begin
    rst_n = 0;
    forever begin
      @(posedge clk);
      if (reset_cycles > 0) begin
        #(period_ns * 0.37);
        rst_n = 0;
        ready_state = READY_RESET;
        reset_asserted = cycle;
        while (reset_cycles > 0) begin
          @(posedge clk);
          reset_cycles--;
        end
        #(period_ns * 0.21);
        rst_n = 1;
        reset_released = cycle;
      end
    end
  end

  // clocks and watchdog
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1198;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    if (cycle == watchdog) begin
      bench::fail($sformatf("watchdog after %0d cycles", watchdog));
      bench::report_state();
      $display("BENCH FAIL");
      $finish;
    end

  // setup
  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test))
      test = "none";
    $readmemh("tests/cases/block.hex", block_case);
    $readmemh("tests/cases/registers.hex", register_case);
    $readmemh("tests/cases/tap.hex", tap_case);
    $readmemh("tests/cases/schedule.hex", schedule_case);
    $readmemh("tests/cases/pools.hex", pool_case);
    $readmemh("tests/cases/limits.hex", limit_case);
    $readmemh("tests/cases/drops.hex", drop_case);
    $readmemh("tests/cases/mbist.hex", mbist_case);
    $readmemh("tests/cases/flows.hex", flow_case);
    queues = block_case[0];
    depth = block_case[1];
    ir_bits = tap_case[0];
    ir_capture = tap_case[1];
    ir_idcode = tap_case[2];
    ir_mbist = tap_case[3];
    ir_bypass = tap_case[4];
    ir_unused = tap_case[5];
    idcode = tap_case[6];
    dr_bits = tap_case[7];
    start_lsb = tap_case[8];
    done_lsb = tap_case[9];
    fail_lsb = tap_case[10];
    if ($isunknown(block_case[0]) || $isunknown(block_case[19]) || $isunknown(tap_case[10])
        || $isunknown(limit_case[0]) || $isunknown(drop_case[0]) || $isunknown(mbist_case[0])
        || $isunknown(flow_case[5]))
      begin
        $display("ERROR expected values missing: run the model's generator");
        $display("BENCH FAIL");
        $finish;
      end
    if (block_case[10] != CHAINS) begin
      $display("ERROR the bench drives %0d scan chains, the cases %0d", CHAINS, block_case[10]);
      $display("BENCH FAIL");
      $finish;
    end
    if (queues < 16 || queues > 48) begin
      $display("ERROR cases written for %0d queues: run the model's generator", queues);
      $display("BENCH FAIL");
      $finish;
    end

    bench::init_state();
    bench::clear_forwards();
    bench::consumers(1000, 0, 0);

    case (test)
      "capacity": watchdog = 80000;
      "workload": watchdog = 30000;
      "latency": watchdog = 15000;
      "mbist": watchdog = 60000;
      "resets": watchdog = 60000;
      default: watchdog = 50000;
    endcase

    bench::start_block();
    bench::check_id();
    case (test)
      "capacity": bench::run_capacity();
      "workload": bench::run_workload();
      "latency": bench::run_latency();
      "mbist": bench::run_mbist();
      "resets": bench::run_resets();
      "deadlock": bench::run_deadlock();
      "limits": bench::run_limits();
      "atomic": bench::run_atomic();
      "bypass": bench::run_bypass();
      "egress": bench::run_egress();
      "config": bench::run_config();
      "random": bench::run_random();
      default: bench::fail($sformatf("unknown test '%s'", test));
    endcase
    bench::finish_run();
  end

endmodule
