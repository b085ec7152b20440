// Netlist with a broken scan chain

module vtu (clk, rst_n, apb_clk, apb_rst_n, req_valid, req_ready, req_data, res_valid, res_data, res_credit,
  miss_valid, miss_ready, miss_data, fill_valid, fill_ready, fill_data, apb_psel, apb_penable, apb_pwrite,
  apb_paddr, apb_pwdata, apb_pstrb, apb_prdata, apb_pready, apb_pslverr, scan_en, scan_in, scan_out);
  input clk, rst_n, apb_clk, apb_rst_n, req_valid, res_credit, miss_ready, fill_valid;
  input apb_psel, apb_penable, apb_pwrite, scan_en;
  input [255:0] req_data;
  input [95:0] fill_data;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [3:0] apb_pstrb;
  input [15:0] scan_in;
  output req_ready, miss_valid, fill_ready, apb_pready, apb_pslverr;
  output [3:0] res_valid;
  output [287:0] res_data;
  output [63:0] miss_data;
  output [31:0] apb_prdata;
  output [15:0] scan_out;
  wire [15:0] middle;

  assign {req_ready, miss_valid, fill_ready, apb_pready, apb_pslverr, res_valid, res_data, miss_data, apb_prdata} = 0;

  // Two flops a chain
  // The second flop of chain 9 takes scan_in[9] itself, so the first one is cut off the chain.
  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : chain
      SDFHx1_ASAP7_75t_L first (.QN(middle[c]), .D(1'b0), .SE(scan_en), .SI(scan_in[c]), .CLK(c == 15 ? apb_clk : clk));
      SDFHx1_ASAP7_75t_L second (.QN(scan_out[c]), .D(1'b0), .SE(scan_en), .SI(c == 9 ? scan_in[c] : middle[c]),
        .CLK(c == 15 ? apb_clk : clk));
    end
  endgenerate

endmodule
