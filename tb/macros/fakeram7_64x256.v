// 64x256 SRAM macro model

module fakeram7_64x256 (
  input clk,
  input ce_in,
  input we_in,
  input [5:0] addr_in,
  input [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // Make the read data unknown after a write, so that no user can rely on it.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end
      else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
