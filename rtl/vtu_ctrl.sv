// Core command control and counters

module vtu_ctrl
  import vtu_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,
  input  logic scan_en,

  // Command from the APB side, in its clock domain
  input  logic command_request,
  input  logic [3:0] command_code,
  input  logic [SEG_BITS-1:0] command_argument,
  input  logic [127:0] command_data,
  input  logic core_reset_echo,

  // Handshake levels and read result
  output logic command_acknowledge,
  output logic core_busy,
  output logic core_in_reset,
  output logic [127:0] result_data,
  output logic result_segment_valid,

  // Issue stop and drain
  output logic quiesce,
  input  logic front_idle,
  input  logic cache_idle,
  input  logic back_idle,

  // Segment table port
  output logic seg_cmd_valid,
  output logic seg_cmd_write,
  output logic [SEG_BITS-1:0] seg_cmd_segment,
  output segment_t seg_cmd_data,
  output logic seg_cmd_enable,
  input  logic seg_cmd_done,
  input  segment_t seg_cmd_read_data,
  input  logic seg_cmd_read_enable,

  // Invalidate port
  output logic inv_cmd_valid,
  output invalidate_command_t inv_cmd,
  input  logic inv_cmd_ready,
  input  logic inv_cmd_done,

  // Counter events
  input  events_t events
);

  typedef enum logic [2:0] {
    STATE_REARM,
    STATE_IDLE,
    STATE_DISPATCH,
    STATE_DRAIN,
    STATE_TABLE,
    STATE_INVALIDATE,
    STATE_INVALIDATE_WAIT,
    STATE_DONE
  } state_t;

  state_t state;
  state_t state_next;
  logic request_sync;
  logic echo_sync;
  logic settled;
  logic [3:0] code;
  logic [SEG_BITS-1:0] argument;
  logic segment_write;
  logic units_idle;
  logic [1:0] idle_cycles;
  logic drained;
  logic take;
  logic counter_load;
  logic table_load;
  logic data_load;
  logic data_clk;
  events_t event_register;
  logic [2:0] increment [COUNTERS];
  logic [COUNTERS-1:0] carry;
  logic [15:0] counter_low [COUNTERS];
  logic [15:0] counter_high [COUNTERS];
  logic [15:0] selected_low;
  logic [15:0] selected_high;
  logic selected_carry;
  logic [31:0] counter_read;

  // Synchronize the APB levels
  vtu_sync u_request_sync (
    .clk(clk),
    .reset_n(core_reset_n),
    .d(command_request),
    .q(request_sync)
  );

  vtu_sync u_echo_sync (
    .clk(clk),
    .reset_n(core_reset_n),
    .d(core_reset_echo),
    .q(echo_sync)
  );

  // Mark the synchronizers refilled
  // The reset clears the request synchronizer, so a request still held from before reads low for two cycles.
  vtu_sync u_settle_sync (
    .clk(clk),
    .reset_n(core_reset_n),
    .d(1'b1),
    .q(settled)
  );

  // Hold the reset level until the APB side has seen it
  // A reset of three core cycles is shorter than an APB cycle, so the level is stretched by this echo.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_in_reset <= 1'b1;
    end else if (echo_sync) begin
      core_in_reset <= 1'b0;
    end
  end

  // Copy the command
  assign take = (state == STATE_IDLE) && request_sync;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      code <= '0;
      argument <= '0;
    end else if (take) begin
      code <= command_code;
      argument <= command_argument;
    end
  end

  assign segment_write = (code == CMD_SEGMENT_WRITE) || (code == CMD_SEGMENT_DISABLE);

  // Count idle cycles while draining
  // The idle levels come from three units in turn, so all three must stay high for four cycles in a row
  // to cover a group that is passing from one unit to the next.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      units_idle <= 1'b0;
      idle_cycles <= '0;
    end else begin
      units_idle <= front_idle & cache_idle & back_idle;
      if ((state == STATE_DRAIN) && units_idle) begin
        idle_cycles <= idle_cycles + 2'd1;
      end else begin
        idle_cycles <= '0;
      end
    end
  end

  assign drained = units_idle && (idle_cycles == 2'd3);

  // Select the next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_REARM: begin
        if (settled && !request_sync) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (request_sync) begin
          state_next = STATE_DISPATCH;
        end
      end
      STATE_DISPATCH: begin
        case (code)
          CMD_SEGMENT_WRITE: state_next = STATE_DRAIN;
          CMD_SEGMENT_DISABLE: state_next = STATE_DRAIN;
          CMD_SEGMENT_READ: state_next = STATE_TABLE;
          CMD_PAGE_INVALIDATE: state_next = STATE_INVALIDATE;
          CMD_SEGMENT_INVALIDATE: state_next = STATE_INVALIDATE;
          CMD_INVALIDATE_ALL: state_next = STATE_INVALIDATE;
          default: state_next = STATE_DONE;
        endcase
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_next = STATE_TABLE;
        end
      end
      STATE_TABLE: begin
        if (seg_cmd_done) begin
          state_next = segment_write ? STATE_INVALIDATE : STATE_DONE;
        end
      end
      STATE_INVALIDATE: begin
        if (inv_cmd_ready) begin
          state_next = inv_cmd_done ? STATE_DONE : STATE_INVALIDATE_WAIT;
        end
      end
      STATE_INVALIDATE_WAIT: begin
        if (inv_cmd_done) begin
          state_next = STATE_DONE;
        end
      end
      default: begin
        if (!request_sync) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // Register the state and its outputs
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state <= STATE_REARM;
      core_busy <= 1'b0;
      command_acknowledge <= 1'b0;
      quiesce <= 1'b0;
      seg_cmd_valid <= 1'b0;
      inv_cmd_valid <= 1'b0;
    end else begin
      state <= state_next;
      core_busy <= (state_next != STATE_REARM) && (state_next != STATE_IDLE);
      command_acknowledge <= state_next == STATE_DONE;
      seg_cmd_valid <= state_next == STATE_TABLE;
      inv_cmd_valid <= state_next == STATE_INVALIDATE;
      if (state_next == STATE_DRAIN) begin
        quiesce <= 1'b1;
      end else if (state_next == STATE_DONE) begin
        quiesce <= 1'b0;
      end
    end
  end

  // Drive the segment table port
  assign seg_cmd_write = segment_write;
  assign seg_cmd_segment = argument;
  assign seg_cmd_data = result_data;
  assign seg_cmd_enable = code == CMD_SEGMENT_WRITE;

  // Drive the invalidate port
  always_comb begin
    inv_cmd.kind = MAINT_SEGMENT_INVALIDATE;
    if (code == CMD_PAGE_INVALIDATE) begin
      inv_cmd.kind = MAINT_PAGE_INVALIDATE;
    end
    if (code == CMD_INVALIDATE_ALL) begin
      inv_cmd.kind = MAINT_INVALIDATE_ALL;
    end
    inv_cmd.segment = argument;
    inv_cmd.vpn = result_data[VPN_BITS-1:0];
  end

  // Load the command data or the read result
  // The register takes the command data when the command is taken, so the crossing is enabled straight from
  // the request synchronizer. It holds the command data until the command ends and then the read result
  // while acknowledge is high.
  assign counter_load = (state == STATE_DISPATCH) && (code == CMD_COUNTER_READ);
  assign table_load = (state == STATE_TABLE) && seg_cmd_done && !segment_write;
  assign data_load = take || counter_load || table_load;

  vtu_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (take) begin
      result_data <= command_data;
    end else if (table_load) begin
      result_data <= seg_cmd_read_data;
    end else begin
      result_data <= {96'b0, counter_read};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result_segment_valid <= 1'b0;
    end else if (table_load) begin
      result_segment_valid <= seg_cmd_read_enable;
    end
  end

  // Register the events
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_register <= '0;
    end else begin
      event_register <= events;
    end
  end

  // Spread the events over the counters
  always_comb begin
    increment[CNT_BEATS] = {2'b00, event_register.beat};
    increment[CNT_ELEMENTS] = event_register.elements;
    increment[CNT_HIT_ELEMENTS] = event_register.hit_elements;
    increment[CNT_MISS_ELEMENTS] = event_register.miss_elements;
    increment[CNT_MISS_REQUESTS] = {2'b00, event_register.miss_request};
    increment[CNT_FILLS] = {2'b00, event_register.fill};
    increment[CNT_FILLS_DROPPED] = {2'b00, event_register.fill_dropped};
    increment[CNT_ERROR_ELEMENTS] = event_register.error_elements;
    increment[CNT_RESULT_BEATS] = {2'b00, event_register.result_beat};
    increment[CNT_REPLAYS] = {2'b00, event_register.replay};
    increment[CNT_INVALIDATES] = {2'b00, event_register.invalidate};
    increment[CNT_BANK_CONFLICTS] = {2'b00, event_register.bank_conflict};
  end

  // Count in two halves behind clock gates
  // Each counter is split at bit 16 with a registered carry, so the upper half is clocked at most once
  // in 16,384 cycles and each add is 16 bits long. Both gates also open during reset, so that the
  // synchronous clear reaches the counter.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic low_enable;
    logic high_enable;
    logic low_clk;
    logic high_clk;
    logic [16:0] low_sum;
    logic [15:0] low;
    logic [15:0] high;

    assign low_sum = {1'b0, low} + 17'(increment[i]);
    assign low_enable = !core_reset_n || (increment[i] != 3'd0);
    assign high_enable = !core_reset_n || carry[i];

    vtu_clock_gate u_low_gate (
      .clk(clk),
      .enable(low_enable),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    vtu_clock_gate u_high_gate (
      .clk(clk),
      .enable(high_enable),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        carry[i] <= 1'b0;
      end else begin
        carry[i] <= low_sum[16];
      end
    end

    always_ff @(posedge low_clk) begin
      if (!core_reset_n) begin
        low <= '0;
      end else begin
        low <= low_sum[15:0];
      end
    end

    always_ff @(posedge high_clk) begin
      if (!core_reset_n) begin
        high <= '0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign counter_low[i] = low;
    assign counter_high[i] = high;
  end

  // Select the counter to read
  // A carry still in flight is added here, so the value read is the count of the cycle.
  always_comb begin
    selected_low = '0;
    selected_high = '0;
    selected_carry = 1'b0;
    if (argument[3:0] < 4'(COUNTERS)) begin
      selected_low = counter_low[argument[3:0]];
      selected_high = counter_high[argument[3:0]];
      selected_carry = carry[argument[3:0]];
    end
  end

  assign counter_read = {selected_high + 16'(selected_carry), selected_low};

endmodule
