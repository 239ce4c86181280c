module qgroup_scheduler
  import evsched_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [QUEUES-1:0]       enqueue_hit,
  input  logic [QUEUES-1:0]       blocked,
  input  logic [QUEUES-1:0]       forward_waiting,
  input  logic                    permit,
  input  logic                    permit_pressed,
  input  logic [QUEUES-1:0][7:0]  level,
  input  logic [QUEUES-1:0][7:0]  weight,
  output logic                    pick_next,
  output logic                    pick_valid,
  output logic [QUEUES-1:0]       pick,
  output logic [QUEUES-1:0]       pressed
);

  localparam int LEVELS = 8;
  localparam int CLASSES = LEVELS + 1;

  logic [QUEUES-1:0][COUNT_BITS-1:0] available;
  logic [QUEUES-1:0][COUNT_BITS-1:0] available_next;
  logic [QUEUES-1:0]                 available_zero;
  logic [QUEUES-1:0]                 available_one;
  logic [QUEUES-1:0]                 available_two;
  logic [QUEUES-1:0]                 effective_one;
  logic [QUEUES-1:0]                 single;
  logic [QUEUES-1:0]                 served;
  logic [QUEUES-1:0]                 served_below;
  logic                              served_stays;
  logic [CLASSES-1:0]                level_served;
  logic [CLASSES-1:0]                level_open;
  logic [QUEUES-1:0]                 nonempty;
  logic [QUEUES-1:0]                 go;
  logic [QUEUES-1:0]                 eligible;
  logic [QUEUES-1:0]                 pressed_next;
  logic [CLASSES-1:0][QUEUES-1:0]    member;
  logic [CLASSES-1:0]                level_any;
  logic [CLASSES-1:0]                level_first;
  logic [QUEUES-1:0]                 eligible_level;
  logic [QUEUES-1:0]                 in_level_next;
  logic [QUEUES-1:0]                 in_level;
  logic [QUEUES-1:0][7:0]            deficit;
  logic [QUEUES-1:0][7:0]            weight_effective;
  logic [QUEUES-1:0]                 weight_more;
  logic [QUEUES-1:0]                 deficit_more;
  logic [QUEUES-1:0]                 deficit_one;
  logic [QUEUES-1:0]                 deficit_left;
  logic [QUEUES-1:0]                 reloaded;
  logic [QUEUES-1:0]                 candidate;
  logic [QUEUES-1:0]                 with_deficit;
  logic [QUEUES-1:0]                 mask;
  logic [QUEUES-1:0]                 mask_next;
  logic [QUEUES-1:0]                 below_masked_deficit;
  logic [QUEUES-1:0]                 below_deficit;
  logic [QUEUES-1:0]                 below_masked;
  logic [QUEUES-1:0]                 below_any;
  logic [QUEUES-1:0]                 first_masked_deficit;
  logic [QUEUES-1:0]                 first_deficit;
  logic [QUEUES-1:0]                 first_masked;
  logic [QUEUES-1:0]                 first_any;
  logic                              any_masked_deficit;
  logic                              any_deficit;
  logic                              any_masked;
  logic                              any_candidate;
  logic                              reload;
  logic [QUEUES-1:0]                 selected;

  // eligibility, counting the pick of the previous cycle; the level decision also counts the
  // enqueue in the input register, which the selection sees one cycle later through the count
  // A pressed queue may also take the hold buffer's last entry, so that events held for closed windows never
  // stop the later stage that those windows wait on.
  assign nonempty = ~available_zero & ~(available_one & pick);
  assign go = {QUEUES{permit}} | (pressed & {QUEUES{permit_pressed}});
  assign eligible = nonempty & ~blocked & go;
  assign eligible_level = (nonempty | enqueue_hit) & ~blocked & go;

  // pressed queues: a forward waits for ring room, until every event of the ring is picked
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      pressed_next[queue] = forward_waiting[queue] | (pressed[queue] & (available_next[queue] != '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pressed <= '0;
    end else begin
      pressed <= pressed_next;
    end
  end

  // stage one: pressed queues first, then the highest level with an eligible queue
  // The class served now is passed over when its only queue holds a single event, which this cycle's pick
  // takes; otherwise the next cycle would find the class empty and pick nothing.
  assign effective_one = (available_one & ~pick) | (available_two & pick);
  assign single = candidate & effective_one & ~enqueue_hit;
  assign served = eligible_level & in_level;

  qgroup_prefix_or #(.WIDTH(QUEUES)) u_served_below (
    .request (served),
    .below   (served_below)
  );

  assign served_stays = (|(served & ~single)) | (|(served & served_below));

  always_comb begin
    member[0] = pressed;
    for (int level_index = 0; level_index < LEVELS; level_index++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        member[level_index + 1][queue] = level[queue][level_index] & ~pressed[queue];
      end
    end
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      level_any[class_index] = |(eligible_level & member[class_index]);
    end
  end

  assign level_open = level_any & ~(level_served & {CLASSES{~served_stays}});

  qgroup_find_first #(.WIDTH(CLASSES)) u_level_first (
    .request (level_open),
    .first   (level_first)
  );

  always_comb begin
    in_level_next = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      in_level_next = in_level_next | (member[class_index] & {QUEUES{level_first[class_index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_level <= '0;
      level_served <= '0;
    end else begin
      in_level <= in_level_next;
      level_served <= level_first;
    end
  end

  // deficit left, counting the pick and reload still to be applied
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      weight_effective[queue] = (weight[queue] == 8'd0) ? 8'd1 : weight[queue];
      weight_more[queue] = (weight[queue] > 8'd1);
      deficit_more[queue] = (deficit[queue] > 8'd1);
      deficit_one[queue] = (deficit[queue] == 8'd1);
      if (reloaded[queue]) begin
        deficit_left[queue] = weight_more[queue] | ~pick[queue];
      end else begin
        deficit_left[queue] = deficit_more[queue] | (deficit_one[queue] & ~pick[queue]);
      end
    end
  end

  // stage two: weighted round robin inside the level
  assign candidate = eligible & in_level;
  assign with_deficit = candidate & deficit_left;

  // first after the last pick, first overall, each with and without deficit
  qgroup_prefix_or #(.WIDTH(QUEUES)) u_below_masked_deficit (
    .request (with_deficit & mask),
    .below   (below_masked_deficit)
  );

  qgroup_prefix_or #(.WIDTH(QUEUES)) u_below_deficit (
    .request (with_deficit),
    .below   (below_deficit)
  );

  qgroup_prefix_or #(.WIDTH(QUEUES)) u_below_masked (
    .request (candidate & mask),
    .below   (below_masked)
  );

  qgroup_prefix_or #(.WIDTH(QUEUES)) u_below_any (
    .request (candidate),
    .below   (below_any)
  );

  assign first_masked_deficit = with_deficit & mask & ~below_masked_deficit;
  assign first_deficit = with_deficit & ~below_deficit;
  assign first_masked = candidate & mask & ~below_masked;
  assign first_any = candidate & ~below_any;
  assign any_masked_deficit = |(with_deficit & mask);
  assign any_deficit = |with_deficit;
  assign any_masked = |(candidate & mask);
  assign any_candidate = |candidate;
  assign reload = any_candidate & ~any_deficit;
  assign pick_next = any_candidate;

  // The prefix of the chosen request marks the queues after the pick, which is the next mask.
  always_comb begin
    if (any_masked_deficit) begin
      selected = first_masked_deficit;
      mask_next = below_masked_deficit;
    end else if (any_deficit) begin
      selected = first_deficit;
      mask_next = below_deficit;
    end else if (any_masked) begin
      selected = first_masked;
      mask_next = below_masked;
    end else begin
      selected = first_any;
      mask_next = below_any;
    end
  end

  // pick register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick <= '0;
      reloaded <= '0;
      mask <= '0;
    end else begin
      pick_valid <= any_candidate;
      pick <= selected;
      reloaded <= candidate & {QUEUES{reload}};
      if (any_candidate) begin
        mask <= mask_next;
      end
    end
  end

  // deficit counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deficit <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (reloaded[queue]) begin
          deficit[queue] <= weight_effective[queue] - {7'd0, pick[queue]};
        end else if (pick[queue] && deficit[queue] != 8'd0) begin
          deficit[queue] <= deficit[queue] - 8'd1;
        end
      end
    end
  end

  // events not yet picked
  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      available_next[queue] = available[queue] + {{(COUNT_BITS - 1){1'b0}}, enqueue_hit[queue]} - {{(COUNT_BITS - 1){1'b0}}, pick[queue]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= '0;
      available_zero <= '1;
      available_one <= '0;
      available_two <= '0;
    end else begin
      available <= available_next;
      for (int queue = 0; queue < QUEUES; queue++) begin
        available_zero[queue] <= (available_next[queue] == '0);
        available_one[queue] <= (available_next[queue] == {{(COUNT_BITS - 1){1'b0}}, 1'b1});
        available_two[queue] <= (available_next[queue] == {{(COUNT_BITS - 2){1'b0}}, 2'd2});
      end
    end
  end

endmodule
