// Element address generation and checks

module vtu_addr_gen
  import vtu_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,
  input  logic front_hold,

  input  logic issue_ready,
  input  logic issue_capture,
  input  logic [3:0] issue_slot,
  input  logic [LANES-1:0] issue_lanes,
  input  logic [3:0] issue_index_select,
  input  logic [63:0] issue_offset,
  input  logic [31:0] issue_stride,
  input  logic [127:0] issue_indices,
  input  logic [1:0] issue_size,
  input  logic [TAG_BITS-1:0] issue_tag,
  input  logic [KEY_BITS-1:0] issue_key,
  input  logic [SEG_BITS-1:0] issue_segment,
  input  logic issue_put,
  output logic [63:0] issue_next_offset,

  input  segment_t table_read_data,
  input  logic table_read_valid,

  output logic front_valid,
  output group_request_t front_group,
  output logic front_idle
);

  // Lane steps
  logic [63:0] stride_one;
  logic [63:0] stride_two;
  logic [63:0] stride_four;
  logic [LANES-1:0][63:0] index_step;
  logic [LANES-1:0][63:0] lane_step;
  logic [LANES-1:0][63:0] lane_offset;
  logic [63:0] three_offset;
  logic [63:0] four_offset;

  // Stage 1
  logic stage1_valid;
  logic [3:0] stage1_slot;
  logic [LANES-1:0] stage1_lanes;
  logic [1:0] stage1_size;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [KEY_BITS-1:0] stage1_key;
  logic [SEG_BITS-1:0] stage1_segment;
  logic stage1_put;
  logic [LANES-1:0][63:0] stage1_offset;

  // Segment of the stage 1 group
  logic segment_valid;
  logic [VA_BITS-1:0] segment_base;
  logic [LEN_BITS-1:0] segment_length;
  logic [KEY_BITS-1:0] segment_key;
  logic [1:0] segment_permissions;
  logic [1:0] segment_page_size;

  // Stage 2
  logic [3:0] size_bytes;
  logic [2:0] size_mask;
  logic [3:0] segment_status;
  group_request_t group_next;

  // Gated clocks
  logic stage1_enable;
  logic stage1_clock;
  logic segment_enable;
  logic segment_clock;
  logic stage2_enable;
  logic stage2_clock;

  // Form the lane steps
  assign stride_one = {{32{issue_stride[31]}}, issue_stride};
  assign stride_two = {stride_one[62:0], 1'b0};
  assign stride_four = {stride_one[61:0], 2'b0};

  // Scale the indices, which are zero for a strided descriptor, as is the stride of an indexed one
  for (genvar k = 0; k < LANES; k++) begin : g_index
    logic [31:0] index;

    assign index = issue_indices[32*k +: 32];
    assign index_step[k] = ({64{issue_index_select[0]}} & {32'd0, index})
                         | ({64{issue_index_select[1]}} & {31'd0, index, 1'b0})
                         | ({64{issue_index_select[2]}} & {30'd0, index, 2'b0})
                         | ({64{issue_index_select[3]}} & {29'd0, index, 3'b0});
  end

  assign lane_step[0] = index_step[0];
  assign lane_step[1] = index_step[1] | stride_one;
  assign lane_step[2] = index_step[2] | stride_two;
  assign lane_step[3] = index_step[3] | stride_two;

  // Add the lane offsets
  assign lane_offset[0] = issue_offset + lane_step[0];
  assign lane_offset[1] = issue_offset + lane_step[1];
  assign lane_offset[2] = issue_offset + lane_step[2];

  // Add three times the stride as twice and once, which synthesis builds as one carry-save level
  assign lane_offset[3] = issue_offset + lane_step[3] + stride_one;

  // Advance the running offset by the group size
  // Only groups of four, or of three under replay_lane_req, leave elements behind them. Both sums have adders of
  // their own, so that the index selects stay out of the running offset's loop.
  assign three_offset = issue_offset + stride_two + stride_one;
  assign four_offset = issue_offset + stride_four;
  assign issue_next_offset = issue_lanes[3] ? four_offset : three_offset;

  // Stage 1 register
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      stage1_valid <= 1'b0;
    else if (!front_hold)
      stage1_valid <= issue_ready;
  end

  assign stage1_enable = ~front_hold & issue_ready;

  vtu_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_enable),
    .test_enable(scan_en),
    .gated_clk(stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_slot <= issue_slot;
    stage1_lanes <= issue_lanes;
    stage1_size <= issue_size;
    stage1_tag <= issue_tag;
    stage1_key <= issue_key;
    stage1_segment <= issue_segment;
    stage1_put <= issue_put;
    stage1_offset <= lane_offset;
  end

  // Capture the segment with the first group after its read
  // Later groups of the descriptor keep it, so stage 2 starts from flops and not from the table read.
  assign segment_enable = ~front_hold & issue_ready & issue_capture;

  vtu_clock_gate u_segment_gate (
    .clk(clk),
    .enable(segment_enable),
    .test_enable(scan_en),
    .gated_clk(segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    segment_valid <= table_read_valid;
    segment_base <= table_read_data.base;
    segment_length <= table_read_data.length;
    segment_key <= table_read_data.key;
    segment_permissions <= table_read_data.permissions;
    segment_page_size <= table_read_data.page_size;
  end

  // Check the segment
  always_comb begin
    if (!segment_valid)
      segment_status = STATUS_INVALID_SEGMENT;
    else if (stage1_key != segment_key)
      segment_status = STATUS_KEY;
    else if (!segment_permissions[stage1_put ? PERM_WRITE : PERM_READ])
      segment_status = STATUS_PERMISSION;
    else
      segment_status = STATUS_OK;
  end

  assign size_bytes = 4'd1 << stage1_size;
  assign size_mask = size_bytes[2:0] - 3'd1;

  // Check and split each lane
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [VA_BITS-1:0] address;
    logic [LEN_BITS:0] element_end;
    logic beyond;
    logic [2:0] low_address;
    logic misaligned;

    assign address = segment_base + stage1_offset[k][VA_BITS-1:0];
    assign element_end = {1'b0, stage1_offset[k][LEN_BITS-1:0]} + {{(LEN_BITS - 3){1'b0}}, size_bytes};
    assign beyond = (|stage1_offset[k][63:LEN_BITS]) | (element_end > {1'b0, segment_length});
    assign low_address = segment_base[2:0] + stage1_offset[k][2:0];
    assign misaligned = |(low_address & size_mask);

    always_comb begin
      group_next.lane[k].valid = stage1_lanes[k];
      group_next.lane[k].tag = stage1_tag + TAG_BITS'(k);
      group_next.lane[k].put = stage1_put;
      group_next.lane[k].segment = stage1_segment;
      group_next.lane[k].page_size = segment_page_size;

      if (segment_status != STATUS_OK)
        group_next.lane[k].status = segment_status;
      else if (beyond)
        group_next.lane[k].status = STATUS_BOUND;
      else if (misaligned)
        group_next.lane[k].status = STATUS_ALIGNMENT;
      else
        group_next.lane[k].status = STATUS_OK;

      case (segment_page_size)
        PAGE_4K: begin
          group_next.lane[k].vpn = address[VA_BITS-1:12];
          group_next.lane[k].page_offset = {18'd0, address[11:0]};
        end
        PAGE_64K: begin
          group_next.lane[k].vpn = {4'd0, address[VA_BITS-1:16]};
          group_next.lane[k].page_offset = {14'd0, address[15:0]};
        end
        PAGE_2M: begin
          group_next.lane[k].vpn = {9'd0, address[VA_BITS-1:21]};
          group_next.lane[k].page_offset = {9'd0, address[20:0]};
        end
        default: begin
          group_next.lane[k].vpn = {18'd0, address[VA_BITS-1:30]};
          group_next.lane[k].page_offset = address[29:0];
        end
      endcase
    end
  end

  assign group_next.slot = stage1_slot;

  // Stage 2 register
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      front_valid <= 1'b0;
    else if (!front_hold)
      front_valid <= stage1_valid;
  end

  assign stage2_enable = ~front_hold & stage1_valid;

  vtu_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_enable),
    .test_enable(scan_en),
    .gated_clk(stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    front_group <= group_next;
  end

  assign front_idle = ~stage1_valid & ~front_valid;

endmodule
