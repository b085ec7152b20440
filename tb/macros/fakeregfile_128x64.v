// 128x64 two-clock register file model

module fakeregfile_128x64 (
  input wclk,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input rclk,
  input ren_in,
  input [6:0] raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Write the masked bits, keep the others
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read on the rising edge and hold until the next read.
  // A read of the word written on the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
