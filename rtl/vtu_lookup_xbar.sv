// Lookup arbiter and lane crossbars

module vtu_lookup_xbar
  import vtu_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,

  input  logic front_valid,
  input  group_request_t front_group,
  output logic front_hold,

  input  logic maint_valid,
  input  maintenance_t maint,
  output logic maint_ready,
  output logic maint_done,

  output logic [BANKS-1:0] bank_lookup,
  output logic [BANKS-1:0] bank_fill,
  output logic [BANKS-1:0] bank_page_invalidate,
  output logic [BANKS-1:0] bank_segment_invalidate,
  output logic [BANKS-1:0][SEG_BITS-1:0] bank_segment,
  output logic [BANKS-1:0][1:0] bank_page_size,
  output logic [BANKS-1:0][VPN_BITS-1:2] bank_vpn,
  output logic [PPN_BITS-1:0] bank_fill_ppn,
  output logic [1:0] bank_fill_permissions,
  output logic bank_invalidate_all,
  input  logic [BANKS-1:0] bank_hit,
  input  logic [BANKS-1:0][PPN_BITS-1:0] bank_ppn,
  input  logic [BANKS-1:0][1:0] bank_permissions,

  output group_result_t lookup_result,
  output logic [2:0] event_hits,
  output logic event_conflict,
  output logic cache_idle
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SET_BITS = $clog2(SETS);
  localparam int DONE_DELAY = 3;

  typedef struct packed {
    logic [SEG_BITS-1:0] segment;
    logic [1:0] page_size;
    logic [VPN_BITS-1:0] vpn;
  } page_key_t;

  typedef struct packed {
    logic last;
    group_request_t group;
  } piece_t;

  // Arbiter
  logic [LANES-1:0] served;
  logic [LANES-1:0] lane_pending;
  logic [LANES-1:0] lane_active;
  page_key_t [LANES-1:0] lane_key;
  logic [LANES-1:0][BANK_BITS-1:0] lane_bank;
  logic [LANES-1:0][LANES-1:0] same_page;
  logic [LANES-1:0][LANES-1:0] ahead_in_bank;
  logic [LANES-1:0][LANES-1:0] first_ahead;
  logic [LANES-1:0] lane_lose;
  logic [LANES-1:0] lane_wait;
  logic [LANES-1:0] lane_emit;
  logic [BANKS-1:0] bank_wanted;
  page_key_t [BANKS-1:0] bank_key;

  // Maintenance
  logic [BANK_BITS-1:0] maint_bank;
  logic maint_one_bank;
  logic maint_accept;
  logic issue_valid;
  maintenance_t issue;
  logic [BANK_BITS-1:0] issue_bank;
  logic issue_one_bank;
  logic [BANKS-1:0] issue_touches;
  logic [BANKS-1:0] issue_takes;
  logic issue_clk;
  logic scan_start;
  logic scan_next;
  logic scan_active;
  logic scan_last;
  logic [SET_BITS-1:0] scan_set;
  logic [BANKS-1:0] reserved_next;
  logic [BANKS-1:0] bank_reserved;
  logic [DONE_DELAY-1:0] done_pipe;
  logic fill_clk;

  // Forward crossbar register
  logic [BANKS-1:0] lookup_next;
  logic [BANKS-1:0] fill_next;
  logic [BANKS-1:0] page_next;
  logic [BANKS-1:0] segment_next;
  logic [BANKS-1:0] request_load;
  page_key_t [BANKS-1:0] request_next;
  logic [BANKS-1:0] request_clk;

  // Lane pipeline
  logic piece_next_valid;
  piece_t piece_next;
  logic [2:0] piece_valid;
  piece_t piece_arbitrated;
  piece_t piece_read;
  piece_t piece_compared;
  logic [2:0] piece_clk;

  // Return crossbar
  logic [LANES-1:0][BANK_BITS-1:0] return_bank;
  logic [LANES-1:0] return_allowed;
  logic [LANES-1:0][PA_BITS-1:0] return_mask;
  lane_result_t [LANES-1:0] return_lane;
  logic [LANES-1:0] return_hit_ok;
  logic [2:0] hit_count;
  logic result_valid;
  logic result_last;
  logic [3:0] result_slot;
  lane_result_t [LANES-1:0] result_lane;
  logic result_clk;

  // Qualify the presented lanes
  // A lane with an error status takes no bank and is returned with the group's first piece.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_pending[i] = front_valid & front_group.lane[i].valid & ~served[i];
      lane_active[i] = lane_pending[i] & (front_group.lane[i].status == STATUS_OK);
      lane_key[i].segment = front_group.lane[i].segment;
      lane_key[i].page_size = front_group.lane[i].page_size;
      lane_key[i].vpn = front_group.lane[i].vpn;
      lane_bank[i] = front_group.lane[i].vpn[BANK_BITS-1:0];
    end
  end

  // Compare lane pairs
  always_comb begin
    same_page = '0;
    ahead_in_bank = '0;
    for (int i = 1; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        same_page[j][i] = lane_key[j] == lane_key[i];
        ahead_in_bank[j][i] = lane_active[j] & (lane_bank[j] == lane_bank[i]);
      end
    end
  end

  // Find lanes whose bank serves another page
  // The lowest active lane of a bank wins it, and every lane on that lane's page is served with it.
  always_comb begin
    first_ahead = '0;
    lane_lose = '0;
    for (int i = 1; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        first_ahead[j][i] = ahead_in_bank[j][i];
        for (int k = 0; k < j; k++) begin
          first_ahead[j][i] = first_ahead[j][i] & ~ahead_in_bank[k][i];
        end
        lane_lose[i] = lane_lose[i] | (first_ahead[j][i] & ~same_page[j][i]);
      end
    end
  end

  // Accept maintenance one cycle ahead of its issue
  // An operation is accepted only if it can issue in the next cycle without directly following an
  // operation on one of its banks, so it reads a set after the earlier write or clear. The banks it takes
  // are then known a cycle early and reach the front-end hold from a register.
  assign maint_bank = maint.vpn[BANK_BITS-1:0];
  assign maint_one_bank = (maint.kind == MAINT_FILL) | (maint.kind == MAINT_PAGE_INVALIDATE);
  assign issue_bank = issue.vpn[BANK_BITS-1:0];
  assign issue_one_bank = (issue.kind == MAINT_FILL) | (issue.kind == MAINT_PAGE_INVALIDATE);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      issue_touches[b] = issue_valid & (~issue_one_bank | (issue_bank == BANK_BITS'(b)));
      issue_takes[b] = issue_touches[b] & (issue.kind != MAINT_INVALIDATE_ALL);
    end
  end

  assign maint_accept = maint_valid & ~scan_active & (maint_one_bank ? ~issue_touches[maint_bank] : ~issue_valid);
  assign maint_ready = maint_accept;

  vtu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(maint_accept),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue <= maint;
  end

  // Reserve the banks of the next cycle
  // A fill keeps its bank for a second cycle, in which it writes the set.
  assign scan_start = issue_valid & (issue.kind == MAINT_SEGMENT_INVALIDATE);
  assign scan_next = scan_start | (scan_active & ~scan_last);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      reserved_next[b] = scan_next | (issue_takes[b] & (issue.kind == MAINT_FILL));
      if (maint_accept) begin
        reserved_next[b] = reserved_next[b] | (maint_one_bank ? maint_bank == BANK_BITS'(b) : maint.kind == MAINT_SEGMENT_INVALIDATE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      issue_valid <= 1'b0;
      bank_reserved <= '0;
    end
    else begin
      issue_valid <= maint_accept;
      bank_reserved <= reserved_next;
    end
  end

  // Hold the front end
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_wait[i] = lane_active[i] & (lane_lose[i] | bank_reserved[lane_bank[i]]);
      lane_emit[i] = lane_pending[i] & ~lane_wait[i];
    end
  end

  assign front_hold = |lane_wait;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      served <= '0;
      event_conflict <= 1'b0;
    end
    else begin
      served <= front_hold ? served | lane_emit : '0;
      event_conflict <= front_hold;
    end
  end

  // Route the first lane of each bank
  always_comb begin
    bank_wanted = '0;
    bank_key = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = LANES - 1; i >= 0; i--) begin
        if (lane_active[i] && lane_bank[i] == BANK_BITS'(b)) begin
          bank_wanted[b] = 1'b1;
          bank_key[b] = lane_key[i];
        end
      end
    end
  end

  // Place maintenance in its banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_next[b] = bank_wanted[b] & ~bank_reserved[b];
      fill_next[b] = issue_takes[b] & (issue.kind == MAINT_FILL);
      page_next[b] = issue_takes[b] & (issue.kind == MAINT_PAGE_INVALIDATE);
      segment_next[b] = scan_start | scan_active;
      request_load[b] = lookup_next[b] | fill_next[b] | page_next[b] | segment_next[b];
      request_next[b] = bank_key[b];
      if (issue_takes[b] && issue_one_bank) begin
        request_next[b].segment = issue.segment;
        request_next[b].page_size = issue.page_size;
        request_next[b].vpn = issue.vpn;
      end
      if (segment_next[b]) begin
        request_next[b] = '0;
        request_next[b].segment = issue.segment;
        request_next[b].vpn[BANK_BITS +: SET_BITS] = scan_active ? scan_set : '0;
      end
    end
  end

  // Forward crossbar register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bank_lookup <= '0;
      bank_fill <= '0;
      bank_page_invalidate <= '0;
      bank_segment_invalidate <= '0;
      bank_invalidate_all <= 1'b0;
    end
    else begin
      bank_lookup <= lookup_next;
      bank_fill <= fill_next;
      bank_page_invalidate <= page_next;
      bank_segment_invalidate <= segment_next;
      bank_invalidate_all <= issue_valid & (issue.kind == MAINT_INVALIDATE_ALL);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    vtu_clock_gate u_request_gate (
      .clk(clk),
      .enable(request_load[b]),
      .test_enable(scan_en),
      .gated_clk(request_clk[b])
    );

    page_key_t request;

    always_ff @(posedge request_clk[b]) begin
      request <= request_next[b];
    end

    assign bank_segment[b] = request.segment;
    assign bank_page_size[b] = request.page_size;
    assign bank_vpn[b] = request.vpn[VPN_BITS-1:BANK_BITS];
  end

  // Forward the fill entry
  vtu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(|fill_next),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    bank_fill_ppn <= issue.ppn;
    bank_fill_permissions <= issue.permissions;
  end

  // Step the segment scan through the sets
  assign scan_last = scan_active & (scan_set == SET_BITS'(SETS - 1));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      scan_active <= 1'b0;
      scan_set <= '0;
    end
    else if (scan_start) begin
      scan_active <= 1'b1;
      scan_set <= SET_BITS'(1);
    end
    else if (scan_active) begin
      scan_active <= ~scan_last;
      scan_set <= scan_set + 1'b1;
    end
  end

  // Signal completion after the last write or clear
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      done_pipe <= '0;
    end
    else begin
      done_pipe <= {done_pipe[DONE_DELAY-2:0], (issue_valid & ~scan_start) | scan_last};
    end
  end

  assign maint_done = done_pipe[DONE_DELAY-1];

  // Form the piece of this cycle
  // A held cycle that serves no lane sends no piece, and the final cycle always sends one.
  assign piece_next_valid = front_valid & (|lane_emit | ~front_hold);

  always_comb begin
    piece_next.last = ~front_hold;
    piece_next.group = front_group;
    for (int i = 0; i < LANES; i++) begin
      piece_next.group.lane[i].valid = lane_emit[i];
    end
  end

  // Carry pieces beside the banks
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      piece_valid <= '0;
    end
    else begin
      piece_valid <= {piece_valid[1:0], piece_next_valid};
    end
  end

  vtu_clock_gate u_piece_gate_0 (
    .clk(clk),
    .enable(piece_next_valid),
    .test_enable(scan_en),
    .gated_clk(piece_clk[0])
  );

  vtu_clock_gate u_piece_gate_1 (
    .clk(clk),
    .enable(piece_valid[0]),
    .test_enable(scan_en),
    .gated_clk(piece_clk[1])
  );

  vtu_clock_gate u_piece_gate_2 (
    .clk(clk),
    .enable(piece_valid[1]),
    .test_enable(scan_en),
    .gated_clk(piece_clk[2])
  );

  always_ff @(posedge piece_clk[0]) begin
    piece_arbitrated <= piece_next;
  end

  always_ff @(posedge piece_clk[1]) begin
    piece_read <= piece_arbitrated;
  end

  always_ff @(posedge piece_clk[2]) begin
    piece_compared <= piece_read;
  end

  // Return bank results to the lanes
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      return_bank[i] = piece_compared.group.lane[i].vpn[BANK_BITS-1:0];
      return_allowed[i] = bank_permissions[return_bank[i]][piece_compared.group.lane[i].put ? PERM_WRITE : PERM_READ];
      case (piece_compared.group.lane[i].page_size)
        PAGE_4K: return_mask[i] = PA_BITS'((1 << 12) - 1);
        PAGE_64K: return_mask[i] = PA_BITS'((1 << 16) - 1);
        PAGE_2M: return_mask[i] = PA_BITS'((1 << 21) - 1);
        default: return_mask[i] = PA_BITS'((1 << 30) - 1);
      endcase
      return_lane[i].valid = piece_compared.group.lane[i].valid;
      return_lane[i].hit = piece_compared.group.lane[i].valid & (piece_compared.group.lane[i].status == STATUS_OK) & bank_hit[return_bank[i]];
      return_lane[i].status = piece_compared.group.lane[i].status;
      return_lane[i].tag = piece_compared.group.lane[i].tag;
      return_lane[i].put = piece_compared.group.lane[i].put;
      return_lane[i].segment = piece_compared.group.lane[i].segment;
      return_lane[i].page_size = piece_compared.group.lane[i].page_size;
      return_lane[i].vpn = piece_compared.group.lane[i].vpn;
      return_lane[i].page_offset = piece_compared.group.lane[i].page_offset;
      return_lane[i].address = '0;
      return_hit_ok[i] = return_lane[i].hit & return_allowed[i];
      if (return_lane[i].hit && !return_allowed[i]) begin
        return_lane[i].status = STATUS_PERMISSION;
      end
      if (return_hit_ok[i]) begin
        return_lane[i].address = ({bank_ppn[return_bank[i]], 12'd0} & ~return_mask[i]) | (PA_BITS'(piece_compared.group.lane[i].page_offset) & return_mask[i]);
      end
    end
  end

  // Count the hit elements
  always_comb begin
    hit_count = '0;
    for (int i = 0; i < LANES; i++) begin
      hit_count = hit_count + 3'(return_hit_ok[i]);
    end
  end

  // Return register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      event_hits <= '0;
    end
    else begin
      result_valid <= piece_valid[2];
      result_last <= piece_valid[2] & piece_compared.last;
      event_hits <= piece_valid[2] ? hit_count : 3'd0;
    end
  end

  vtu_clock_gate u_result_gate (
    .clk(clk),
    .enable(piece_valid[2]),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_slot <= piece_compared.group.slot;
    result_lane <= return_lane;
  end

  // Qualify the lanes with the piece
  always_comb begin
    lookup_result.valid = result_valid;
    lookup_result.last = result_last;
    lookup_result.slot = result_slot;
    lookup_result.lane = result_lane;
    for (int i = 0; i < LANES; i++) begin
      lookup_result.lane[i].valid = result_valid & result_lane[i].valid;
    end
  end

  // Report idle when no lane or maintenance is in flight
  assign cache_idle = ~(|served | |piece_valid | result_valid | issue_valid | scan_active | |done_pipe);

endmodule
