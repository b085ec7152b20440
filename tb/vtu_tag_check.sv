// Cached page size check

module vtu_tag_check
  import vtu_pkg::*;
(
  input logic clk,
  input logic core_reset_n,
  input logic seg_cmd_valid,
  input logic seg_cmd_write,
  input logic [SEG_BITS-1:0] seg_cmd_segment,
  input logic inv_cmd_done,
  input logic [63:0] segment_high [0:SEGMENTS-1],
  input logic [SETS-1:0][WAYS-1:0] valid_0,
  input logic [SETS-1:0][WAYS-1:0] valid_1,
  input logic [SETS-1:0][WAYS-1:0] valid_2,
  input logic [SETS-1:0][WAYS-1:0] valid_3,
  input logic [WAYS*64-1:0] tags_0 [0:SETS-1],
  input logic [WAYS*64-1:0] tags_1 [0:SETS-1],
  input logic [WAYS*64-1:0] tags_2 [0:SETS-1],
  input logic [WAYS*64-1:0] tags_3 [0:SETS-1],
  input logic bank_1_fill,
  input logic [1:0] bank_1_page_size
);

  localparam int TAG_LSB = $clog2(BANKS) + $clog2(SETS);

  // Cycles that a written segment stays out of the check after its invalidate is done
  // A segment write changes the table before its segment invalidate clears the cached ways, and the way flags
  // follow the invalidate's last bank access by a few cycles.
  localparam int SETTLE_CYCLES = 16;

  typedef struct packed {
    logic [64-SEG_BITS-2-(VPN_BITS-TAG_LSB)-1:0] reserved;
    logic [SEG_BITS-1:0] segment;
    logic [1:0] page_size;
    logic [VPN_BITS-1:TAG_LSB] vpn;
  } tag_word_t;

  bit settling;
  bit settle_waiting;
  int settle_cycles;
  logic [SEG_BITS-1:0] settle_segment;
  bit failed;
  string failure;
  longint checked;
  longint odd_size_fills;

  initial begin
    settling = 0;
    settle_waiting = 0;
    settle_cycles = 0;
    settle_segment = '0;
    failed = 0;
    failure = "";
    checked = 0;
    odd_size_fills = 0;
  end

  // Read a segment's page size from the table
  function automatic logic [1:0] table_page_size(logic [SEG_BITS-1:0] segment);
    segment_t entry;
    entry = segment_t'({segment_high[segment], 64'd0});
    return entry.page_size;
  endfunction

  // Compare every valid way of a bank with the segment table
  function automatic void check_bank(int bank, logic [SETS-1:0][WAYS-1:0] valid, logic [WAYS*64-1:0] tags [0:SETS-1]);
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < WAYS; w++)
        if (valid[s][w] === 1'b1 && !failed) begin
          tag_word_t tag;
          tag = tag_word_t'(tags[s][64*w +: 64]);
          if (!(settling && tag.segment == settle_segment)) begin
            checked++;
            if (tag.page_size !== table_page_size(tag.segment)) begin
              failed = 1;
              failure = {$sformatf("bank %0d set %0d way %0d holds segment %0d vpn %h ", bank, s, w, tag.segment,
                                   tag.vpn),
                         $sformatf("with page size %0d, the segment table has %0d", tag.page_size,
                                   table_page_size(tag.segment))};
              $display("FAIL cached page size: %s", failure);
              $error("cached page size differs from the segment table");
            end
          end
        end
  endfunction

  always @(posedge clk) begin
    if (core_reset_n !== 1'b1) begin
      settling = 0;
      settle_waiting = 0;
    end
    else begin
      // Check the banks
      check_bank(0, valid_0, tags_0);
      check_bank(1, valid_1, tags_1);
      check_bank(2, valid_2, tags_2);
      check_bank(3, valid_3, tags_3);

      // Count fills that use the low page size bit in bank 1
      if (bank_1_fill === 1'b1 && bank_1_page_size[0] === 1'b1)
        odd_size_fills++;

      // Follow a segment write until its invalidate has settled
      if (seg_cmd_valid === 1'b1 && seg_cmd_write === 1'b1) begin
        settling = 1;
        settle_waiting = 1;
        settle_segment = seg_cmd_segment;
      end
      else if (settle_waiting && inv_cmd_done === 1'b1) begin
        settle_waiting = 0;
        settle_cycles = SETTLE_CYCLES;
      end
      else if (settling && !settle_waiting) begin
        settle_cycles--;
        if (settle_cycles == 0)
          settling = 0;
      end
    end
  end

  // Report the check last, after the bench's own lines
  final begin
    if (failed)
      $display("FAIL cached page size: %s", failure);
    else
      $display("PASS cached page size: %0d checks of a valid way, %0d fills of 64 KiB or 1 GiB pages into bank 1",
               checked, odd_size_fills);
  end

endmodule

// Attach to the unit
bind vtu vtu_tag_check u_tag_check (
  .clk(clk),
  .core_reset_n(core_reset_n),
  .seg_cmd_valid(seg_cmd_valid),
  .seg_cmd_write(seg_cmd_write),
  .seg_cmd_segment(seg_cmd_segment),
  .inv_cmd_done(inv_cmd_done),
  .segment_high(u_seg_table.u_high.u_macro.mem),
  .valid_0(u_bank_0.way_valid),
  .valid_1(u_bank_1.way_valid),
  .valid_2(u_bank_2.way_valid),
  .valid_3(u_bank_3.way_valid),
  .tags_0(u_bank_0.u_tag_ram.u_macro.mem),
  .tags_1(u_bank_1.u_tag_ram.u_macro.mem),
  .tags_2(u_bank_2.u_tag_ram.u_macro.mem),
  .tags_3(u_bank_3.u_tag_ram.u_macro.mem),
  .bank_1_fill(u_bank_1.request_fill),
  .bank_1_page_size(u_bank_1.request_page_size)
);
