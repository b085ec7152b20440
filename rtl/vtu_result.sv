// Result slots and result channel

module vtu_result
  import vtu_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,

  input  logic issue_fire,
  input  logic park_allow,
  input  logic replay_waiting,
  output logic issue_allow,
  output logic [3:0] issue_slot,

  input  group_result_t lookup_result,

  input  logic replay_start,
  output logic replay_allow,
  input  logic replay_valid,
  input  result_lane_t replay_lane,

  input  logic drain_snapshot,
  output logic drain_busy,

  output logic [LANES-1:0] res_valid,
  output logic [LANES*72-1:0] res_data,
  input  logic res_credit,

  output logic [2:0] event_errors,
  output logic event_result_beat
);

  localparam int SLOT_BITS = $clog2(RESULT_SLOTS);
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);
  localparam int COUNT_BITS = $clog2(RESULT_SLOTS + 1);

  // Slot state
  logic [RESULT_SLOTS-1:0] slot_free;
  logic [RESULT_SLOTS-1:0] slot_complete;
  logic [RESULT_SLOTS-1:0][LANES-1:0] slot_lanes;
  result_lane_t [RESULT_SLOTS-1:0][LANES-1:0] slot_data;
  logic [RESULT_SLOTS-1:0] snapshot;
  logic [COUNT_BITS-1:0] free_count;
  logic [2:0] replay_reserved;
  logic [CREDIT_BITS-1:0] credits;
  logic credit_return;
  logic slot_allow;
  logic [SLOT_BITS-1:0] wait_pointer;
  logic [SLOT_BITS-1:0] offered_slot;

  // Piece decode
  logic [LANES-1:0] piece_lanes;
  logic [LANES-1:0] piece_errors;
  logic [RESULT_SLOTS-1:0] piece_slot;
  logic piece_any;
  logic piece_slot_stored;
  result_lane_t [LANES-1:0] piece_data;

  // Beat selection
  logic [RESULT_SLOTS-1:0] wait_first;
  logic [RESULT_SLOTS-1:0] wait_above;
  logic [RESULT_SLOTS-1:0] wait_select;
  logic [RESULT_SLOTS-1:0] wait_upper;
  logic wait_any;
  logic wait_upper_any;
  logic can_send;
  logic send_wait;
  logic bypass;
  logic beat_send;
  logic [LANES-1:0] base_valid;
  result_lane_t [LANES-1:0] base_data;
  result_lane_t [LANES-1:0] wait_data;
  logic [LANES-1:0] wait_lanes;
  logic [LANES-1:0] replay_place;
  logic replay_merged;
  logic replay_to_slot;
  logic [LANES-1:0] beat_valid;
  result_lane_t [LANES-1:0] beat_data;

  // Slot allocation
  logic [RESULT_SLOTS-1:0] replay_slot;
  logic [RESULT_SLOTS-1:0] issue_onehot;
  logic [RESULT_SLOTS-1:0] piece_frees;
  logic [RESULT_SLOTS-1:0] wait_frees;
  logic [RESULT_SLOTS-1:0] piece_completes;
  logic [RESULT_SLOTS-1:0] free_base;
  logic [RESULT_SLOTS-1:0] free_fired;
  logic [SLOT_BITS-1:0] lowest_base;
  logic [SLOT_BITS-1:0] lowest_fired;
  logic [COUNT_BITS-1:0] free_count_base;
  logic [COUNT_BITS-1:0] free_count_next;
  logic [2:0] reserved_next;
  logic [COUNT_BITS:0] spare_base;
  logic [COUNT_BITS:0] spare_fired;
  logic allow_base;
  logic allow_fired;
  logic allow_next;
  logic [RESULT_SLOTS-1:0][LANES-1:0] lane_write;
  logic [RESULT_SLOTS-1:0][LANES-1:0] lane_clk;
  logic output_clk;

  // Decode the piece
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      piece_lanes[k] = lookup_result.valid & lookup_result.lane[k].valid
                       & (lookup_result.lane[k].hit | (lookup_result.lane[k].status != STATUS_OK));
      piece_errors[k] = piece_lanes[k] & (lookup_result.lane[k].status != STATUS_OK);
      piece_data[k].status = lookup_result.lane[k].status;
      piece_data[k].tag = lookup_result.lane[k].tag;
      piece_data[k].address = lookup_result.lane[k].address;
    end
    for (int s = 0; s < RESULT_SLOTS; s++)
      piece_slot[s] = lookup_result.valid & (lookup_result.slot == 4'(s));
  end

  assign piece_any = |piece_lanes;
  assign piece_slot_stored = |(slot_lanes[lookup_result.slot[SLOT_BITS-1:0]]);

  // Pick a waiting slot, round robin from the pointer
  always_comb begin
    wait_first = '0;
    wait_upper = '0;
    for (int s = 0; s < RESULT_SLOTS; s++)
      wait_above[s] = slot_complete[s] & (SLOT_BITS'(s) >= wait_pointer);
    for (int s = RESULT_SLOTS - 1; s >= 0; s--) begin
      if (slot_complete[s]) begin
        wait_first = '0;
        wait_first[s] = 1'b1;
      end
      if (wait_above[s]) begin
        wait_upper = '0;
        wait_upper[s] = 1'b1;
      end
    end
  end

  assign wait_any = |slot_complete;
  assign wait_upper_any = |wait_above;
  assign wait_select = wait_upper_any ? wait_upper : wait_first;

  always_comb begin
    wait_data = '0;
    wait_lanes = '0;
    for (int s = 0; s < RESULT_SLOTS; s++) begin
      if (wait_select[s]) begin
        wait_data = wait_data | slot_data[s];
        wait_lanes = wait_lanes | slot_lanes[s];
      end
    end
  end

  // Choose a waiting slot, else a single-piece group, else a replay alone
  assign can_send = credits != '0;
  assign send_wait = can_send & wait_any;
  assign bypass = can_send & ~wait_any & lookup_result.valid & lookup_result.last & piece_any & ~piece_slot_stored;

  always_comb begin
    base_valid = '0;
    base_data = piece_data;
    if (send_wait) begin
      base_valid = wait_lanes;
      base_data = wait_data;
    end
    else if (bypass) begin
      base_valid = piece_lanes;
    end
  end

  // Place a replay in the first empty lane of the beat
  always_comb begin
    replay_place = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (!base_valid[k]) begin
        replay_place = '0;
        replay_place[k] = 1'b1;
      end
    end
  end

  assign replay_merged = replay_valid & can_send & ~&base_valid;
  assign replay_to_slot = replay_valid & ~replay_merged;
  assign beat_send = send_wait | bypass | replay_merged;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beat_valid[k] = base_valid[k] | (replay_merged & replay_place[k]);
      beat_data[k] = base_valid[k] ? base_data[k] : replay_lane;
    end
  end

  // Give a replay that finds no lane the highest free slot, away from the lowest that issue takes
  always_comb begin
    replay_slot = '0;
    for (int s = 0; s < RESULT_SLOTS; s++) begin
      if (slot_free[s]) begin
        replay_slot = '0;
        replay_slot[s] = replay_to_slot;
      end
    end
    issue_onehot = '0;
    issue_onehot[offered_slot] = 1'b1;
  end

  // Slot transitions
  always_comb begin
    for (int s = 0; s < RESULT_SLOTS; s++) begin
      piece_completes[s] = piece_slot[s] & lookup_result.last;
      piece_frees[s] = piece_completes[s] & (bypass | ~(piece_any | (|slot_lanes[s])));
      wait_frees[s] = send_wait & wait_select[s];
      for (int k = 0; k < LANES; k++)
        lane_write[s][k] = (piece_slot[s] & piece_lanes[k] & ~bypass) | (replay_slot[s] & (k == 0));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slot_free <= '1;
      slot_complete <= '0;
      slot_lanes <= '0;
    end
    else begin
      for (int s = 0; s < RESULT_SLOTS; s++) begin
        if (piece_frees[s] || wait_frees[s]) begin
          slot_free[s] <= 1'b1;
          slot_complete[s] <= 1'b0;
          slot_lanes[s] <= '0;
        end
        else if (replay_slot[s]) begin
          slot_free[s] <= 1'b0;
          slot_complete[s] <= 1'b1;
          slot_lanes[s] <= 4'b0001;
        end
        else begin
          if (issue_fire && issue_onehot[s])
            slot_free[s] <= 1'b0;
          if (piece_completes[s])
            slot_complete[s] <= 1'b1;
          if (piece_slot[s] && !bypass)
            slot_lanes[s] <= slot_lanes[s] | piece_lanes;
        end
      end
    end
  end

  // Store slot lanes, one clock gate per lane
  for (genvar s = 0; s < RESULT_SLOTS; s++) begin : g_slot
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      vtu_clock_gate u_gate (
        .clk(clk),
        .enable(lane_write[s][k]),
        .test_enable(scan_en),
        .gated_clk(lane_clk[s][k])
      );

      result_lane_t stored;

      if (k == 0) begin : g_replay
        always_ff @(posedge lane_clk[s][k])
          stored <= replay_slot[s] ? replay_lane : piece_data[k];
      end
      else begin : g_piece
        always_ff @(posedge lane_clk[s][k])
          stored <= piece_data[k];
      end

      assign slot_data[s][k] = stored;
    end
  end

  // Step the round-robin pointer past the slot sent
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      wait_pointer <= '0;
    else if (send_wait) begin
      for (int s = 0; s < RESULT_SLOTS; s++) begin
        if (wait_select[s])
          wait_pointer <= SLOT_BITS'(s + 1);
      end
    end
  end

  // Count free slots and reserved replays
  always_comb begin
    free_count_base = free_count;
    for (int s = 0; s < RESULT_SLOTS; s++)
      free_count_base = free_count_base + COUNT_BITS'(piece_frees[s]) + COUNT_BITS'(wait_frees[s]);
    free_count_base = free_count_base - COUNT_BITS'(replay_to_slot);
    free_count_next = free_count_base - COUNT_BITS'(issue_fire);
    reserved_next = replay_reserved + 3'(replay_start) - 3'(replay_valid);
  end

  // Precompute both outcomes of issue_fire, which arrives late
  always_comb begin
    free_base = slot_free;
    for (int s = 0; s < RESULT_SLOTS; s++) begin
      if (piece_frees[s] || wait_frees[s])
        free_base[s] = 1'b1;
      if (replay_slot[s])
        free_base[s] = 1'b0;
    end
    free_fired = free_base & ~issue_onehot;
    lowest_base = '0;
    lowest_fired = '0;
    for (int s = RESULT_SLOTS - 1; s >= 0; s--) begin
      if (free_base[s])
        lowest_base = SLOT_BITS'(s);
      if (free_fired[s])
        lowest_fired = SLOT_BITS'(s);
    end
    spare_base = {1'b0, free_count_base} - (COUNT_BITS + 1)'(reserved_next);
    spare_fired = spare_base - 1'b1;
    allow_base = ~spare_base[COUNT_BITS] & (spare_base >= (COUNT_BITS + 1)'(32'd1 + 32'(replay_waiting)));
    allow_fired = ~spare_fired[COUNT_BITS] & (spare_fired >= (COUNT_BITS + 1)'(32'd1 + 32'(replay_waiting)));
    allow_next = issue_fire ? allow_fired : allow_base;
  end

  // Allow a replay only beside the slot kept for issue
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_count <= COUNT_BITS'(RESULT_SLOTS);
      replay_reserved <= '0;
      slot_allow <= 1'b0;
      replay_allow <= 1'b0;
      offered_slot <= '0;
    end
    else begin
      free_count <= free_count_next;
      replay_reserved <= reserved_next;
      slot_allow <= allow_next;
      if (issue_fire) begin
        replay_allow <= ~spare_fired[COUNT_BITS] & (spare_fired >= (COUNT_BITS + 1)'(32'(allow_fired) + 32'd1));
        offered_slot <= lowest_fired;
      end
      else begin
        replay_allow <= ~spare_base[COUNT_BITS] & (spare_base >= (COUNT_BITS + 1)'(32'(allow_base) + 32'd1));
        offered_slot <= lowest_base;
      end
    end
  end

  assign issue_allow = slot_allow & park_allow;
  assign issue_slot = 4'(offered_slot);

  // Count credits
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(RESULT_CREDITS);
    end
    else begin
      credit_return <= res_credit;
      credits <= credits - CREDIT_BITS'(beat_send) + CREDIT_BITS'(credit_return);
    end
  end

  // Drive the result channel
  vtu_clock_gate u_output_gate (
    .clk(clk),
    .enable(beat_send),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int k = 0; k < LANES; k++)
      res_data[72*k +: 72] <= beat_data[k];
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      res_valid <= '0;
    else
      res_valid <= beat_send ? beat_valid : '0;
  end

  // Hold slots for an invalidate drain until they have been sent
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      snapshot <= '0;
      drain_busy <= 1'b0;
    end
    else begin
      for (int s = 0; s < RESULT_SLOTS; s++) begin
        if (piece_frees[s] || wait_frees[s])
          snapshot[s] <= 1'b0;
        else if (drain_snapshot)
          snapshot[s] <= ~slot_free[s];
      end
      drain_busy <= drain_snapshot | (|(snapshot & ~(piece_frees | wait_frees)));
    end
  end

  // Count error results
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_errors <= '0;
      event_result_beat <= 1'b0;
    end
    else begin
      event_errors <= 3'($countones(piece_errors)) + 3'(replay_valid & (replay_lane.status != STATUS_OK));
      event_result_beat <= beat_send;
    end
  end

endmodule
