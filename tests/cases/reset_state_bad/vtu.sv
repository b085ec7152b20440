// Design with a ready flop that no reset sets

module vtu #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,
  output logic [3:0]   res_valid,
  output logic [287:0] res_data,
  input  logic         res_credit,
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [63:0]  miss_data,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [95:0]  fill_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Hold the ready without a reset
  always_ff @(posedge clk) begin
    if (req_valid) begin
      req_ready <= 1'b1;
    end
  end

  assign res_valid = '0;
  assign res_data = '0;
  assign miss_valid = 1'b0;
  assign miss_data = '0;
  assign fill_ready = rst_n;
  assign apb_prdata = '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;
  assign scan_out = '0;

endmodule
