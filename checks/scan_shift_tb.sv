// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 16
);

  logic         clk = 1'b1;
  logic         rst_n = 1'b1;
  logic         apb_clk = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [255:0] req_data = '0;
  logic [3:0]   res_valid;
  logic [287:0] res_data;
  logic         res_credit = 1'b0;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [63:0]  miss_data;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [95:0]  fill_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  vtu dut (.*);

  // Shift on both clocks at 10 ns
  // They start high, so that the first sample comes before the first rising edge.
  always #5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  int cycles;
  int scan_flops;
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] seen[];

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) $fatal(1, "FAIL scan shift: no +scan_flops given");

    // Allow twice the length of evenly cut chains
    cycles = 2 * scan_flops / CHAINS + 200;
    sent = new[cycles];
    seen = new[cycles];

    // Shift a random pattern in and record what comes out
    // Every flop starts unknown, so the first known bit at a scan output comes after exactly as many shifts as
    // the chain has flops.
    $display("scan_shift: shifting %0d cycles with scan_en high, %0d scan flops in the netlist", cycles, scan_flops);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      sent[t] = $urandom;
      scan_in = sent[t];
      if (t % 500 == 0) $display("scan_shift: cycle %0d", t);
    end
    check_chains();
    $finish;
  end

  // Check length and data of every chain
  task automatic check_chains();
    int total = 0;
    int failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = -1;
      int wrong = 0;
      logic inverted;
      for (int t = 0; t < cycles && length < 0; t++) begin
        if (!$isunknown(seen[t][c])) length = t;
      end
      if (length <= 0) begin
        if (length < 0) $display("scan_shift: chain %0d: no known bit came out in %0d cycles", c, cycles);
        else $display("scan_shift: chain %0d: the output is known before any shift", c);
        failures++;
        continue;
      end
      inverted = seen[length][c] ^ sent[0][c];
      for (int t = length; t < cycles; t++) begin
        if (seen[t][c] !== (sent[t - length][c] ^ inverted)) wrong++;
      end
      $display("scan_shift: chain %0d: %0d flops, %s, %0d of %0d bits wrong", c, length,
               inverted ? "inverted" : "not inverted", wrong, cycles - length);
      if (wrong != 0) failures++;
      if (inverted != length[0]) begin
        $display("scan_shift: chain %0d: an odd number of flops must invert the data, an even one keep it", c);
        failures++;
      end
      total += length;
    end
    if (total != scan_flops) begin
      $display("scan_shift: the chains hold %0d flops, the netlist %0d", total, scan_flops);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS scan shift: %0d chains, %0d flops, every bit shifted through", CHAINS, total);
    end
    else begin
      $display("FAIL scan shift: %0d faults in the chains above", failures);
      $error("scan shift failed");
    end
  endtask

endmodule
