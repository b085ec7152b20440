// Control outputs after reset

`timescale 1ns/1ps

module reset_state_tb #(
  parameter int MISS_ENTRIES = 8
);

  localparam int WATCH_CYCLES = 300;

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

  wire [9:0] control = {req_ready, res_valid, miss_valid, fill_ready, apb_pready, apb_pslverr};
  int unknown_cycles = 0;

  // Watch the control outputs for a while
  task automatic watch(input string phase);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          $display("reset_state: %s at %0d ns: req_ready %b res_valid %b miss_valid %b fill_ready %b apb_pready %b apb_pslverr %b",
                   phase, $time, req_ready, res_valid, miss_valid, fill_ready, apb_pready, apb_pslverr);
      end
    end
    $display("reset_state: %s watched for %0d core cycles", phase, WATCH_CYCLES);
  endtask

  initial begin
    // Release the APB reset, then the core reset
    $display("reset_state: both resets asserted, %0d miss entries", MISS_ENTRIES);
    repeat (4) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    $display("reset_state: APB reset released, then core reset at %0d ns", $time);
    watch("after APB then core");

    // Assert both again and release in the other order
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(negedge apb_clk);
    rst_n = 1'b1;
    repeat (2) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    $display("reset_state: core reset released, then APB reset at %0d ns", $time);
    watch("after core then APB");

    if (unknown_cycles == 0) begin
      $display("PASS reset state: no control output unknown in %0d core cycles after the resets", 2 * WATCH_CYCLES);
    end
    else begin
      $display("FAIL reset state: control outputs unknown in %0d core cycles after the resets", unknown_cycles);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
