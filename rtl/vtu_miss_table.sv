// Miss table

module vtu_miss_table
  import vtu_pkg::*;
#(
  parameter int MISS_ENTRIES = 16
)
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  group_result_t lookup_result,
  // verilator lint_on UNUSEDSIGNAL

  input  logic reprobe_valid,
  input  logic [SEG_BITS+2+VPN_BITS-1:0] reprobe_key,
  output logic [LANES-1:0] probe_valid,
  output logic [LANES-1:0][$clog2(MISS_ENTRIES+1)-1:0] probe_list,
  output logic reprobe_done,
  output logic [$clog2(MISS_ENTRIES+1)-1:0] reprobe_list,
  output logic [2:0] pool_count,

  output logic [MISS_ENTRIES-1:0] entry_ready,
  output logic [MISS_ENTRIES-1:0][PPN_BITS+2:0] entry_fill,
  input  logic replay_valid,
  input  logic [$clog2(MISS_ENTRIES)-1:0] replay_entry,

  output logic drain_snapshot,
  input  logic drain_busy,

  output logic miss_valid,
  input  logic miss_ready,
  output logic [63:0] miss_data,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [95:0] fill_data,

  output logic maint_valid,
  output maintenance_t maint,
  input  logic maint_ready,
  input  logic maint_done,

  input  logic inv_cmd_valid,
  input  invalidate_command_t inv_cmd,
  output logic inv_cmd_ready,
  output logic inv_cmd_done,

  output logic accept_enable,
  output logic table_idle,

  output logic [2:0] event_misses,
  output logic event_miss_request,
  output logic event_fill,
  output logic event_fill_dropped,
  output logic event_invalidate
);

  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);
  localparam int LIST_BITS = $clog2(MISS_ENTRIES + 1);
  localparam int PROBES = LANES + 1;
  localparam int POOL = 4;
  localparam int COUNT_BITS = 8;
  localparam int MAINT_DEPTH = 4;
  localparam int ISSUED_DEPTH = 6;
  localparam int WINDOW = LOOKUP_DRAIN_CYCLES;

  typedef struct packed {
    logic [SEG_BITS-1:0] segment;
    logic [1:0] page_size;
    logic [VPN_BITS-1:0] vpn;
  } page_key_t;

  typedef enum logic [1:0] {
    FREE = 2'd0,
    WAITING = 2'd1,
    FILLED = 2'd2,
    FAULTED = 2'd3
  } entry_state_t;

  typedef enum logic [2:0] {
    INV_IDLE = 3'd0,
    INV_CLEAR = 3'd1,
    INV_SETTLE = 3'd2,
    INV_DRAIN = 3'd3,
    INV_SLOTS = 3'd4
  } invalidate_phase_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [SEG_BITS-1:0] segment;
    logic [VPN_BITS-1:0] vpn;
  } invalidate_op_t;

  typedef struct packed {
    logic invalidate;
    logic [ENTRY_BITS-1:0] entry;
  } maint_token_t;

  // Entries
  entry_state_t [MISS_ENTRIES-1:0] state;
  logic [MISS_ENTRIES-1:0] matchable;
  logic [MISS_ENTRIES-1:0] write_pending;
  logic [MISS_ENTRIES-1:0] drain;
  logic [MISS_ENTRIES-1:0] behind;
  logic [MISS_ENTRIES-1:0] request_pending;
  logic [MISS_ENTRIES-1:0][COUNT_BITS-1:0] count;
  page_key_t [MISS_ENTRIES-1:0] entry_key;
  logic [MISS_ENTRIES-1:0][PPN_BITS-1:0] entry_ppn;
  logic [MISS_ENTRIES-1:0][1:0] entry_permissions;
  logic [MISS_ENTRIES-1:0] waiting;
  logic [MISS_ENTRIES-1:0] key_clk;
  logic [MISS_ENTRIES-1:0] translation_clk;

  // Fill register and compare
  // The register also carries software and held invalidates, so one compare serves all messages.
  logic fill_held;
  fill_message_t fill_message;
  logic fill_local;
  logic fill_everything;
  logic message_clk;
  logic fill_load;
  fill_message_t fill_next;
  logic fill_kind_fill;
  logic fill_answer;
  logic fill_invalidate;
  logic [MISS_ENTRIES-1:0] fill_segment_equal;
  logic [MISS_ENTRIES-1:0] fill_key_equal;
  logic [MISS_ENTRIES-1:0] fill_candidates;
  logic [MISS_ENTRIES-1:0] fill_take;
  logic fill_matched;
  logic fill_fault;
  logic fill_writes;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic awaiting_answer;
  logic notice_pending;

  // Invalidate engine
  invalidate_phase_t phase;
  logic engine_agent;
  invalidate_op_t engine_op;
  logic [$clog2(WINDOW + 2)-1:0] settle;
  logic held_valid;
  invalidate_op_t held_op;
  logic software_valid;
  invalidate_op_t software_op;
  logic inject;
  logic inject_held;
  logic engine_free_next;
  logic ack_pending;
  logic [SEG_BITS-1:0] ack_segment;
  logic [VPN_BITS-1:0] ack_vpn;
  logic start;
  invalidate_op_t start_op;
  logic [MISS_ENTRIES-1:0] in_scope;
  logic [MISS_ENTRIES-1:0] clear_now;
  logic drained;
  logic finish;
  logic engine_clk;

  // Probe
  logic [PROBES-1:0] candidate;
  page_key_t [PROBES-1:0] probe_key;
  logic [PROBES-1:0][MISS_ENTRIES-1:0] address_equal;
  logic [PROBES-1:0][MISS_ENTRIES-1:0] match;
  logic [PROBES-1:0][PROBES-1:0] lane_equal;
  logic [PROBES-1:0][PROBES-1:0] leader;
  logic [PROBES-1:0] first;
  logic [PROBES-1:0][2:0] ahead;
  logic [PROBES-1:0][2:0] rank;
  logic [PROBES-1:0] matched;
  logic [PROBES-1:0] sibling;
  logic [PROBES-1:0] allowed;
  logic [PROBES-1:0] allocates;
  logic [PROBES-1:0] unassigned;
  logic [PROBES-1:0][MISS_ENTRIES-1:0] target;
  logic [MISS_ENTRIES-1:0] matchable_now;
  logic [MISS_ENTRIES-1:0] allocated;
  logic [MISS_ENTRIES-1:0] allocated_behind;
  logic unassigned_pending;
  logic [COUNT_BITS-1:0] unassigned_count;
  logic reprobe_assigned;

  // Probe decisions, one cycle later
  logic [PROBES-1:0] decision_valid;
  logic [PROBES-1:0] decision_unassigned;
  logic [PROBES-1:0][MISS_ENTRIES-1:0] decision_target;
  logic [MISS_ENTRIES-1:0] pending_increment;

  // Allocation pool
  // Place p of the pool holds an entry e with e mod POOL = p
  logic [POOL-1:0] pool_valid;
  logic [POOL-1:0][MISS_ENTRIES-1:0] pool_entry;
  logic [POOL-1:0][2:0] pool_rank;
  logic [POOL-1:0][PROBES-1:0] pool_lane;
  logic [POOL-1:0] consumed;
  logic [POOL-1:0] consumed_behind;
  logic [4:0][MISS_ENTRIES-1:0] rank_entry;
  page_key_t [POOL-1:0] pool_key;
  logic [MISS_ENTRIES-1:0] in_pool;
  logic [2:0] pool_places;
  logic [POOL-1:0] bank_candidate;
  logic [POOL-1:0] bank_spare;
  logic first_spare;
  logic [MISS_ENTRIES-1:0] refill_candidates;
  logic [POOL-1:0][MISS_ENTRIES-1:0] refill;

  // Entry release
  logic [MISS_ENTRIES-1:0] free_now;
  logic [MISS_ENTRIES-1:0] replayed;
  logic [MISS_ENTRIES-1:0][COUNT_BITS-1:0] increment;
  logic [MISS_ENTRIES-1:0] entry_free;
  logic start_waits;

  // Miss channel
  logic [MISS_ENTRIES-1:0] sendable;
  logic [MISS_ENTRIES-1:0] send_upper;
  logic [MISS_ENTRIES-1:0] send_first;
  logic [MISS_ENTRIES-1:0] send_high;
  logic [MISS_ENTRIES-1:0] send_select;
  logic [ENTRY_BITS-1:0] send_pointer;
  logic miss_load;
  logic miss_is_request;
  miss_message_t miss_next;
  logic [MISS_ENTRIES-1:0] request_sent;
  logic miss_clk;

  // Maintenance
  maint_token_t [MAINT_DEPTH-1:0] maint_queue;
  logic [$clog2(MAINT_DEPTH+1)-1:0] maint_count;
  logic [$clog2(MAINT_DEPTH+1)-1:0] maint_count_next;
  logic maint_push;
  logic maint_bypass;
  logic maint_enqueue;
  maint_token_t maint_token;
  logic [MISS_ENTRIES-1:0] queue_select;
  logic [MISS_ENTRIES-1:0] maint_select;
  maint_token_t maint_push_token;
  logic maint_pop;
  logic maint_load;
  maintenance_t maint_next;
  maint_token_t [ISSUED_DEPTH-1:0] issued;
  logic [$clog2(ISSUED_DEPTH+1)-1:0] issued_count;
  logic issued_fill_done;
  logic issued_invalidate_done;
  logic maint_clk;
  logic [MISS_ENTRIES-1:0] window_end;

  // Inject a held or software invalidate in a cycle without a fill-channel transfer,
  // when the engine will be free to start it in the next cycle
  assign engine_free_next = ((phase == INV_IDLE) & ~start) | finish;
  assign inject = ~(fill_valid & fill_ready) & engine_free_next & (held_valid | software_valid)
                  & (32'(maint_count_next) < MAINT_DEPTH);
  assign inject_held = held_valid;
  assign fill_load = (fill_valid & fill_ready) | inject;

  always_comb begin
    fill_next = fill_message_t'(fill_data);
    if (inject) begin
      fill_next = '0;
      fill_next.kind = ((inject_held ? held_op.kind : software_op.kind) == MAINT_PAGE_INVALIDATE)
                       ? FILL_PAGE_INVALIDATE : FILL_SEGMENT_INVALIDATE;
      fill_next.segment = inject_held ? held_op.segment : software_op.segment;
      fill_next.vpn = inject_held ? held_op.vpn : software_op.vpn;
    end
  end

  // Register the message
  vtu_clock_gate u_message_gate (
    .clk(clk),
    .enable(fill_load),
    .test_enable(scan_en),
    .gated_clk(message_clk)
  );

  always_ff @(posedge message_clk) begin
    fill_message <= fill_next;
    fill_local <= inject & ~inject_held;
    fill_everything <= inject & ~inject_held & (software_op.kind == MAINT_INVALIDATE_ALL);
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      fill_held <= 1'b0;
    else
      fill_held <= fill_load;
  end

  // Decode the fill-channel message
  assign fill_answer = fill_held & (fill_message.kind == FILL_FAULT)
                       & (fill_message.permissions == FILL_NOTICE_ANSWER_PERMISSIONS);
  assign fill_kind_fill = fill_held & ~awaiting_answer & ~fill_answer
                          & ((fill_message.kind == FILL_TRANSLATION) | (fill_message.kind == FILL_FAULT));
  assign fill_invalidate = fill_held & (~awaiting_answer | fill_local)
                           & ((fill_message.kind == FILL_PAGE_INVALIDATE) | (fill_message.kind == FILL_SEGMENT_INVALIDATE));
  assign fill_fault = fill_message.kind == FILL_FAULT;

  // Give the fill to the oldest waiting entry of its page
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      waiting[e] = state[e] == WAITING;
      fill_segment_equal[e] = entry_key[e].segment == fill_message.segment;
      fill_key_equal[e] = fill_segment_equal[e] & (entry_key[e].vpn == fill_message.vpn);
      fill_candidates[e] = fill_kind_fill & waiting[e] & ~behind[e] & fill_key_equal[e];
    end
    fill_take = '0;
    fill_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (fill_candidates[e]) begin
        fill_take = '0;
        fill_take[e] = 1'b1;
        fill_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign fill_matched = |fill_candidates;
  assign fill_writes = fill_matched & ~fill_fault & |(fill_take & matchable);

  // Start an invalidate from the fill register
  assign start = fill_invalidate & (phase == INV_IDLE);

  always_comb begin
    start_op.kind = (fill_message.kind == FILL_PAGE_INVALIDATE) ? MAINT_PAGE_INVALIDATE : MAINT_SEGMENT_INVALIDATE;
    if (fill_everything)
      start_op.kind = MAINT_INVALIDATE_ALL;
    start_op.segment = fill_message.segment;
    start_op.vpn = fill_message.vpn;
  end

  // Find the entries in the invalidate's scope
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      in_scope[e] = (state[e] != FREE)
                    & (fill_everything
                       | (fill_segment_equal[e] & ((fill_message.kind == FILL_SEGMENT_INVALIDATE) | fill_key_equal[e])));
      clear_now[e] = start & in_scope[e];
    end
  end

  // Apply the fill and the invalidate ahead of the probe
  // Only one waiting entry of a page is not behind, so the candidates serve here without the pick.
  assign matchable_now = matchable & ~(fill_candidates & {MISS_ENTRIES{fill_fault}}) & ~clear_now;

  // Put the oldest unassigned element ahead of the group's lanes
  always_comb begin
    candidate[0] = reprobe_valid;
    probe_key[0] = page_key_t'(reprobe_key);
    for (int k = 0; k < LANES; k++) begin
      candidate[k + 1] = lookup_result.valid & lookup_result.lane[k].valid & ~lookup_result.lane[k].hit
                         & (lookup_result.lane[k].status == STATUS_OK);
      probe_key[k + 1].segment = lookup_result.lane[k].segment;
      probe_key[k + 1].page_size = lookup_result.lane[k].page_size;
      probe_key[k + 1].vpn = lookup_result.lane[k].vpn;
    end
  end

  // Compare every lane with every entry
  always_comb begin
    for (int i = 0; i < PROBES; i++) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        address_equal[i][e] = (probe_key[i].segment == entry_key[e].segment) & (probe_key[i].vpn == entry_key[e].vpn);
        match[i][e] = address_equal[i][e] & (probe_key[i].page_size == entry_key[e].page_size) & matchable_now[e];
      end
      matched[i] = candidate[i] & |match[i];
      sibling[i] = |(address_equal[i] & waiting & ~fill_candidates);
    end
  end

  // Compare each lane with the lanes ahead of it
  always_comb begin
    lane_equal = '0;
    for (int i = 0; i < PROBES; i++) begin
      lane_equal[i][i] = 1'b1;
      for (int j = 0; j < i; j++)
        lane_equal[j][i] = probe_key[i] == probe_key[j];
    end
  end

  // Rank the distinct pages, each lane following the first lane of its page
  always_comb begin
    for (int i = 0; i < PROBES; i++) begin
      first[i] = candidate[i];
      for (int j = 0; j < i; j++) begin
        if (candidate[j] && lane_equal[j][i])
          first[i] = 1'b0;
      end
    end
    for (int i = 0; i < PROBES; i++) begin
      ahead[i] = '0;
      for (int j = 0; j < i; j++)
        ahead[i] = ahead[i] + 3'(first[j]);
    end
    for (int i = 0; i < PROBES; i++) begin
      leader[i] = '0;
      for (int j = i; j >= 0; j--) begin
        if (candidate[j] && lane_equal[j][i]) begin
          leader[i] = '0;
          leader[i][j] = 1'b1;
        end
      end
      rank[i] = '0;
      for (int j = 0; j <= i; j++) begin
        if (leader[i][j])
          rank[i] = rank[i] | ahead[j];
      end
    end
  end

  // Map ranks to the valid pool places
  always_comb begin
    for (int p = 0; p < POOL; p++) begin
      pool_rank[p] = '0;
      for (int q = 0; q < p; q++)
        pool_rank[p] = pool_rank[p] + 3'(pool_valid[q]);
    end
    rank_entry = '0;
    for (int r = 0; r < 5; r++) begin
      for (int p = 0; p < POOL; p++) begin
        if (pool_valid[p] && pool_rank[p] == 3'(r))
          rank_entry[r] = rank_entry[r] | pool_entry[p];
      end
    end
  end

  // Merge, allocate or park unassigned
  // New misses stay behind waiting unassigned elements, so the unassigned list is served oldest first.
  always_comb begin
    for (int i = 0; i < PROBES; i++) begin
      allowed[i] = (rank[i] < pool_places) & (leader[i][0] | ~unassigned_pending);
      allocates[i] = first[i] & ~matched[i] & allowed[i];
      unassigned[i] = candidate[i] & ~matched[i] & ~allowed[i];
      if (!candidate[i])
        target[i] = '0;
      else if (matched[i])
        target[i] = match[i];
      else if (allowed[i])
        target[i] = rank_entry[rank[i]];
      else
        target[i] = '0;
    end
    for (int p = 0; p < POOL; p++) begin
      consumed[p] = 1'b0;
      consumed_behind[p] = 1'b0;
      pool_lane[p] = '0;
      for (int i = 0; i < PROBES; i++) begin
        pool_lane[p][i] = first[i] & (rank[i] == pool_rank[p]);
        if (allocates[i] && pool_valid[p] && rank[i] == pool_rank[p]) begin
          consumed[p] = 1'b1;
          consumed_behind[p] = sibling[i];
        end
      end
    end
    allocated = '0;
    allocated_behind = '0;
    for (int p = 0; p < POOL; p++) begin
      if (consumed[p])
        allocated = allocated | pool_entry[p];
      if (consumed_behind[p])
        allocated_behind = allocated_behind | pool_entry[p];
    end
  end

  // Pick the key of the lane that a pool place would take
  always_comb begin
    for (int p = 0; p < POOL; p++) begin
      pool_key[p] = '0;
      for (int i = 0; i < PROBES; i++) begin
        if (pool_lane[p][i])
          pool_key[p] = pool_key[p] | probe_key[i];
      end
    end
    in_pool = '0;
    for (int p = 0; p < POOL; p++) begin
      if (pool_valid[p])
        in_pool = in_pool | pool_entry[p];
    end
  end

  // Register the decisions
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      decision_valid <= '0;
      decision_unassigned <= '0;
      decision_target <= '0;
    end
    else begin
      decision_valid <= candidate;
      decision_unassigned <= unassigned;
      decision_target <= target;
    end
  end

  always_comb begin
    for (int i = 0; i < PROBES; i++) begin
      logic [LIST_BITS-1:0] list;
      list = '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (decision_target[i][e])
          list = list | LIST_BITS'(e);
      end
      if (decision_unassigned[i])
        list = LIST_BITS'(MISS_ENTRIES);
      if (i == 0)
        reprobe_list = list;
      else
        probe_list[i - 1] = list;
    end
    reprobe_done = decision_valid[0];
    probe_valid = decision_valid[PROBES-1:1];
    pending_increment = '0;
    for (int i = 0; i < PROBES; i++)
      pending_increment = pending_increment | decision_target[i];
  end

  // Count unassigned elements until their re-probe finds an entry
  assign reprobe_assigned = decision_valid[0] & ~decision_unassigned[0];
  assign unassigned_pending = (unassigned_count != '0) | |(decision_unassigned & decision_valid);

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      unassigned_count <= '0;
    else
      unassigned_count <= unassigned_count + COUNT_BITS'($countones(decision_valid[PROBES-1:1] & decision_unassigned[PROBES-1:1]))
                          - COUNT_BITS'(reprobe_assigned);
  end

  // Refill each empty pool place with the lowest free entry of its bank
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++)
      refill_candidates[e] = (state[e] == FREE) | free_now[e];
    refill = '0;
    for (int p = 0; p < POOL; p++) begin
      for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
        if (e % POOL == p && refill_candidates[e]) begin
          refill[p] = '0;
          refill[p][e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pool_valid <= '0;
      pool_entry <= '0;
    end
    else begin
      for (int p = 0; p < POOL; p++) begin
        if (pool_valid[p]) begin
          pool_valid[p] <= ~consumed[p];
        end
        else begin
          pool_valid[p] <= |refill[p];
          pool_entry[p] <= refill[p];
        end
      end
    end
  end

  assign pool_places = 3'($countones(pool_valid));

  // Offer the park the places that a re-probe started now will find
  // A re-probe reaches the probe two cycles after it starts. By then an empty place whose bank has a free
  // entry is refilled, and so is the place that the re-probe in the probe now takes (the lowest valid one)
  // when its bank has a second free entry. The park subtracts the re-probes in flight.
  always_comb begin
    for (int p = 0; p < POOL; p++) begin
      bank_candidate[p] = 1'b0;
      bank_spare[p] = 1'b0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (e % POOL == p) begin
          bank_candidate[p] = bank_candidate[p] | refill_candidates[e];
          bank_spare[p] = bank_spare[p] | (refill_candidates[e] & ~pool_entry[p][e]);
        end
      end
    end
    first_spare = 1'b0;
    for (int p = POOL - 1; p >= 0; p--) begin
      if (pool_valid[p])
        first_spare = bank_spare[p];
    end
  end

  assign pool_count = 3'($countones(pool_valid | bank_candidate)) + 3'(reprobe_valid & first_spare);

  // Release an entry whose elements have all replayed
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_free[e] = state[e] == FREE;
      replayed[e] = replay_valid & (replay_entry == ENTRY_BITS'(e));
      increment[e] = '0;
      for (int i = 0; i < PROBES; i++)
        increment[e] = increment[e] + COUNT_BITS'(decision_target[i][e]);
      free_now[e] = ((state[e] == FILLED) | (state[e] == FAULTED)) & (count[e] == '0) & ~matchable[e]
                    & ~write_pending[e] & ~pending_increment[e];
    end
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= '{default: FREE};
      matchable <= '0;
      write_pending <= '0;
      drain <= '0;
      behind <= '0;
      request_pending <= '0;
      count <= '0;
    end
    else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        count[e] <= count[e] + increment[e] - COUNT_BITS'(replayed[e]);
        if (free_now[e]) begin
          state[e] <= FREE;
          drain[e] <= 1'b0;
        end
        else if (allocated[e]) begin
          state[e] <= WAITING;
          matchable[e] <= 1'b1;
          behind[e] <= allocated_behind[e];
          request_pending[e] <= 1'b1;
          drain[e] <= 1'b0;
          write_pending[e] <= 1'b0;
        end
        else begin
          if (fill_take[e]) begin
            state[e] <= fill_fault ? FAULTED : FILLED;
            if (fill_fault)
              matchable[e] <= 1'b0;
            else if (matchable[e])
              write_pending[e] <= 1'b1;
          end
          if (fill_matched && waiting[e] && fill_key_equal[e] && !fill_candidates[e])
            behind[e] <= 1'b0;
          if (clear_now[e]) begin
            matchable[e] <= 1'b0;
            drain[e] <= 1'b1;
          end
          if (window_end[e]) begin
            matchable[e] <= 1'b0;
            write_pending[e] <= 1'b0;
          end
          if (request_sent[e])
            request_pending[e] <= 1'b0;
        end
      end
    end
  end

  // Load keys into pool entries every cycle
  // An allocated entry leaves the pool and keeps the key of its allocation cycle.
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    page_key_t key_next;
    page_key_t key_stored;
    logic [PPN_BITS-1:0] ppn_stored;
    logic [1:0] permissions_stored;

    assign key_next = pool_key[e % POOL];

    vtu_clock_gate u_key_gate (
      .clk(clk),
      .enable(in_pool[e]),
      .test_enable(scan_en),
      .gated_clk(key_clk[e])
    );

    always_ff @(posedge key_clk[e])
      key_stored <= key_next;

    vtu_clock_gate u_translation_gate (
      .clk(clk),
      .enable(fill_take[e]),
      .test_enable(scan_en),
      .gated_clk(translation_clk[e])
    );

    always_ff @(posedge translation_clk[e]) begin
      ppn_stored <= fill_message.ppn;
      permissions_stored <= fill_message.permissions;
    end

    assign entry_key[e] = key_stored;
    assign entry_ppn[e] = ppn_stored;
    assign entry_permissions[e] = permissions_stored;
    assign entry_ready[e] = (state[e] == FILLED) | (state[e] == FAULTED);
    assign entry_fill[e] = {state[e] == FAULTED, permissions_stored, ppn_stored};
  end

  // Select a request round robin
  // A younger request of a page waits for the older one's fill, so the agent answers them in order.
  always_comb begin
    sendable = request_pending & ~behind;
    send_first = '0;
    send_high = '0;
    for (int e = 0; e < MISS_ENTRIES; e++)
      send_upper[e] = sendable[e] & (ENTRY_BITS'(e) >= send_pointer);
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (sendable[e]) begin
        send_first = '0;
        send_first[e] = 1'b1;
      end
      if (send_upper[e]) begin
        send_high = '0;
        send_high[e] = 1'b1;
      end
    end
    send_select = (|send_upper) ? send_high : send_first;
  end

  // Send the reset notice, then an acknowledgement, then requests
  always_comb begin
    miss_next = '0;
    miss_is_request = 1'b0;
    if (notice_pending) begin
      miss_next.kind = MISS_RESET_NOTICE;
    end
    else if (ack_pending) begin
      miss_next.kind = MISS_INVALIDATE_ACK;
      miss_next.segment = ack_segment;
      miss_next.vpn = ack_vpn;
    end
    else begin
      miss_next.kind = MISS_REQUEST;
      miss_is_request = |sendable;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (send_select[e]) begin
          miss_next.segment = entry_key[e].segment;
          miss_next.page_size = entry_key[e].page_size;
          miss_next.vpn = entry_key[e].vpn;
          miss_next.entry = 5'(e);
        end
      end
    end
  end

  // Load the miss output register only when it is empty or taken in this cycle.
  // miss_ready is the one input used without a register, so a taken message is never sent again.
  assign miss_load = (~miss_valid | miss_ready) & (notice_pending | ack_pending | miss_is_request);
  assign request_sent = send_select & {MISS_ENTRIES{miss_load & ~notice_pending & ~ack_pending}};

  vtu_clock_gate u_miss_gate (
    .clk(clk),
    .enable(miss_load),
    .test_enable(scan_en),
    .gated_clk(miss_clk)
  );

  always_ff @(posedge miss_clk)
    miss_data <= miss_next;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      miss_valid <= 1'b0;
      send_pointer <= '0;
      event_miss_request <= 1'b0;
    end
    else begin
      if (miss_load)
        miss_valid <= 1'b1;
      else if (miss_ready)
        miss_valid <= 1'b0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (request_sent[e])
          send_pointer <= ENTRY_BITS'(e + 1);
      end
      event_miss_request <= miss_valid & miss_ready & (miss_data[1:0] == MISS_REQUEST);
    end
  end

  // Queue maintenance in arrival order
  assign maint_push = fill_writes | start;
  assign maint_push_token = start ? '{invalidate: 1'b1, entry: '0} : '{invalidate: 1'b0, entry: fill_entry};
  assign maint_load = (~maint_valid | maint_ready) & ((maint_count != '0) | maint_push) & (32'(issued_count) != ISSUED_DEPTH);
  assign maint_bypass = maint_load & (maint_count == '0);
  assign maint_pop = maint_load & ~maint_bypass;
  assign maint_enqueue = maint_push & ~maint_bypass;
  assign maint_token = maint_bypass ? maint_push_token : maint_queue[0];
  assign maint_count_next = maint_count + $bits(maint_count)'(maint_enqueue) - $bits(maint_count)'(maint_pop);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      maint_count <= '0;
    end
    else begin
      maint_count <= maint_count_next;
      for (int i = 0; i < MAINT_DEPTH; i++) begin
        if (maint_pop) begin
          if (maint_enqueue && 32'(maint_count) - 1 == i)
            maint_queue[i] <= maint_push_token;
          else if (i < MAINT_DEPTH - 1)
            maint_queue[i] <= maint_queue[i + 1];
        end
        else if (maint_enqueue && 32'(maint_count) == i) begin
          maint_queue[i] <= maint_push_token;
        end
      end
    end
  end

  // Select the entry of a fill operation by one-hot, from the fill compare on a bypass
  always_comb begin
    queue_select = '0;
    queue_select[maint_queue[0].entry] = 1'b1;
    maint_select = maint_bypass ? fill_take : queue_select;
  end

  // Form the operation from the entry or the invalidate
  // An operation pushed into an empty queue goes straight to the output, so its data comes from the
  // fill register, which the entry and the engine copy only at the end of this cycle.
  always_comb begin
    maint_next = '0;
    if (maint_token.invalidate) begin
      maint_next.kind = maint_bypass ? start_op.kind : engine_op.kind;
      maint_next.segment = maint_bypass ? start_op.segment : engine_op.segment;
      maint_next.vpn = maint_bypass ? start_op.vpn : engine_op.vpn;
    end
    else begin
      maint_next.kind = MAINT_FILL;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (maint_select[e]) begin
          maint_next.segment = maint_next.segment | entry_key[e].segment;
          maint_next.page_size = maint_next.page_size | entry_key[e].page_size;
          maint_next.vpn = maint_next.vpn | entry_key[e].vpn;
        end
      end
      maint_next.ppn = maint_bypass ? fill_message.ppn : entry_ppn[maint_token.entry];
      maint_next.permissions = maint_bypass ? fill_message.permissions : entry_permissions[maint_token.entry];
    end
  end

  vtu_clock_gate u_maint_gate (
    .clk(clk),
    .enable(maint_load),
    .test_enable(scan_en),
    .gated_clk(maint_clk)
  );

  always_ff @(posedge maint_clk)
    maint <= maint_next;

  // Track issued operations until their completion, in order
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      maint_valid <= 1'b0;
      issued_count <= '0;
    end
    else begin
      if (maint_load)
        maint_valid <= 1'b1;
      else if (maint_ready)
        maint_valid <= 1'b0;
      issued_count <= issued_count + $bits(issued_count)'(maint_load) - $bits(issued_count)'(maint_done);
      for (int i = 0; i < ISSUED_DEPTH; i++) begin
        if (maint_done) begin
          if (maint_load && 32'(issued_count) - 1 == i)
            issued[i] <= maint_token;
          else if (i < ISSUED_DEPTH - 1)
            issued[i] <= issued[i + 1];
        end
        else if (maint_load && 32'(issued_count) == i) begin
          issued[i] <= maint_token;
        end
      end
    end
  end

  assign issued_fill_done = maint_done & ~issued[0].invalidate;
  assign issued_invalidate_done = maint_done & issued[0].invalidate;

  // Keep a filled entry matchable until every lookup that read before its write has probed
  if (WINDOW == 0) begin : g_no_window
    always_comb begin
      window_end = '0;
      window_end[issued[0].entry] = issued_fill_done;
    end
  end
  else begin : g_window
    logic [WINDOW-1:0] window_valid;
    logic [WINDOW-1:0][ENTRY_BITS-1:0] window_entry;

    always_ff @(posedge clk) begin
      if (!core_reset_n)
        window_valid <= '0;
      else begin
        window_valid[0] <= issued_fill_done;
        for (int i = 1; i < WINDOW; i++)
          window_valid[i] <= window_valid[i - 1];
      end
    end

    always_ff @(posedge clk) begin
      window_entry[0] <= issued[0].entry;
      for (int i = 1; i < WINDOW; i++)
        window_entry[i] <= window_entry[i - 1];
    end

    always_comb begin
      window_end = '0;
      window_end[window_entry[WINDOW-1]] = window_valid[WINDOW-1];
    end
  end

  // Accept software invalidates and hold an agent invalidate that finds the engine busy
  assign inv_cmd_ready = ~software_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      software_valid <= 1'b0;
      held_valid <= 1'b0;
    end
    else begin
      if (inv_cmd_valid && !software_valid)
        software_valid <= 1'b1;
      else if (inject && !inject_held)
        software_valid <= 1'b0;
      if (fill_invalidate && !start)
        held_valid <= 1'b1;
      else if (inject)
        held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inv_cmd_valid && !software_valid) begin
      software_op.kind <= inv_cmd.kind;
      software_op.segment <= inv_cmd.segment;
      software_op.vpn <= inv_cmd.vpn;
    end
    if (fill_invalidate && !start)
      held_op <= start_op;
  end

  // Step the invalidate through clear, settle, drain and the slots that hold old results
  always_comb begin
    drained = 1'b1;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (drain[e] && (count[e] != '0 || pending_increment[e]))
        drained = 1'b0;
    end
  end

  assign drain_snapshot = (phase == INV_DRAIN) & drained;
  assign finish = (phase == INV_SLOTS) & ~drain_busy;

  vtu_clock_gate u_engine_gate (
    .clk(clk),
    .enable(start | finish),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (start)
      engine_op <= start_op;
    if (finish && engine_agent) begin
      ack_segment <= engine_op.segment;
      ack_vpn <= engine_op.vpn;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      phase <= INV_IDLE;
      engine_agent <= 1'b0;
      settle <= '0;
      ack_pending <= 1'b0;
      inv_cmd_done <= 1'b0;
    end
    else begin
      inv_cmd_done <= finish & ~engine_agent;
      if (finish && engine_agent)
        ack_pending <= 1'b1;
      else if (miss_load && !notice_pending)
        ack_pending <= 1'b0;
      case (phase)
        INV_IDLE: begin
          if (start) begin
            phase <= INV_CLEAR;
            engine_agent <= ~fill_local;
          end
        end
        INV_CLEAR: begin
          if (issued_invalidate_done) begin
            phase <= (WINDOW == 0) ? INV_DRAIN : INV_SETTLE;
            settle <= $bits(settle)'(WINDOW);
          end
        end
        INV_SETTLE: begin
          settle <= settle - 1'b1;
          if (settle == $bits(settle)'(1))
            phase <= INV_DRAIN;
        end
        INV_DRAIN: begin
          if (drained)
            phase <= INV_SLOTS;
        end
        default: begin
          if (finish)
            phase <= INV_IDLE;
        end
      endcase
    end
  end

  // Send the reset notice first and drop fill-channel messages until its answer
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      notice_pending <= 1'b1;
      awaiting_answer <= 1'b1;
      accept_enable <= 1'b0;
    end
    else begin
      if (miss_load)
        notice_pending <= 1'b0;
      if (fill_answer)
        awaiting_answer <= 1'b0;
      accept_enable <= ~awaiting_answer | fill_answer;
    end
  end

  // Look ahead for an invalidate that waits for a cycle without a transfer
  assign start_waits = engine_free_next & ((held_valid & ~inject) | (software_valid & ~(inject & ~inject_held))
                                           | (fill_invalidate & ~start) | (inv_cmd_valid & ~software_valid));

  // Accept a message only with room for its maintenance and for one invalidate start.
  // A held or software invalidate closes the channel for one cycle to get a cycle without a message.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      fill_ready <= 1'b0;
    else
      fill_ready <= (32'(maint_count_next) + 2 <= MAINT_DEPTH) & ~start_waits;
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_misses <= '0;
      event_fill <= 1'b0;
      event_fill_dropped <= 1'b0;
      event_invalidate <= 1'b0;
    end
    else begin
      event_misses <= 3'($countones(candidate[PROBES-1:1]));
      event_fill <= fill_matched;
      event_fill_dropped <= (fill_held & ~fill_local & awaiting_answer & ~fill_answer) | (fill_answer & ~awaiting_answer)
                            | (fill_kind_fill & ~fill_matched);
      event_invalidate <= start;
    end
  end

  // Report an idle table
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      table_idle <= 1'b1;
    else
      table_idle <= (&entry_free) & (unassigned_count == '0) & ~|candidate & ~|decision_valid
                    & ~fill_held & (phase == INV_IDLE) & ~held_valid & ~software_valid & ~ack_pending
                    & (maint_count == '0) & ~maint_valid & (issued_count == '0) & ~miss_valid;
  end

endmodule
