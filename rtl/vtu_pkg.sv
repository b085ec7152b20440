// Vector translation unit types

package vtu_pkg;

  // Address widths
  localparam int VA_BITS = 57;
  localparam int PA_BITS = 52;
  localparam int VPN_BITS = 45;
  localparam int PPN_BITS = 40;
  localparam int PAGE_OFFSET_BITS = 30;
  localparam int SEG_BITS = 7;
  localparam int TAG_BITS = 16;
  localparam int KEY_BITS = 24;
  localparam int LEN_BITS = 40;

  // Sizes
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int SEGMENTS = 128;
  localparam int PARK_ENTRIES = 128;
  localparam int PARK_QUEUE_DEPTH = 28;
  localparam int RESULT_SLOTS = 8;
  localparam int RESULT_CREDITS = 8;
  localparam int COUNTERS = 12;

  // Page size codes
  localparam logic [1:0] PAGE_4K = 2'd0;
  localparam logic [1:0] PAGE_64K = 2'd1;
  localparam logic [1:0] PAGE_2M = 2'd2;
  localparam logic [1:0] PAGE_1G = 2'd3;

  // Result status codes
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BOUND = 4'd1;
  localparam logic [3:0] STATUS_KEY = 4'd2;
  localparam logic [3:0] STATUS_PERMISSION = 4'd3;
  localparam logic [3:0] STATUS_INVALID_SEGMENT = 4'd4;
  localparam logic [3:0] STATUS_TRANSLATION_FAULT = 4'd5;
  localparam logic [3:0] STATUS_ALIGNMENT = 4'd6;

  // Permission bits, in segments and page entries
  localparam int PERM_READ = 0;
  localparam int PERM_WRITE = 1;

  // Descriptor beat, req_data[255:0]
  localparam int DESC_OFFSET_LSB = 0;
  localparam int DESC_STRIDE_LSB = 64;
  localparam int DESC_COUNT_LSB = 96;
  localparam int DESC_KEY_LSB = 112;
  localparam int DESC_TAG_LSB = 136;
  localparam int DESC_SEG_LSB = 152;
  localparam int DESC_SIZE_LSB = 159;
  localparam int DESC_OP_BIT = 161;
  localparam int DESC_MODE_BIT = 162;

  typedef struct packed {
    logic [92:0] reserved;
    logic indexed;
    logic put;
    logic [1:0] size_code;
    logic [SEG_BITS-1:0] segment;
    logic [TAG_BITS-1:0] tag_base;
    logic [KEY_BITS-1:0] key;
    logic [15:0] count;
    logic [31:0] stride;
    logic [63:0] offset;
  } descriptor_t;

  // Segment entry, 128 bits: low half in one SRAM, high half in the other
  typedef struct packed {
    logic [2:0] reserved;
    logic [1:0] page_size;
    logic [1:0] permissions;
    logic [KEY_BITS-1:0] key;
    logic [LEN_BITS-1:0] length;
    logic [VA_BITS-1:0] base;
  } segment_t;

  // Result lane, 72 bits, lane k at res_data[72k +: 72]
  typedef struct packed {
    logic [3:0] status;
    logic [TAG_BITS-1:0] tag;
    logic [PA_BITS-1:0] address;
  } result_lane_t;

  // Miss channel message types, miss_data[1:0]
  localparam logic [1:0] MISS_REQUEST = 2'd0;
  localparam logic [1:0] MISS_INVALIDATE_ACK = 2'd1;
  localparam logic [1:0] MISS_RESET_NOTICE = 2'd2;

  typedef struct packed {
    logic [2:0] reserved;
    logic [4:0] entry;
    logic [VPN_BITS-1:0] vpn;
    logic [1:0] page_size;
    logic [SEG_BITS-1:0] segment;
    logic [1:0] kind;
  } miss_message_t;

  // Fill channel message types, fill_data[1:0]
  localparam logic [1:0] FILL_TRANSLATION = 2'd0;
  localparam logic [1:0] FILL_FAULT = 2'd1;
  localparam logic [1:0] FILL_PAGE_INVALIDATE = 2'd2;
  localparam logic [1:0] FILL_SEGMENT_INVALIDATE = 2'd3;

  // A fault message with both permission bits set answers the reset notice
  localparam logic [1:0] FILL_NOTICE_ANSWER_PERMISSIONS = 2'b11;

  typedef struct packed {
    logic [1:0] permissions;
    logic [PPN_BITS-1:0] ppn;
    logic [VPN_BITS-1:0] vpn;
    logic [SEG_BITS-1:0] segment;
    logic [1:0] kind;
  } fill_message_t;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_ARGUMENT = 12'h00C;
  localparam logic [11:0] REG_DATA0 = 12'h010;
  localparam logic [11:0] REG_DATA1 = 12'h014;
  localparam logic [11:0] REG_DATA2 = 12'h018;
  localparam logic [11:0] REG_DATA3 = 12'h01C;
  localparam logic [31:0] VTU_ID = 32'h5654_0100;

  // Command codes, REG_COMMAND[3:0]
  localparam logic [3:0] CMD_SEGMENT_WRITE = 4'd1;
  localparam logic [3:0] CMD_SEGMENT_READ = 4'd2;
  localparam logic [3:0] CMD_SEGMENT_DISABLE = 4'd3;
  localparam logic [3:0] CMD_PAGE_INVALIDATE = 4'd4;
  localparam logic [3:0] CMD_SEGMENT_INVALIDATE = 4'd5;
  localparam logic [3:0] CMD_INVALIDATE_ALL = 4'd6;
  localparam logic [3:0] CMD_COUNTER_READ = 4'd7;

  // Counter indices, for CMD_COUNTER_READ
  localparam int CNT_BEATS = 0;
  localparam int CNT_ELEMENTS = 1;
  localparam int CNT_HIT_ELEMENTS = 2;
  localparam int CNT_MISS_ELEMENTS = 3;
  localparam int CNT_MISS_REQUESTS = 4;
  localparam int CNT_FILLS = 5;
  localparam int CNT_FILLS_DROPPED = 6;
  localparam int CNT_ERROR_ELEMENTS = 7;
  localparam int CNT_RESULT_BEATS = 8;
  localparam int CNT_REPLAYS = 9;
  localparam int CNT_INVALIDATES = 10;
  localparam int CNT_BANK_CONFLICTS = 11;

  // Lane after the address stage, the input of the arbiter (end of cycle 2)
  typedef struct packed {
    logic valid;
    logic [3:0] status;
    logic [TAG_BITS-1:0] tag;
    logic put;
    logic [SEG_BITS-1:0] segment;
    logic [1:0] page_size;
    logic [VPN_BITS-1:0] vpn;
    logic [PAGE_OFFSET_BITS-1:0] page_offset;
  } lane_request_t;

  // Lane after the return crossbar (end of cycle 6)
  typedef struct packed {
    logic valid;
    logic hit;
    logic [3:0] status;
    logic [TAG_BITS-1:0] tag;
    logic put;
    logic [SEG_BITS-1:0] segment;
    logic [1:0] page_size;
    logic [VPN_BITS-1:0] vpn;
    logic [PAGE_OFFSET_BITS-1:0] page_offset;
    logic [PA_BITS-1:0] address;
  } lane_result_t;

  // Group from the address stage to the arbiter; lanes keep their positions to the result slot
  typedef struct packed {
    logic [3:0] slot;
    lane_request_t [LANES-1:0] lane;
  } group_request_t;

  // Piece of a group after the return crossbar; last marks the group's final piece
  typedef struct packed {
    logic valid;
    logic last;
    logic [3:0] slot;
    lane_result_t [LANES-1:0] lane;
  } group_result_t;

  // Cache maintenance operations, from the miss table to the arbiter
  localparam logic [1:0] MAINT_FILL = 2'd0;
  localparam logic [1:0] MAINT_PAGE_INVALIDATE = 2'd1;
  localparam logic [1:0] MAINT_SEGMENT_INVALIDATE = 2'd2;
  localparam logic [1:0] MAINT_INVALIDATE_ALL = 2'd3;

  // A lookup that read a bank in or before the cycle of maint_done reaches lookup_result this many cycles later at most
  localparam int LOOKUP_DRAIN_CYCLES = 3;

  typedef struct packed {
    logic [1:0] kind;
    logic [SEG_BITS-1:0] segment;
    logic [1:0] page_size;
    logic [VPN_BITS-1:0] vpn;
    logic [PPN_BITS-1:0] ppn;
    logic [1:0] permissions;
  } maintenance_t;

  // Invalidate commands, from control to the miss table
  typedef struct packed {
    logic [1:0] kind;
    logic [SEG_BITS-1:0] segment;
    logic [VPN_BITS-1:0] vpn;
  } invalidate_command_t;

  // Event pulses for the counters
  typedef struct packed {
    logic beat;
    logic [2:0] elements;
    logic [2:0] hit_elements;
    logic [2:0] miss_elements;
    logic miss_request;
    logic fill;
    logic fill_dropped;
    logic [2:0] error_elements;
    logic result_beat;
    logic replay;
    logic invalidate;
    logic bank_conflict;
  } events_t;

endpackage
