// Request input and issue control

module vtu_req_in
  import vtu_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,

  input  logic req_valid,
  output logic req_ready,
  input  logic [255:0] req_data,

  input  logic accept_enable,
  input  logic quiesce,
  input  logic front_hold,

  input  logic issue_allow,
  input  logic replay_lane_req,
  output logic issue_fire,
  output logic [2:0] issue_count,

  output logic table_read,
  output logic [SEG_BITS-1:0] table_segment,
  input  logic table_busy,

  output logic issue_ready,
  output logic issue_capture,
  output logic [LANES-1:0] issue_lanes,
  output logic [3:0] issue_index_select,
  output logic [63:0] issue_offset,
  output logic [31:0] issue_stride,
  output logic [127:0] issue_indices,
  output logic [1:0] issue_size,
  output logic [TAG_BITS-1:0] issue_tag,
  output logic [KEY_BITS-1:0] issue_key,
  output logic [SEG_BITS-1:0] issue_segment,
  output logic issue_put,
  input  logic [63:0] issue_next_offset,

  output logic event_beat,
  output logic [2:0] event_elements
);

  localparam int BEAT_BITS = DESC_MODE_BIT + 1;

  // Beat queue
  logic ready;
  logic push;
  logic head_valid;
  logic skid_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] line_first;
  logic [BEAT_BITS-1:0] line_second;

  // Descriptor register
  logic active;
  logic need_read;
  logic at_table;
  logic split;
  logic indexed;
  logic [3:0] index_select;
  logic put;
  logic [1:0] size_code;
  logic [SEG_BITS-1:0] segment;
  logic [KEY_BITS-1:0] key;
  logic [31:0] stride;
  logic [63:0] offset;
  logic [TAG_BITS-1:0] tag;
  logic [15:0] remaining;

  // Issue decisions
  logic index_group;
  logic group_ready;
  logic remaining_few;
  logic remaining_four;
  logic remaining_one;
  logic split_beat;
  logic [2:0] group_size;
  logic beat_done;
  logic last_group;
  logic head_pop;
  logic shift;
  logic descriptor_free;
  logic final_group;
  logic load;
  logic remove_none;
  logic remove_one;
  descriptor_t candidate;
  logic descriptor_read;

  // Gated clocks
  logic head_enable;
  logic head_clock;
  logic skid_enable;
  logic skid_clock;
  logic static_enable;
  logic static_clock;
  logic running_enable;
  logic running_clock;
  logic offset_enable;
  logic offset_clock;

  assign push = req_valid & req_ready;

  // Size the group
  // A split beat has one index left. Otherwise a group takes up to four elements, or three under replay_lane_req.
  assign index_group = indexed & head_valid;
  assign group_ready = active & ~need_read & (~indexed | head_valid);
  assign remaining_few = (remaining[15:2] == 14'd0);
  assign remaining_four = (remaining == 16'd4);
  assign remaining_one = (remaining[15:1] == 15'd0);
  assign split_beat = indexed & split;

  always_comb begin
    if (split_beat)
      group_size = 3'd1;
    else if (remaining_few)
      group_size = remaining[2:0];
    else if (replay_lane_req)
      group_size = 3'd3;
    else
      group_size = 3'd4;
  end

  // Find the last group of the beat and of the descriptor from the count alone
  assign beat_done = split | ~replay_lane_req | remaining_few;
  assign final_group = ~active | (split_beat ? remaining_one : (remaining_few | (remaining_four & ~replay_lane_req)));

  // Decide the issue, without the hold
  assign issue_ready = group_ready & issue_allow & ~quiesce;
  assign last_group = issue_ready & final_group;
  assign head_pop = issue_ready & index_group & beat_done;
  assign shift = issue_ready & index_group & ~beat_done;

  assign issue_fire = issue_ready & ~front_hold;
  assign issue_count = group_size;
  assign issue_lanes = {group_size == 3'd4, group_size >= 3'd3, group_size >= 3'd2, group_size >= 3'd1};
  assign issue_capture = at_table;

  // Order the waiting beats
  assign line_first = head_valid ? head_beat : req_data[BEAT_BITS-1:0];
  assign line_second = skid_valid ? skid_beat : req_data[BEAT_BITS-1:0];

  // Load the next descriptor as the last group of the current one issues
  // The beat after the descriptor's last index beat, or the head when idle, is always a descriptor.
  // A descriptor of no elements loads like any other and leaves the register inactive.
  assign descriptor_free = ~active | last_group;
  assign candidate = descriptor_t'({{(256 - BEAT_BITS){1'b0}}, (active & indexed) ? line_second : line_first});
  assign load = descriptor_free & ((head_valid & ~head_pop) | skid_valid | push);
  assign remove_none = ~head_pop & ~load;
  assign remove_one = head_pop ^ load;

  // Read the segment when a descriptor loads, or again after the table was used
  // A command takes the table first, and its cycle leaves the descriptor waiting for a read.
  assign descriptor_read = active & need_read;
  assign table_read = load | descriptor_read;
  assign table_segment = descriptor_read ? segment : candidate.segment;

  // Present the group
  assign issue_index_select = index_select;
  assign issue_offset = offset;
  assign issue_stride = stride;

  // Take the index left over by a split beat in lane 0
  // A beat is split only by a three-element group under replay_lane_req, so one index is left.
  assign issue_indices = {head_beat[127:32], split ? head_beat[127:96] : head_beat[31:0]};

  assign issue_size = size_code;
  assign issue_tag = tag;
  assign issue_key = key;
  assign issue_segment = segment;
  assign issue_put = put;

  // Queue state
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else if (front_hold || remove_none) begin
      head_valid <= head_valid | push;
      skid_valid <= skid_valid | (head_valid & push);
      ready <= accept_enable & ~(skid_valid | (head_valid & push));
    end else begin
      head_valid <= remove_one & (skid_valid | (head_valid & push));
      skid_valid <= 1'b0;
      ready <= accept_enable;
    end
  end

  // Refuse beats while the core is in reset
  assign req_ready = ready & core_reset_n;

  // Head and skid beats
  assign head_enable = (push & ~head_valid) | (~front_hold & ~remove_none);
  assign skid_enable = push & head_valid;

  vtu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  vtu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_enable),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  // Take the second beat in line, which is the incoming one whenever the head is empty
  always_ff @(posedge head_clock) begin
    head_beat <= line_second;
  end

  always_ff @(posedge skid_clock) begin
    skid_beat <= req_data[BEAT_BITS-1:0];
  end

  // Descriptor state
  // Any table access by a command may change the read data, so the next group reads the segment again.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      need_read <= 1'b0;
      at_table <= 1'b0;
      split <= 1'b0;
    end else if (front_hold) begin
      if (table_busy || (load && at_table)) begin
        need_read <= 1'b1;
        at_table <= 1'b0;
      end else if (descriptor_read) begin
        need_read <= 1'b0;
        at_table <= 1'b1;
      end
    end else begin
      if (load)
        active <= (candidate.count != 16'd0);
      else if (issue_ready)
        active <= ~last_group;

      if (table_busy) begin
        need_read <= 1'b1;
        at_table <= 1'b0;
      end else if (load || descriptor_read) begin
        need_read <= 1'b0;
        at_table <= 1'b1;
      end else if (issue_ready) begin
        at_table <= 1'b0;
      end

      if (load || head_pop)
        split <= 1'b0;
      else if (shift)
        split <= 1'b1;
    end
  end

  // Descriptor fields
  assign static_enable = ~front_hold & load;
  assign running_enable = ~front_hold & (load | issue_ready);
  assign offset_enable = ~front_hold & (load | (issue_ready & ~indexed));

  vtu_clock_gate u_static_gate (
    .clk(clk),
    .enable(static_enable),
    .test_enable(scan_en),
    .gated_clk(static_clock)
  );

  vtu_clock_gate u_running_gate (
    .clk(clk),
    .enable(running_enable),
    .test_enable(scan_en),
    .gated_clk(running_clock)
  );

  vtu_clock_gate u_offset_gate (
    .clk(clk),
    .enable(offset_enable),
    .test_enable(scan_en),
    .gated_clk(offset_clock)
  );

  // Keep a one-hot index scale and no stride for an indexed descriptor, so the lane steps need no select
  always_ff @(posedge static_clock) begin
    indexed <= candidate.indexed;
    index_select <= candidate.indexed ? (4'd1 << candidate.size_code) : 4'd0;
    put <= candidate.put;
    size_code <= candidate.size_code;
    segment <= candidate.segment;
    key <= candidate.key;
    stride <= candidate.indexed ? 32'd0 : candidate.stride;
  end

  // Load a descriptor or count the issued group
  // The load is chosen before the issue is known, since the fields do not matter when nothing loads. A group
  // that leaves elements behind holds four, three, or one after a split beat.
  always_ff @(posedge running_clock) begin
    if (final_group) begin
      tag <= candidate.tag_base;
      remaining <= candidate.count;
    end else if (issue_lanes[3]) begin
      tag <= tag + 16'd4;
      remaining <= remaining - 16'd4;
    end else if (issue_lanes[2]) begin
      tag <= tag + 16'd3;
      remaining <= remaining - 16'd3;
    end else begin
      tag <= tag + 16'd1;
      remaining <= remaining - 16'd1;
    end
  end

  // Advance the offset of a strided descriptor
  // An indexed descriptor keeps its offset, to which its elements add their indices, so its gate stays closed.
  always_ff @(posedge offset_clock) begin
    if (final_group)
      offset <= candidate.offset;
    else
      offset <= issue_next_offset;
  end

  // Count beats and elements
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_beat <= 1'b0;
      event_elements <= 3'd0;
    end else begin
      event_beat <= push;
      event_elements <= issue_fire ? group_size : 3'd0;
    end
  end

endmodule
