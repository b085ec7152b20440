// Translation cache bank

module vtu_tc_bank
  import vtu_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,

  input  logic request_lookup,
  input  logic request_fill,
  input  logic request_page_invalidate,
  input  logic request_segment_invalidate,
  input  logic [SEG_BITS-1:0] request_segment,
  input  logic [1:0] request_page_size,
  input  logic [VPN_BITS-1:2] request_vpn,
  input  logic [PPN_BITS-1:0] fill_ppn,
  input  logic [1:0] fill_permissions,
  input  logic invalidate_all,

  output logic result_hit,
  output logic [PPN_BITS-1:0] result_ppn,
  output logic [1:0] result_permissions
);

  localparam int SET_LSB = $clog2(BANKS);
  localparam int SET_BITS = $clog2(SETS);
  localparam int TAG_LSB = SET_LSB + SET_BITS;
  localparam int WAY_BITS = $clog2(WAYS);
  localparam int WORD_BITS = 64;

  typedef struct packed {
    logic [WORD_BITS-SEG_BITS-2-(VPN_BITS-TAG_LSB)-1:0] reserved;
    logic [SEG_BITS-1:0] segment;
    logic [1:0] page_size;
    logic [VPN_BITS-1:TAG_LSB] vpn;
  } tag_word_t;

  typedef struct packed {
    logic [WORD_BITS-2-PPN_BITS-1:0] reserved;
    logic [1:0] permissions;
    logic [PPN_BITS-1:0] ppn;
  } entry_word_t;

  // Way state
  logic [SETS-1:0][WAYS-1:0] way_valid;
  logic [WAY_BITS-1:0] victim;

  // Address stage
  logic access;
  logic [SET_BITS-1:0] request_set;
  logic [WAYS-1:0] stored_valid;
  logic [WAYS-1:0] set_valid;
  logic address_clk;
  logic fill_clk;
  logic lookup_q;
  logic fill_q;
  logic page_invalidate_q;
  logic segment_invalidate_q;
  logic [SET_BITS-1:0] set_q;
  logic [SEG_BITS-1:0] segment_q;
  logic [1:0] page_size_q;
  logic [VPN_BITS-1:TAG_LSB] vpn_q;
  logic [WAYS-1:0] valid_q;
  logic [PPN_BITS-1:0] fill_ppn_q;
  logic [1:0] fill_permissions_q;

  // Memories
  logic ram_enable;
  logic [SET_BITS-1:0] ram_address;
  tag_word_t [WAYS-1:0] tag_read;
  tag_word_t [WAYS-1:0] tag_write;
  entry_word_t [WAYS-1:0] entry_read;
  entry_word_t [WAYS-1:0] entry_write;

  // Compare stage
  logic [WAYS-1:0] segment_hit;
  logic [WAYS-1:0] page_size_match;
  logic [WAYS-1:0] vpn_match;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_clear;
  logic [WAY_BITS-1:0] allocate_way;
  logic [WAYS-1:0] fill_way;
  logic any_hit;
  logic [PPN_BITS-1:0] hit_ppn;
  logic [1:0] hit_permissions;
  tag_word_t fill_tag;
  entry_word_t fill_entry;
  logic update_valid;
  logic [SET_BITS-1:0] update_set;
  logic [WAYS-1:0] update_clear;
  logic [WAYS-1:0] update_fill;
  logic valid_enable;
  logic valid_clk;
  logic result_clk;

  // Read the set's way-valid flags
  // The update of the previous compare is still on its way to the flags, so it is forwarded here.
  assign access = request_lookup | request_fill | request_page_invalidate | request_segment_invalidate;
  assign request_set = request_vpn[TAG_LSB-1:SET_LSB];
  assign stored_valid = way_valid[request_set];

  always_comb begin
    set_valid = stored_valid;
    if (update_valid && update_set == request_set) begin
      set_valid = (stored_valid & ~update_clear) | update_fill;
    end
  end

  // Bank address register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lookup_q <= 1'b0;
      fill_q <= 1'b0;
      page_invalidate_q <= 1'b0;
      segment_invalidate_q <= 1'b0;
    end
    else begin
      lookup_q <= request_lookup;
      fill_q <= request_fill;
      page_invalidate_q <= request_page_invalidate;
      segment_invalidate_q <= request_segment_invalidate;
    end
  end

  vtu_clock_gate u_address_gate (
    .clk(clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    set_q <= request_set;
    segment_q <= request_segment;
    page_size_q <= request_page_size;
    vpn_q <= request_vpn[VPN_BITS-1:TAG_LSB];
    valid_q <= set_valid;
  end

  vtu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(request_fill),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_ppn_q <= fill_ppn;
    fill_permissions_q <= fill_permissions;
  end

  // Access both memories, the fill write one cycle after its read
  assign ram_enable = access | fill_q;
  assign ram_address = fill_q ? set_q : request_set;

  vtu_sram_sp_64x256 u_tag_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(fill_q),
    .address(ram_address),
    .write_data(tag_write),
    .read_data(tag_read)
  );

  vtu_sram_sp_64x256 u_entry_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(fill_q),
    .address(ram_address),
    .write_data(entry_write),
    .read_data(entry_read)
  );

  // Compare the ways
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      segment_hit[w] = valid_q[w] & (tag_read[w].segment == segment_q);
      page_size_match[w] = tag_read[w].page_size == page_size_q;
      vpn_match[w] = tag_read[w].vpn == vpn_q;
      way_hit[w] = segment_hit[w] & page_size_match[w] & vpn_match[w];
      way_clear[w] = segment_hit[w] & (segment_invalidate_q | (page_invalidate_q & vpn_match[w]));
    end
  end

  assign any_hit = |way_hit;

  // Select the hit entry
  always_comb begin
    hit_ppn = '0;
    hit_permissions = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_ppn = hit_ppn | ({PPN_BITS{way_hit[w]}} & entry_read[w].ppn);
      hit_permissions = hit_permissions | ({2{way_hit[w]}} & entry_read[w].permissions);
    end
  end

  // Choose a fill way, the first invalid one or the victim
  always_comb begin
    allocate_way = victim;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!valid_q[w]) begin
        allocate_way = WAY_BITS'(w);
      end
    end
  end

  // Merge the fill into the set
  // A fill overwrites a way that already holds its page, so a page never sits in two ways.
  always_comb begin
    fill_tag = '0;
    fill_tag.segment = segment_q;
    fill_tag.page_size = page_size_q;
    fill_tag.vpn = vpn_q;
    fill_entry = '0;
    fill_entry.permissions = fill_permissions_q;
    fill_entry.ppn = fill_ppn_q;
    for (int w = 0; w < WAYS; w++) begin
      fill_way[w] = any_hit ? way_hit[w] : allocate_way == WAY_BITS'(w);
      tag_write[w] = fill_way[w] ? fill_tag : tag_read[w];
      entry_write[w] = fill_way[w] ? fill_entry : entry_read[w];
    end
  end

  // Register the way-valid update
  // The flags change one cycle after the compare, which keeps the compare off the 256 flag enables.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      update_valid <= 1'b0;
    end
    else begin
      update_valid <= fill_q | page_invalidate_q | segment_invalidate_q;
    end
  end

  always_ff @(posedge clk) begin
    update_set <= set_q;
    update_clear <= way_clear;
    update_fill <= {WAYS{fill_q}} & fill_way;
  end

  // Update the way-valid flags
  // Invalidate-all wins over an update in the same cycle, because it was accepted later.
  assign valid_enable = ~core_reset_n | invalidate_all | update_valid;

  vtu_clock_gate u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (!core_reset_n || invalidate_all) begin
          way_valid[s][w] <= 1'b0;
        end
        else if (update_set == SET_BITS'(s)) begin
          way_valid[s][w] <= (way_valid[s][w] & ~update_clear[w]) | update_fill[w];
        end
      end
    end
  end

  // Step the victim on every fill
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      victim <= '0;
    end
    else if (fill_q) begin
      victim <= victim + 1'b1;
    end
  end

  // Bank output register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result_hit <= 1'b0;
    end
    else begin
      result_hit <= lookup_q & any_hit;
    end
  end

  vtu_clock_gate u_result_gate (
    .clk(clk),
    .enable(lookup_q),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_ppn <= hit_ppn;
    result_permissions <= hit_permissions;
  end

endmodule
