// Park buffer, write queue and replay

module vtu_park
  import vtu_pkg::*;
#(
  parameter int MISS_ENTRIES = 16,
  // A place is held from issue to the group's lookup result, seven cycles with the registered allow,
  // so a hit stream at one group a cycle needs seven places in each lane.
  parameter int LANE_QUEUE_DEPTH = 7
)
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,

  input  logic issue_fire,
  input  logic [2:0] issue_count,
  output logic park_allow,
  output logic replay_lane_req,

  // verilator lint_off UNUSEDSIGNAL
  input  group_result_t lookup_result,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [LANES-1:0] probe_valid,
  input  logic [LANES-1:0][$clog2(MISS_ENTRIES+1)-1:0] probe_list,
  input  logic reprobe_done,
  input  logic [$clog2(MISS_ENTRIES+1)-1:0] reprobe_list,
  input  logic [2:0] pool_count,
  output logic reprobe_valid,
  output logic [SEG_BITS+2+VPN_BITS-1:0] reprobe_key,

  input  logic [MISS_ENTRIES-1:0] entry_ready,
  input  logic [MISS_ENTRIES-1:0][PPN_BITS+2:0] entry_fill,

  output logic replay_start,
  input  logic replay_allow,
  output logic replay_valid,
  output result_lane_t replay_lane,
  output logic [$clog2(MISS_ENTRIES)-1:0] replay_entry,

  output logic park_idle,
  output logic event_replay
);

  localparam int LIST_BITS = $clog2(MISS_ENTRIES + 1);
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);
  localparam int LISTS = MISS_ENTRIES + 1;
  localparam int UNASSIGNED = MISS_ENTRIES;
  localparam int ADDRESS_BITS = $clog2(PARK_ENTRIES);
  localparam int POINTER_BITS = $clog2(LANE_QUEUE_DEPTH);
  localparam int PLACE_BITS = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam int PARK_COUNT_BITS = $clog2(PARK_ENTRIES + 1);
  localparam int ORDER_DEPTH = LANES * LANE_QUEUE_DEPTH - 1;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  typedef struct packed {
    logic [VPN_BITS-1:0] vpn;
    logic [1:0] page_size;
    logic [SEG_BITS-1:0] segment;
    logic [PAGE_OFFSET_BITS-1:0] page_offset;
    logic put;
    logic [TAG_BITS-1:0] tag;
  } element_t;

  // Write queue, one per lane
  element_t [LANES-1:0][LANE_QUEUE_DEPTH-1:0] queue_element;
  logic [LANES-1:0][LANE_QUEUE_DEPTH-1:0][LIST_BITS-1:0] queue_list;
  logic [LANES-1:0][POINTER_BITS-1:0] queue_write;
  logic [LANES-1:0][POINTER_BITS-1:0] queue_read;
  logic [LANES-1:0][PLACE_BITS-1:0] queue_count;
  logic [LANES-1:0][POINTER_BITS-1:0] pending_place;
  logic [LANES-1:0][LANE_QUEUE_DEPTH-1:0] queue_clk;
  logic [LANES-1:0] lane_miss;
  logic [LANES-1:0] lane_return;
  element_t [LANES-1:0] lane_element;
  logic [LANES-1:0] pop_choice;
  logic [LANES-1:0] pop_lane;
  logic pop;

  // Element order of the lane queues, one place for each group with a missed lane
  // The queued lanes of the oldest group stand in a register of their own, and the younger groups in the
  // order queue behind it. The queues hold 28 elements at most, so no more than 27 groups wait behind it.
  logic [LANES-1:0] order_build;
  logic [LANES-1:0] order_group;
  logic order_push;
  logic [LANES-1:0] order_head;
  logic [LANES-1:0] order_head_after;
  logic order_advance;
  logic order_load;
  logic order_enqueue;
  logic [LANES-1:0] order_next;
  logic [ORDER_DEPTH-1:0][LANES-1:0] order_lanes;
  logic [ORDER_BITS-1:0] order_read;
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_COUNT_BITS-1:0] order_count;

  // Park write stage
  logic write_valid;
  element_t write_element;
  logic [LIST_BITS-1:0] write_list;
  logic [ADDRESS_BITS-1:0] write_address;
  element_t pop_element;
  logic [LIST_BITS-1:0] pop_list;
  logic write_clk;

  // Park entries
  logic [PARK_ENTRIES-1:0] park_free;
  logic [PARK_ENTRIES-1:0] free_first;
  logic [ADDRESS_BITS-1:0] free_lowest;
  logic [PARK_ENTRIES-1:0][ADDRESS_BITS-1:0] link;
  logic [PARK_ENTRIES-1:0] link_clk;
  logic [PARK_ENTRIES-1:0] link_write_a;
  logic [PARK_ENTRIES-1:0] link_write_b;
  logic [ADDRESS_BITS-1:0] link_index_a;
  logic [ADDRESS_BITS-1:0] link_index_b;
  logic link_enable_a;
  logic link_enable_b;
  logic [ADDRESS_BITS-1:0] link_data_b;

  // Lists, one per miss entry and one of unassigned elements
  logic [LISTS-1:0][ADDRESS_BITS-1:0] list_head;
  logic [LISTS-1:0][ADDRESS_BITS-1:0] list_tail;
  logic [LISTS-1:0] list_nonempty;
  logic [LISTS-1:0] list_nonempty_next;
  logic [LISTS-1:0] append_a;
  logic [LISTS-1:0] append_b;
  logic [LISTS-1:0] list_pop;
  logic [ADDRESS_BITS-1:0] replay_successor;
  logic [ADDRESS_BITS-1:0] reprobe_successor;

  // Replay
  logic [MISS_ENTRIES-1:0] replay_select;
  logic replay_select_valid;
  logic [ENTRY_BITS-1:0] replay_pointer;
  logic [MISS_ENTRIES-1:0] replay_eligible;
  logic [MISS_ENTRIES-1:0] eligible_upper;
  logic [MISS_ENTRIES-1:0] pick_first;
  logic [MISS_ENTRIES-1:0] pick_upper;
  logic [MISS_ENTRIES-1:0] pick;
  logic [ADDRESS_BITS-1:0] replay_address;
  logic replay_fire;
  logic read_valid;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [63:0] replay_word;
  logic [PPN_BITS+2:0] read_fill;
  result_lane_t replay_next;
  logic [5:0] page_shift;
  logic [PA_BITS-1:0] frame;
  logic permitted;

  // Re-probe
  logic [1:0] reprobe_inflight;
  logic reprobe_fire;
  logic reprobe_read;
  logic [ADDRESS_BITS-1:0] reprobe_address_read;
  logic [ADDRESS_BITS-1:0] reprobe_address_probe;
  logic [ADDRESS_BITS-1:0] reprobe_address_link;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] reprobe_word;
  // verilator lint_on UNUSEDSIGNAL

  // Reservations
  logic [PARK_COUNT_BITS-1:0] park_spare;
  logic [2:0] park_return;
  logic [LANES-1:0][PLACE_BITS-1:0] queue_spare;
  logic [PARK_COUNT_BITS-1:0] park_spare_base;
  logic [PARK_COUNT_BITS-1:0] park_spare_fired;
  logic [LANES-1:0][PLACE_BITS-1:0] queue_spare_base;
  logic [LANES-1:0][PLACE_BITS-1:0] queue_spare_fired;
  logic allow_base;
  logic allow_fired;

  // Split the lanes of the lookup result
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_miss[k] = lookup_result.valid & lookup_result.lane[k].valid & ~lookup_result.lane[k].hit
                     & (lookup_result.lane[k].status == STATUS_OK);
      lane_return[k] = lookup_result.valid & lookup_result.lane[k].valid & ~lane_miss[k];
      lane_element[k].vpn = lookup_result.lane[k].vpn;
      lane_element[k].page_size = lookup_result.lane[k].page_size;
      lane_element[k].segment = lookup_result.lane[k].segment;
      lane_element[k].page_offset = lookup_result.lane[k].page_offset;
      lane_element[k].put = lookup_result.lane[k].put;
      lane_element[k].tag = lookup_result.lane[k].tag;
    end
  end

  // Push missed lanes into their lane queues
  for (genvar k = 0; k < LANES; k++) begin : g_queue
    for (genvar i = 0; i < LANE_QUEUE_DEPTH; i++) begin : g_place
      vtu_clock_gate u_gate (
        .clk(clk),
        .enable(lane_miss[k] & (queue_write[k] == POINTER_BITS'(i))),
        .test_enable(scan_en),
        .gated_clk(queue_clk[k][i])
      );

      element_t stored;

      always_ff @(posedge queue_clk[k][i])
        stored <= lane_element[k];

      assign queue_element[k][i] = stored;

      // Take the probe decision one cycle after the push
      always_ff @(posedge clk) begin
        if (probe_valid[k] && pending_place[k] == POINTER_BITS'(i))
          queue_list[k][i] <= probe_list[k];
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        queue_write[k] <= '0;
        queue_read[k] <= '0;
        queue_count[k] <= '0;
        pending_place[k] <= '0;
      end
      else begin
        pending_place[k] <= queue_write[k];
        if (lane_miss[k])
          queue_write[k] <= (queue_write[k] == POINTER_BITS'(LANE_QUEUE_DEPTH - 1)) ? '0 : queue_write[k] + 1'b1;
        if (pop_lane[k])
          queue_read[k] <= (queue_read[k] == POINTER_BITS'(LANE_QUEUE_DEPTH - 1)) ? '0 : queue_read[k] + 1'b1;
        queue_count[k] <= queue_count[k] + PLACE_BITS'(lane_miss[k]) - PLACE_BITS'(pop_lane[k]);
      end
    end
  end

  // Collect the missed lanes of a group over its pieces
  // A bank conflict or a maintenance reservation splits a group into pieces, which can serve a higher lane
  // before a lower one. The group enters the order only with its final piece, so that its lanes leave the
  // queues in lane order, and the park buffer and the unassigned list take the elements in element order.
  assign order_group = order_build | lane_miss;
  assign order_push = lookup_result.valid & lookup_result.last & (|order_group);

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      order_build <= '0;
    else if (lookup_result.valid)
      order_build <= lookup_result.last ? '0 : order_group;
  end

  // Move to the next group when the pop of this cycle empties the oldest one
  // A group that arrives while no older group is queued goes straight to the head register.
  always_comb begin
    order_head_after = order_head & ~pop_lane;
    order_advance = order_head_after == '0;
    order_load = order_advance & (order_count != '0);
    order_enqueue = order_push & ~(order_advance & (order_count == '0));
    order_next = order_load ? order_lanes[order_read] : order_head_after;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      order_head <= '0;
    else if (order_advance && order_count == '0)
      order_head <= order_push ? order_group : '0;
    else
      order_head <= order_next;
  end

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    always_ff @(posedge clk) begin
      if (order_enqueue && order_write == ORDER_BITS'(i))
        order_lanes[i] <= order_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
    end
    else begin
      if (order_enqueue)
        order_write <= (order_write == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_write + 1'b1;
      if (order_load)
        order_read <= (order_read == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_read + 1'b1;
      order_count <= order_count + ORDER_COUNT_BITS'(order_enqueue) - ORDER_COUNT_BITS'(order_load);
    end
  end

  // Choose the next cycle's popping lane, the lowest lane of the oldest group
  // A group is recorded at the end of the cycle of its final piece, so its first pop comes two cycles after
  // that piece's push, when the probe decision of every lane is stored.
  // The choice is registered because it selects every bit of the park word, and a choice made in the
  // same cycle as the pop left too little of the cycle for that fan-out.
  always_comb begin
    pop_choice = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (order_next[k]) begin
        pop_choice = '0;
        pop_choice[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      pop_lane <= '0;
    else
      pop_lane <= pop_choice;
  end

  // Pop the chosen queue head
  always_comb begin
    pop = |pop_lane;
    pop_element = '0;
    pop_list = '0;
    for (int k = 0; k < LANES; k++) begin
      if (pop_lane[k]) begin
        pop_element = pop_element | queue_element[k][queue_read[k]];
        pop_list = pop_list | queue_list[k][queue_read[k]];
      end
    end
  end

  // Take the lowest free park entry
  always_comb begin
    free_first = '0;
    for (int a = PARK_ENTRIES - 1; a >= 0; a--) begin
      if (park_free[a]) begin
        free_first = '0;
        free_first[a] = 1'b1;
      end
    end
    free_lowest = '0;
    for (int a = 0; a < PARK_ENTRIES; a++) begin
      if (free_first[a])
        free_lowest = free_lowest | ADDRESS_BITS'(a);
    end
  end

  // Register the park write
  vtu_clock_gate u_write_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_element <= pop_element;
    write_list <= pop_list;
    write_address <= free_lowest;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      write_valid <= 1'b0;
    else
      write_valid <= pop;
  end

  // Keep the replay fields low and the probe key high
  vtu_sram_2c_128x64 u_park_low (
    .write_clk(clk),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data({15'b0, write_element.page_size, write_element.page_offset, write_element.put, write_element.tag}),
    .read_clk(clk),
    .read_enable(replay_fire),
    .read_address(replay_address),
    .read_data(replay_word)
  );

  vtu_sram_2c_128x64 u_park_high (
    .write_clk(clk),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data({10'b0, write_element.vpn, write_element.page_size, write_element.segment}),
    .read_clk(clk),
    .read_enable(reprobe_fire),
    .read_address(list_head[UNASSIGNED]),
    .read_data(reprobe_word)
  );

  // Track free park entries
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      park_free <= '1;
    else begin
      for (int a = 0; a < PARK_ENTRIES; a++) begin
        if (pop && free_first[a])
          park_free[a] <= 1'b0;
        else if (replay_fire && replay_address == ADDRESS_BITS'(a))
          park_free[a] <= 1'b1;
      end
    end
  end

  // Append the park write (a), then the re-probed element (b)
  assign link_enable_a = write_valid & list_nonempty[write_list];
  assign link_index_a = list_tail[write_list];
  assign link_enable_b = reprobe_done & ((write_valid & (write_list == reprobe_list)) | list_nonempty[reprobe_list]);
  assign link_index_b = (write_valid & (write_list == reprobe_list)) ? write_address : list_tail[reprobe_list];
  assign link_data_b = reprobe_address_link;

  for (genvar a = 0; a < PARK_ENTRIES; a++) begin : g_link
    assign link_write_a[a] = link_enable_a & (link_index_a == ADDRESS_BITS'(a));
    assign link_write_b[a] = link_enable_b & (link_index_b == ADDRESS_BITS'(a));

    vtu_clock_gate u_gate (
      .clk(clk),
      .enable(link_write_a[a] | link_write_b[a]),
      .test_enable(scan_en),
      .gated_clk(link_clk[a])
    );

    logic [ADDRESS_BITS-1:0] stored;

    always_ff @(posedge link_clk[a])
      stored <= link_write_b[a] ? link_data_b : write_address;

    assign link[a] = stored;
  end

  // Read the successors of the two heads popped in this cycle
  assign replay_successor = link[replay_address];
  assign reprobe_successor = link[list_head[UNASSIGNED]];

  // Update heads and tails
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      append_a[l] = write_valid & (write_list == LIST_BITS'(l));
      append_b[l] = reprobe_done & (reprobe_list == LIST_BITS'(l));
      if (l == UNASSIGNED)
        list_pop[l] = reprobe_fire;
      else
        list_pop[l] = replay_fire & replay_select[l];
      list_nonempty_next[l] = (list_nonempty[l] & ~(list_pop[l] & (list_head[l] == list_tail[l])))
                              | append_a[l] | append_b[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LISTS; l++) begin
      if (append_b[l])
        list_tail[l] <= reprobe_address_link;
      else if (append_a[l])
        list_tail[l] <= write_address;

      if (list_pop[l] && list_head[l] != list_tail[l])
        list_head[l] <= (l == UNASSIGNED) ? reprobe_successor : replay_successor;
      else if (list_pop[l] || !list_nonempty[l])
        list_head[l] <= append_a[l] ? write_address : reprobe_address_link;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      list_nonempty <= '0;
    else
      list_nonempty <= list_nonempty_next;
  end

  // Select the next entry to replay, round robin, from the next list state
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      replay_eligible[e] = entry_ready[e] & list_nonempty_next[e];
      eligible_upper[e] = replay_eligible[e] & (ENTRY_BITS'(e) >= replay_pointer);
    end
    pick_first = '0;
    pick_upper = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (replay_eligible[e]) begin
        pick_first = '0;
        pick_first[e] = 1'b1;
      end
      if (eligible_upper[e]) begin
        pick_upper = '0;
        pick_upper[e] = 1'b1;
      end
    end
    pick = (|eligible_upper) ? pick_upper : pick_first;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      replay_select <= '0;
      replay_select_valid <= 1'b0;
      replay_pointer <= '0;
      replay_lane_req <= 1'b0;
    end
    else begin
      replay_select <= pick;
      replay_select_valid <= |replay_eligible;
      replay_lane_req <= |replay_eligible;
      if (replay_fire) begin
        for (int e = 0; e < MISS_ENTRIES; e++) begin
          if (replay_select[e])
            replay_pointer <= ENTRY_BITS'(e + 1);
        end
      end
    end
  end

  // Read the head of the selected list
  assign replay_fire = replay_select_valid & replay_allow;
  assign replay_start = replay_fire;

  always_comb begin
    replay_address = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (replay_select[e])
        replay_address = replay_address | list_head[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= replay_fire;
  end

  always_ff @(posedge clk) begin
    if (replay_fire) begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (replay_select[e])
          read_entry <= ENTRY_BITS'(e);
      end
    end
  end

  // Form the replayed result from the entry's own fill
  assign read_fill = entry_fill[read_entry];

  always_comb begin
    case (replay_word[48:47])
      PAGE_4K: page_shift = 6'd12;
      PAGE_64K: page_shift = 6'd16;
      PAGE_2M: page_shift = 6'd21;
      default: page_shift = 6'd30;
    endcase
    frame = {read_fill[PPN_BITS-1:0], 12'b0};
    for (int b = 0; b < PAGE_OFFSET_BITS; b++) begin
      if (6'(b) < page_shift)
        frame[b] = replay_word[17 + b];
    end
    permitted = replay_word[16] ? read_fill[PPN_BITS + PERM_WRITE] : read_fill[PPN_BITS + PERM_READ];
    replay_next.tag = replay_word[15:0];
    if (read_fill[PPN_BITS + 2]) begin
      replay_next.status = STATUS_TRANSLATION_FAULT;
      replay_next.address = '0;
    end
    else if (!permitted) begin
      replay_next.status = STATUS_PERMISSION;
      replay_next.address = '0;
    end
    else begin
      replay_next.status = STATUS_OK;
      replay_next.address = frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      replay_valid <= 1'b0;
    else
      replay_valid <= read_valid;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      replay_lane <= replay_next;
      replay_entry <= read_entry;
    end
  end

  assign event_replay = replay_valid;

  // Re-probe the oldest unassigned element while the pool can take it
  assign reprobe_fire = list_nonempty[UNASSIGNED] & (pool_count > 3'(reprobe_inflight));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      reprobe_read <= 1'b0;
      reprobe_valid <= 1'b0;
    end
    else begin
      reprobe_read <= reprobe_fire;
      reprobe_valid <= reprobe_read;
    end
  end

  assign reprobe_inflight = 2'(reprobe_read) + 2'(reprobe_valid);

  always_ff @(posedge clk) begin
    reprobe_address_read <= list_head[UNASSIGNED];
    reprobe_address_probe <= reprobe_address_read;
    reprobe_address_link <= reprobe_address_probe;
  end

  always_ff @(posedge clk) begin
    if (reprobe_read)
      reprobe_key <= {reprobe_word[6:0], reprobe_word[8:7], reprobe_word[53:9]};
  end

  // Return park entries of hits and errors one cycle late, off the lookup result's path
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      park_return <= '0;
    else
      park_return <= 3'($countones(lane_return));
  end

  // Reserve park entries and queue places at issue
  always_comb begin
    park_spare_base = park_spare + PARK_COUNT_BITS'(park_return) + PARK_COUNT_BITS'(replay_fire);
    park_spare_fired = park_spare_base - PARK_COUNT_BITS'(issue_count);
    allow_base = park_spare_base >= PARK_COUNT_BITS'(LANES);
    allow_fired = park_spare_fired >= PARK_COUNT_BITS'(LANES);
    for (int k = 0; k < LANES; k++) begin
      queue_spare_base[k] = queue_spare[k] + PLACE_BITS'(lane_return[k]) + PLACE_BITS'(pop_lane[k]);
      queue_spare_fired[k] = queue_spare_base[k] - PLACE_BITS'(32'(issue_count) > k);
      allow_base = allow_base & (queue_spare_base[k] != '0);
      allow_fired = allow_fired & (queue_spare_fired[k] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      park_spare <= PARK_COUNT_BITS'(PARK_ENTRIES);
      queue_spare <= {LANES{PLACE_BITS'(LANE_QUEUE_DEPTH)}};
      park_allow <= 1'b0;
    end
    else if (issue_fire) begin
      park_spare <= park_spare_fired;
      queue_spare <= queue_spare_fired;
      park_allow <= allow_fired;
    end
    else begin
      park_spare <= park_spare_base;
      queue_spare <= queue_spare_base;
      park_allow <= allow_base;
    end
  end

  // Report an empty park
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      park_idle <= 1'b1;
    else
      park_idle <= (&park_free) & ~|lane_miss & ~|queue_count & ~write_valid & ~read_valid & ~replay_valid
                   & ~reprobe_read & ~reprobe_valid & ~reprobe_done;
  end

endmodule
