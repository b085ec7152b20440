// Reset token of the reset notice

`timescale 1ns/1ps

module reset_token_tb #(
  parameter int MISS_ENTRIES = 8
);

  localparam int NOTICE_CYCLES = 40;
  localparam int RESET_CYCLES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  vtu #(.MISS_ENTRIES(MISS_ENTRIES)) dut (.*);

  // Run both clocks
  always #0.4705 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  int failures = 0;
  int notices = 0;

  // Wait for the notice and compare its token
  // The agent never takes the notice, so it stays in the miss output register until the next core reset.
  task automatic expect_notice(input string phase, input logic [7:0] token);
    int waited;
    notices++;
    if (miss_valid !== 1'b0) begin
      $display("reset_token: %s: miss_valid %b when the core reset ends, expected 0", phase, miss_valid);
      failures++;
    end
    waited = 0;
    while (miss_valid !== 1'b1 && waited < NOTICE_CYCLES) begin
      @(negedge clk);
      waited++;
      if ($isunknown(miss_valid)) begin
        $display("reset_token: %s: miss_valid unknown %0d cycles after the core reset", phase, waited);
        failures++;
        return;
      end
    end
    if (miss_valid !== 1'b1) begin
      $display("reset_token: %s: no notice within %0d cycles of the core reset", phase, NOTICE_CYCLES);
      failures++;
    end
    else if ($isunknown(miss_data) || miss_data[1:0] != 2'd2 || miss_data[18:11] != token) begin
      $display("reset_token: %s: notice %h carries token %b, expected %0d", phase, miss_data, miss_data[18:11],
               token);
      failures++;
    end
    else begin
      $display("reset_token: %s: notice with token %0d, %0d cycles after the core reset", phase, miss_data[18:11],
               waited);
    end
  endtask

  // Reset the core alone
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    // Release the APB reset, then the core reset
    $display("reset_token: both resets asserted, %0d miss entries", MISS_ENTRIES);
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    expect_notice("after both resets", 8'd0);

    core_reset();
    expect_notice("after a core reset alone", 8'd1);

    // Reset APB alone, then the core
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (4) @(negedge apb_clk);
    core_reset();
    expect_notice("after an APB reset alone and a core reset", 8'd2);

    // Assert both again and release the core first
    @(negedge apb_clk);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    rst_n = 1'b1;
    fork
      expect_notice("after both resets, the core released first", 8'd0);
      begin
        repeat (2) @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join

    if (failures == 0) begin
      $display("PASS reset token: %0d notices carry known tokens 0, 1, 2 and 0", notices);
    end
    else begin
      $display("FAIL reset token: %0d faults in %0d notices", failures, notices);
      $error("reset token wrong or unknown");
    end
    $finish;
  end

endmodule
