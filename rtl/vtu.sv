// Vector translation unit

module vtu
  import vtu_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Request channel
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,

  // Result channel
  output logic [3:0]   res_valid,
  output logic [287:0] res_data,
  input  logic         res_credit,

  // Miss channel
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [63:0]  miss_data,

  // Fill channel
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [95:0]  fill_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Synchronized resets
  logic core_reset_n;
  logic apb_reset_n;

  // Issue reservation
  logic issue_allow;
  logic [3:0] issue_slot;
  logic replay_lane_req;
  logic issue_fire;
  logic [2:0] issue_count;
  logic accept_enable;

  // Address stage to arbiter
  logic front_valid;
  group_request_t front_group;
  logic front_hold;

  // Return crossbar to miss handling and results
  group_result_t lookup_result;

  // Cache maintenance
  logic maint_valid;
  maintenance_t maint;
  logic maint_ready;
  logic maint_done;

  // Segment table port
  logic seg_cmd_valid;
  logic seg_cmd_write;
  logic [SEG_BITS-1:0] seg_cmd_segment;
  segment_t seg_cmd_data;
  logic seg_cmd_enable;
  logic seg_cmd_done;
  segment_t seg_cmd_read_data;
  logic seg_cmd_read_enable;

  // Quiesce and idle
  logic quiesce;
  logic front_idle;
  logic cache_idle;
  logic back_idle;

  // Software invalidates
  logic inv_cmd_valid;
  invalidate_command_t inv_cmd;
  logic inv_cmd_ready;
  logic inv_cmd_done;

  // Counter events
  logic event_beat;
  logic [2:0] event_elements;
  logic [2:0] event_hits;
  logic event_conflict;
  logic [2:0] event_misses;
  logic event_miss_request;
  logic event_fill;
  logic event_fill_dropped;
  logic [2:0] event_errors;
  logic event_result_beat;
  logic event_replay;
  logic event_invalidate;
  events_t events;

  // Pack counter events
  always_comb begin
    events.beat = event_beat;
    events.elements = event_elements;
    events.hit_elements = event_hits;
    events.miss_elements = event_misses;
    events.miss_request = event_miss_request;
    events.fill = event_fill;
    events.fill_dropped = event_fill_dropped;
    events.error_elements = event_errors;
    events.result_beat = event_result_beat;
    events.replay = event_replay;
    events.invalidate = event_invalidate;
    events.bank_conflict = event_conflict;
  end

  // Handshake outputs of the units
  logic unit_req_ready;
  logic unit_fill_ready;
  logic unit_miss_valid;
  logic [3:0] unit_res_valid;

  // Close the ports during a core reset
  // The units' flops clear one edge after core_reset_n falls, so the handshake outputs are also masked by it
  // and no transfer is taken or offered while the logic behind the port is in reset.
  assign req_ready = unit_req_ready & core_reset_n;
  assign fill_ready = unit_fill_ready & core_reset_n;
  assign miss_valid = unit_miss_valid & core_reset_n;
  assign res_valid = unit_res_valid & {4{core_reset_n}};

  // Tie scan outputs until stitching
  assign scan_out = '0;

  // Front group wires
  logic table_read;
  logic [SEG_BITS-1:0] table_segment;
  segment_t table_read_data;
  logic table_read_valid;
  logic table_busy;
  logic issue_ready;
  logic issue_capture;
  logic [LANES-1:0] issue_lanes;
  logic [3:0] issue_index_select;
  logic [63:0] issue_offset;
  logic [31:0] issue_stride;
  logic [127:0] issue_indices;
  logic [1:0] issue_size;
  logic [TAG_BITS-1:0] issue_tag;
  logic [KEY_BITS-1:0] issue_key;
  logic [SEG_BITS-1:0] issue_segment;
  logic issue_put;
  logic [63:0] issue_next_offset;

  // Request input and issue control
  vtu_req_in u_req_in (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_ready(unit_req_ready),
    .req_data(req_data),
    .accept_enable(accept_enable),
    .quiesce(quiesce),
    .front_hold(front_hold),
    .issue_allow(issue_allow),
    .replay_lane_req(replay_lane_req),
    .issue_fire(issue_fire),
    .issue_count(issue_count),
    .table_read(table_read),
    .table_segment(table_segment),
    .table_busy(table_busy),
    .issue_ready(issue_ready),
    .issue_capture(issue_capture),
    .issue_lanes(issue_lanes),
    .issue_index_select(issue_index_select),
    .issue_offset(issue_offset),
    .issue_stride(issue_stride),
    .issue_indices(issue_indices),
    .issue_size(issue_size),
    .issue_tag(issue_tag),
    .issue_key(issue_key),
    .issue_segment(issue_segment),
    .issue_put(issue_put),
    .issue_next_offset(issue_next_offset),
    .event_beat(event_beat),
    .event_elements(event_elements)
  );

  // Segment table
  vtu_seg_table u_seg_table (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .table_read(table_read),
    .table_segment(table_segment),
    .table_read_data(table_read_data),
    .table_read_valid(table_read_valid),
    .table_busy(table_busy),
    .seg_cmd_valid(seg_cmd_valid),
    .seg_cmd_write(seg_cmd_write),
    .seg_cmd_segment(seg_cmd_segment),
    .seg_cmd_data(seg_cmd_data),
    .seg_cmd_enable(seg_cmd_enable),
    .seg_cmd_done(seg_cmd_done),
    .seg_cmd_read_data(seg_cmd_read_data),
    .seg_cmd_read_enable(seg_cmd_read_enable)
  );

  // Address generation and checks
  vtu_addr_gen u_addr_gen (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .front_hold(front_hold),
    .issue_ready(issue_ready),
    .issue_capture(issue_capture),
    .issue_slot(issue_slot),
    .issue_lanes(issue_lanes),
    .issue_index_select(issue_index_select),
    .issue_offset(issue_offset),
    .issue_stride(issue_stride),
    .issue_indices(issue_indices),
    .issue_size(issue_size),
    .issue_tag(issue_tag),
    .issue_key(issue_key),
    .issue_segment(issue_segment),
    .issue_put(issue_put),
    .issue_next_offset(issue_next_offset),
    .table_read_data(table_read_data),
    .table_read_valid(table_read_valid),
    .front_valid(front_valid),
    .front_group(front_group),
    .front_idle(front_idle)
  );

  // Translation cache
  logic [BANKS-1:0] cache_lookup;
  logic [BANKS-1:0] cache_fill;
  logic [BANKS-1:0] cache_page_invalidate;
  logic [BANKS-1:0] cache_segment_invalidate;
  logic [BANKS-1:0][SEG_BITS-1:0] cache_segment;
  logic [BANKS-1:0][1:0] cache_page_size;
  logic [BANKS-1:0][VPN_BITS-1:2] cache_vpn;
  logic [PPN_BITS-1:0] cache_fill_ppn;
  logic [1:0] cache_fill_permissions;
  logic cache_invalidate_all;
  logic [BANKS-1:0] cache_hit;
  logic [BANKS-1:0][PPN_BITS-1:0] cache_ppn;
  logic [BANKS-1:0][1:0] cache_permissions;

  vtu_lookup_xbar u_lookup_xbar (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .front_valid(front_valid),
    .front_group(front_group),
    .front_hold(front_hold),
    .maint_valid(maint_valid),
    .maint(maint),
    .maint_ready(maint_ready),
    .maint_done(maint_done),
    .bank_lookup(cache_lookup),
    .bank_fill(cache_fill),
    .bank_page_invalidate(cache_page_invalidate),
    .bank_segment_invalidate(cache_segment_invalidate),
    .bank_segment(cache_segment),
    .bank_page_size(cache_page_size),
    .bank_vpn(cache_vpn),
    .bank_fill_ppn(cache_fill_ppn),
    .bank_fill_permissions(cache_fill_permissions),
    .bank_invalidate_all(cache_invalidate_all),
    .bank_hit(cache_hit),
    .bank_ppn(cache_ppn),
    .bank_permissions(cache_permissions),
    .lookup_result(lookup_result),
    .event_hits(event_hits),
    .event_conflict(event_conflict),
    .cache_idle(cache_idle)
  );

  // Cache banks, placed at their macro columns
  vtu_tc_bank u_bank_0 (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .request_lookup(cache_lookup[0]),
    .request_fill(cache_fill[0]),
    .request_page_invalidate(cache_page_invalidate[0]),
    .request_segment_invalidate(cache_segment_invalidate[0]),
    .request_segment(cache_segment[0]),
    .request_page_size(cache_page_size[0]),
    .request_vpn(cache_vpn[0]),
    .fill_ppn(cache_fill_ppn),
    .fill_permissions(cache_fill_permissions),
    .invalidate_all(cache_invalidate_all),
    .result_hit(cache_hit[0]),
    .result_ppn(cache_ppn[0]),
    .result_permissions(cache_permissions[0])
  );

  vtu_tc_bank u_bank_1 (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .request_lookup(cache_lookup[1]),
    .request_fill(cache_fill[1]),
    .request_page_invalidate(cache_page_invalidate[1]),
    .request_segment_invalidate(cache_segment_invalidate[1]),
    .request_segment(cache_segment[1]),
    .request_page_size(cache_page_size[1]),
    .request_vpn(cache_vpn[1]),
    .fill_ppn(cache_fill_ppn),
    .fill_permissions(cache_fill_permissions),
    .invalidate_all(cache_invalidate_all),
    .result_hit(cache_hit[1]),
    .result_ppn(cache_ppn[1]),
    .result_permissions(cache_permissions[1])
  );

  vtu_tc_bank u_bank_2 (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .request_lookup(cache_lookup[2]),
    .request_fill(cache_fill[2]),
    .request_page_invalidate(cache_page_invalidate[2]),
    .request_segment_invalidate(cache_segment_invalidate[2]),
    .request_segment(cache_segment[2]),
    .request_page_size(cache_page_size[2]),
    .request_vpn(cache_vpn[2]),
    .fill_ppn(cache_fill_ppn),
    .fill_permissions(cache_fill_permissions),
    .invalidate_all(cache_invalidate_all),
    .result_hit(cache_hit[2]),
    .result_ppn(cache_ppn[2]),
    .result_permissions(cache_permissions[2])
  );

  vtu_tc_bank u_bank_3 (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .request_lookup(cache_lookup[3]),
    .request_fill(cache_fill[3]),
    .request_page_invalidate(cache_page_invalidate[3]),
    .request_segment_invalidate(cache_segment_invalidate[3]),
    .request_segment(cache_segment[3]),
    .request_page_size(cache_page_size[3]),
    .request_vpn(cache_vpn[3]),
    .fill_ppn(cache_fill_ppn),
    .fill_permissions(cache_fill_permissions),
    .invalidate_all(cache_invalidate_all),
    .result_hit(cache_hit[3]),
    .result_ppn(cache_ppn[3]),
    .result_permissions(cache_permissions[3])
  );

  // Command handshake
  logic command_request;
  logic [3:0] command_code;
  logic [SEG_BITS-1:0] command_argument;
  logic [127:0] command_data;
  logic command_acknowledge;
  logic core_busy;
  logic core_in_reset;
  logic core_reset_echo;
  logic [127:0] result_data;
  logic result_segment_valid;

  // Reset synchronizers
  vtu_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_n(core_reset_n)
  );

  vtu_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .reset_in_n(apb_rst_n),
    .reset_n(apb_reset_n)
  );

  // APB register file
  vtu_apb u_apb (
    .apb_clk(apb_clk),
    .apb_reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .command_request(command_request),
    .command_code(command_code),
    .command_argument(command_argument),
    .command_data(command_data),
    .command_acknowledge(command_acknowledge),
    .core_busy(core_busy),
    .core_in_reset(core_in_reset),
    .result_data(result_data),
    .result_segment_valid(result_segment_valid),
    .core_reset_echo(core_reset_echo)
  );

  // Core command control and counters
  vtu_ctrl u_ctrl (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .command_request(command_request),
    .command_code(command_code),
    .command_argument(command_argument),
    .command_data(command_data),
    .core_reset_echo(core_reset_echo),
    .command_acknowledge(command_acknowledge),
    .core_busy(core_busy),
    .core_in_reset(core_in_reset),
    .result_data(result_data),
    .result_segment_valid(result_segment_valid),
    .quiesce(quiesce),
    .front_idle(front_idle),
    .cache_idle(cache_idle),
    .back_idle(back_idle),
    .seg_cmd_valid(seg_cmd_valid),
    .seg_cmd_write(seg_cmd_write),
    .seg_cmd_segment(seg_cmd_segment),
    .seg_cmd_data(seg_cmd_data),
    .seg_cmd_enable(seg_cmd_enable),
    .seg_cmd_done(seg_cmd_done),
    .seg_cmd_read_data(seg_cmd_read_data),
    .seg_cmd_read_enable(seg_cmd_read_enable),
    .inv_cmd_valid(inv_cmd_valid),
    .inv_cmd(inv_cmd),
    .inv_cmd_ready(inv_cmd_ready),
    .inv_cmd_done(inv_cmd_done),
    .events(events)
  );

  // Back group wires
  // Needs the top's parameter MISS_ENTRIES (8 to 24, default 16).
  logic park_allow;
  logic park_idle;
  logic table_idle;
  logic [LANES-1:0] probe_valid;
  logic [LANES-1:0][$clog2(MISS_ENTRIES+1)-1:0] probe_list;
  logic reprobe_done;
  logic [$clog2(MISS_ENTRIES+1)-1:0] reprobe_list;
  logic [2:0] pool_count;
  logic reprobe_valid;
  logic [SEG_BITS+2+VPN_BITS-1:0] reprobe_key;
  logic [MISS_ENTRIES-1:0] entry_ready;
  logic [MISS_ENTRIES-1:0][PPN_BITS+2:0] entry_fill;
  logic replay_start;
  logic replay_allow;
  logic replay_valid;
  result_lane_t replay_lane;
  logic [$clog2(MISS_ENTRIES)-1:0] replay_entry;
  logic drain_snapshot;
  logic drain_busy;

  assign back_idle = table_idle & park_idle;

  // Miss table
  vtu_miss_table #(
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_miss_table (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .lookup_result(lookup_result),
    .reprobe_valid(reprobe_valid),
    .reprobe_key(reprobe_key),
    .probe_valid(probe_valid),
    .probe_list(probe_list),
    .reprobe_done(reprobe_done),
    .reprobe_list(reprobe_list),
    .pool_count(pool_count),
    .entry_ready(entry_ready),
    .entry_fill(entry_fill),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .drain_snapshot(drain_snapshot),
    .drain_busy(drain_busy),
    .miss_valid(unit_miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .fill_valid(fill_valid),
    .fill_ready(unit_fill_ready),
    .fill_data(fill_data),
    .maint_valid(maint_valid),
    .maint(maint),
    .maint_ready(maint_ready),
    .maint_done(maint_done),
    .inv_cmd_valid(inv_cmd_valid),
    .inv_cmd(inv_cmd),
    .inv_cmd_ready(inv_cmd_ready),
    .inv_cmd_done(inv_cmd_done),
    .accept_enable(accept_enable),
    .table_idle(table_idle),
    .event_misses(event_misses),
    .event_miss_request(event_miss_request),
    .event_fill(event_fill),
    .event_fill_dropped(event_fill_dropped),
    .event_invalidate(event_invalidate)
  );

  // Park buffer and replay
  vtu_park #(
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_park (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .issue_fire(issue_fire),
    .issue_count(issue_count),
    .park_allow(park_allow),
    .replay_lane_req(replay_lane_req),
    .lookup_result(lookup_result),
    .probe_valid(probe_valid),
    .probe_list(probe_list),
    .reprobe_done(reprobe_done),
    .reprobe_list(reprobe_list),
    .pool_count(pool_count),
    .reprobe_valid(reprobe_valid),
    .reprobe_key(reprobe_key),
    .entry_ready(entry_ready),
    .entry_fill(entry_fill),
    .replay_start(replay_start),
    .replay_allow(replay_allow),
    .replay_valid(replay_valid),
    .replay_lane(replay_lane),
    .replay_entry(replay_entry),
    .park_idle(park_idle),
    .event_replay(event_replay)
  );

  // Result slots and result channel
  vtu_result u_result (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .issue_fire(issue_fire),
    .park_allow(park_allow),
    .replay_waiting(replay_lane_req),
    .issue_allow(issue_allow),
    .issue_slot(issue_slot),
    .lookup_result(lookup_result),
    .replay_start(replay_start),
    .replay_allow(replay_allow),
    .replay_valid(replay_valid),
    .replay_lane(replay_lane),
    .drain_snapshot(drain_snapshot),
    .drain_busy(drain_busy),
    .res_valid(unit_res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .event_errors(event_errors),
    .event_result_beat(event_result_beat)
  );

endmodule
