// Level synchronizer

module vtu_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  // Sample the level through two flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
