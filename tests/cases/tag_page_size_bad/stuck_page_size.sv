// Bank 1 page size bit stuck at 0

module vtu_stuck_page_size;

  // Hold the low page size bit of bank 1's address register at 0
  initial force vtu_tb.dut.u_bank_1.page_size_q[0] = 1'b0;

endmodule

bind vtu_tb vtu_stuck_page_size u_stuck_page_size ();
