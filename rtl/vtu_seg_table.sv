// Segment table

module vtu_seg_table
  import vtu_pkg::*;
(
  input  logic clk,
  input  logic core_reset_n,

  input  logic table_read,
  input  logic [SEG_BITS-1:0] table_segment,
  output segment_t table_read_data,
  output logic table_read_valid,
  output logic table_busy,

  input  logic seg_cmd_valid,
  input  logic seg_cmd_write,
  input  logic [SEG_BITS-1:0] seg_cmd_segment,
  input  segment_t seg_cmd_data,
  input  logic seg_cmd_enable,
  output logic seg_cmd_done,
  output segment_t seg_cmd_read_data,
  output logic seg_cmd_read_enable
);

  logic command_seen;
  logic command_grant;
  logic command_done;
  logic access;
  logic access_write;
  logic [SEG_BITS-1:0] access_segment;
  logic [SEGMENTS-1:0] segment_valid;
  logic [SEG_BITS-1:0] access_last;
  logic write_last;
  logic enable_last;
  logic read_last;
  logic [SEG_BITS-1:0] read_held;
  logic [63:0] read_low;
  logic [63:0] read_high;

  // Grant a command once, in the cycle after it is raised
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      command_seen <= 1'b0;
      command_grant <= 1'b0;
      command_done <= 1'b0;
    end else begin
      command_seen <= seg_cmd_valid;
      command_grant <= seg_cmd_valid & ~command_seen;
      command_done <= command_grant;
    end
  end

  assign table_busy = command_grant;

  // Select the access
  assign access = command_grant | table_read;
  assign access_write = command_grant & seg_cmd_write;
  assign access_segment = command_grant ? seg_cmd_segment : table_segment;

  // Entry halves
  vtu_sram_sp_128x64 u_low (
    .clk(clk),
    .enable(access),
    .write(access_write),
    .address(access_segment),
    .write_data(seg_cmd_data[63:0]),
    .read_data(read_low)
  );

  vtu_sram_sp_128x64 u_high (
    .clk(clk),
    .enable(access),
    .write(access_write),
    .address(access_segment),
    .write_data(seg_cmd_data[127:64]),
    .read_data(read_high)
  );

  // Keep the last access
  // The address has no enable because the access is decided late in the cycle.
  always_ff @(posedge clk) begin
    access_last <= access_segment;
    enable_last <= seg_cmd_enable;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_last <= 1'b0;
      write_last <= 1'b0;
    end else begin
      read_last <= access & ~access_write;
      write_last <= access_write;
    end
  end

  // Write the valid bit a cycle after the entry
  // The decode then starts from a flop. A read that could see the old bit is always repeated after the command.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      segment_valid <= '0;
    else if (write_last)
      segment_valid[access_last] <= enable_last;
  end

  // Select the valid bit of the last read
  always_ff @(posedge clk) begin
    if (read_last)
      read_held <= access_last;
  end

  assign table_read_data = segment_t'({read_high, read_low});
  assign table_read_valid = segment_valid[read_last ? access_last : read_held];

  // Command results
  assign seg_cmd_done = command_done;
  assign seg_cmd_read_data = table_read_data;
  assign seg_cmd_read_enable = table_read_valid;

endmodule
