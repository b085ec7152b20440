// Reset synchronizer

module vtu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  logic first;
  logic second;

  // Sample the raw reset through two plain flops
  // Assertion is synchronized as well as release, so the reset never changes in a setup window of the flops it resets.
  always_ff @(posedge clk) begin
    first <= reset_in_n;
    second <= first;
  end

  assign reset_n = second;

endmodule
