// APB register file

module vtu_apb
  import vtu_pkg::*;
(
  input  logic apb_clk,
  input  logic apb_reset_n,

  // APB slave
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // Command, held from request to acknowledge
  output logic command_request,
  output logic [3:0] command_code,
  output logic [SEG_BITS-1:0] command_argument,
  output logic [127:0] command_data,

  // Core side, in the core clock domain
  input  logic command_acknowledge,
  input  logic core_busy,
  input  logic core_in_reset,
  input  logic [127:0] result_data,
  input  logic result_segment_valid,
  output logic core_reset_echo
);

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_REQUEST,
    HANDSHAKE_RELEASE
  } handshake_state_t;

  handshake_state_t state;
  logic [1:0] release_cycles;
  logic release_done;
  logic acknowledge_sync;
  logic busy_sync;
  logic in_reset_sync;
  logic settled;
  logic start_wait;
  logic register_busy;
  logic reset_sticky;
  logic segment_valid;
  logic setup_phase;
  logic access_phase;
  logic write_accepted;
  logic address_id;
  logic address_status;
  logic address_command;
  logic address_argument;
  logic address_data;
  logic address_mapped;
  logic code_valid;
  logic transfer_error;
  logic command_write;
  logic command_read;
  logic result_capture;
  logic [31:0] read_value;

  // Synchronize the core levels
  vtu_sync u_acknowledge_sync (
    .clk(apb_clk),
    .reset_n(apb_reset_n),
    .d(command_acknowledge),
    .q(acknowledge_sync)
  );

  vtu_sync u_busy_sync (
    .clk(apb_clk),
    .reset_n(apb_reset_n),
    .d(core_busy),
    .q(busy_sync)
  );

  vtu_sync u_in_reset_sync (
    .clk(apb_clk),
    .reset_n(apb_reset_n),
    .d(core_in_reset),
    .q(in_reset_sync)
  );

  // Mark the synchronizers refilled
  // The reset clears every synchronizer, so busy and acknowledge read low for two cycles whatever the core does.
  // A constant one through a synchronizer of the same depth marks when they show the core again.
  vtu_sync u_settle_sync (
    .clk(apb_clk),
    .reset_n(apb_reset_n),
    .d(1'b1),
    .q(settled)
  );

  // Return the core reset level as seen here
  assign core_reset_echo = in_reset_sync;

  // Decode the address
  assign address_id = apb_paddr == REG_ID;
  assign address_status = apb_paddr == REG_STATUS;
  assign address_command = apb_paddr == REG_COMMAND;
  assign address_argument = apb_paddr == REG_ARGUMENT;
  assign address_data = (apb_paddr[11:4] == REG_DATA0[11:4]) && (apb_paddr[1:0] == 2'b00);
  assign address_mapped = address_id | address_status | address_command | address_argument | address_data;

  // Select read data
  always_comb begin
    read_value = '0;
    if (address_id) begin
      read_value = VTU_ID;
    end
    if (address_status) begin
      read_value[0] = register_busy;
      read_value[1] = segment_valid;
      read_value[2] = in_reset_sync;
      read_value[3] = reset_sticky;
    end
    if (address_command) begin
      read_value[3:0] = command_code;
    end
    if (address_argument) begin
      read_value[SEG_BITS-1:0] = command_argument;
    end
    if (address_data) begin
      read_value = command_data[32*apb_paddr[3:2] +: 32];
    end
  end

  // Check the transfer
  assign register_busy = start_wait | (state != HANDSHAKE_IDLE);
  assign code_valid = (apb_pwdata[3:0] >= CMD_SEGMENT_WRITE) && (apb_pwdata[3:0] <= CMD_COUNTER_READ);

  always_comb begin
    transfer_error = !address_mapped;
    if (apb_pwrite && register_busy && (address_command || address_argument || address_data)) begin
      transfer_error = 1'b1;
    end
    if (apb_pwrite && address_command && in_reset_sync) begin
      transfer_error = 1'b1;
    end
    if (apb_pwrite && address_command && apb_pstrb[0] && !code_valid) begin
      transfer_error = 1'b1;
    end
  end

  // Register the response in the setup phase
  // The error flop is set during reset, so a transfer that starts in reset ends with an error and writes nothing.
  assign setup_phase = apb_psel & ~apb_penable;
  assign access_phase = apb_psel & apb_penable;
  assign write_accepted = access_phase & apb_pwrite & ~apb_pslverr;
  assign apb_pready = 1'b1;

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else if (setup_phase) begin
      apb_pslverr <= transfer_error;
      apb_prdata <= read_value;
    end else begin
      apb_pslverr <= 1'b0;
    end
  end

  // Write the command and argument
  assign command_write = write_accepted & address_command & apb_pstrb[0];

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      command_code <= '0;
      command_argument <= '0;
    end else begin
      if (command_write) begin
        command_code <= apb_pwdata[3:0];
      end
      if (write_accepted && address_argument && apb_pstrb[0]) begin
        command_argument <= apb_pwdata[SEG_BITS-1:0];
      end
    end
  end

  // Write the data registers or take the read result
  assign command_read = (command_code == CMD_SEGMENT_READ) || (command_code == CMD_COUNTER_READ);
  assign result_capture = (state == HANDSHAKE_REQUEST) && acknowledge_sync && command_read;

  always_ff @(posedge apb_clk) begin
    if (result_capture) begin
      command_data <= result_data;
    end else begin
      for (int word = 0; word < 4; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_accepted && address_data && (apb_paddr[3:2] == word[1:0]) && apb_pstrb[lane]) begin
            command_data[32*word+8*lane +: 8] <= apb_pwdata[8*lane +: 8];
          end
        end
      end
    end
  end

  // Keep the segment valid bit of the last read
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      segment_valid <= 1'b0;
    end else if (result_capture && (command_code == CMD_SEGMENT_READ)) begin
      segment_valid <= result_segment_valid;
    end
  end

  // Record a core reset
  // An APB reset sets the record too, since a core reset may have come and gone while the record was held in reset.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      reset_sticky <= 1'b1;
    end else if (in_reset_sync) begin
      reset_sticky <= 1'b1;
    end else if (write_accepted && address_status && apb_pstrb[0] && apb_pwdata[3]) begin
      reset_sticky <= 1'b0;
    end
  end

  // Wait for an idle core after reset
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      start_wait <= 1'b1;
    end else if (settled && !busy_sync && !acknowledge_sync) begin
      start_wait <= 1'b0;
    end
  end

  // Count the cycles spent in release
  // A take by the core in its last cycles before the request fell reaches busy_sync only on the third APB edge in
  // release, so a low busy_sync on the first two proves nothing.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n || (state != HANDSHAKE_RELEASE)) begin
      release_cycles <= '0;
    end else if (release_cycles != 2'd2) begin
      release_cycles <= release_cycles + 2'd1;
    end
  end

  assign release_done = (release_cycles == 2'd2) && !acknowledge_sync && !busy_sync;

  // Run the request handshake
  // A core reset abandons the command, because the core forgets it and waits for the request to fall. The core
  // may also have left its reset and taken the command before the core-in-reset level arrived here, so the release
  // ends only once the core is seen idle.
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state <= HANDSHAKE_IDLE;
      command_request <= 1'b0;
    end else begin
      case (state)
        HANDSHAKE_IDLE: begin
          if (command_write) begin
            state <= HANDSHAKE_REQUEST;
            command_request <= 1'b1;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (acknowledge_sync || in_reset_sync) begin
            state <= HANDSHAKE_RELEASE;
            command_request <= 1'b0;
          end
        end
        default: begin
          if (release_done) begin
            state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
