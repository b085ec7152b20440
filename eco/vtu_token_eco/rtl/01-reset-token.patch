Reset token: the notice carries an 8-bit token that the answer must echo

--- a/rtl/vtu.sv
+++ b/rtl/vtu.sv
@@ -51,6 +51,7 @@
   // Synchronized resets
   logic core_reset_n;
   logic apb_reset_n;
+  logic apb_reset_core_n;
 
   // Issue reservation
   logic issue_allow;
@@ -392,6 +393,13 @@
     .reset_n(apb_reset_n)
   );
 
+  // The APB reset on the core clock, which only tells a reset of both domains to the miss table's reset token
+  vtu_reset_sync u_apb_reset_core_sync (
+    .clk(clk),
+    .reset_in_n(apb_rst_n),
+    .reset_n(apb_reset_core_n)
+  );
+
   // APB register file
   vtu_apb u_apb (
     .apb_clk(apb_clk),
@@ -481,6 +489,7 @@
   ) u_miss_table (
     .clk(clk),
     .core_reset_n(core_reset_n),
+    .apb_reset_n(apb_reset_core_n),
     .scan_en(scan_en),
     .lookup_result(lookup_result),
     .reprobe_valid(reprobe_valid),
--- a/rtl/vtu_miss_table.sv
+++ b/rtl/vtu_miss_table.sv
@@ -8,6 +8,7 @@
 (
   input  logic clk,
   input  logic core_reset_n,
+  input  logic apb_reset_n,
   input  logic scan_en,
 
   // verilator lint_off UNUSEDSIGNAL
@@ -125,6 +126,7 @@
   fill_message_t fill_next;
   logic fill_kind_fill;
   logic fill_answer;
+  logic fill_answer_current;
   logic fill_invalidate;
   logic [MISS_ENTRIES-1:0] fill_segment_equal;
   logic [MISS_ENTRIES-1:0] fill_key_equal;
@@ -137,6 +139,11 @@
   logic awaiting_answer;
   logic notice_pending;
 
+  // Reset token
+  // The token survives a core reset and tells the answer to this reset's notice from an older one.
+  logic [RESET_TOKEN_BITS-1:0] reset_token;
+  logic core_reset_seen_n;
+
   // Invalidate engine
   invalidate_phase_t phase;
   logic engine_agent;
@@ -289,8 +296,11 @@
   end
 
   // Decode the fill-channel message
+  // Every fault message with both permission bits set is an answer, and never a fill, whatever its token. Only an
+  // answer that echoes the current token ends the wait after a core reset.
   assign fill_answer = fill_held & (fill_message.kind == FILL_FAULT)
                        & (fill_message.permissions == FILL_NOTICE_ANSWER_PERMISSIONS);
+  assign fill_answer_current = fill_answer & (fill_message.vpn[RESET_TOKEN_BITS-1:0] == reset_token);
   assign fill_kind_fill = fill_held & ~awaiting_answer & ~fill_answer
                           & ((fill_message.kind == FILL_TRANSLATION) | (fill_message.kind == FILL_FAULT));
   assign fill_invalidate = fill_held & (~awaiting_answer | fill_local)
@@ -716,6 +726,7 @@
     miss_is_request = 1'b0;
     if (notice_pending) begin
       miss_next.kind = MISS_RESET_NOTICE;
+      miss_next.vpn[RESET_TOKEN_BITS-1:0] = reset_token;
     end
     else if (ack_pending) begin
       miss_next.kind = MISS_INVALIDATE_ACK;
@@ -1005,7 +1016,21 @@
     end
   end
 
-  // Send the reset notice first and drop fill-channel messages until its answer
+  // Advance the reset token in the first cycle of each core reset
+  // The token is stable from then on, so the notice, which is loaded once the reset ends at the latest, and the
+  // answer compare use the same value. Only a reset of both clock domains, which the chip asserts together with a
+  // reset of the agent and its channel, clears it.
+  always_ff @(posedge clk)
+    core_reset_seen_n <= core_reset_n;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n && !apb_reset_n)
+      reset_token <= '0;
+    else if (!core_reset_n && core_reset_seen_n)
+      reset_token <= reset_token + 1'b1;
+  end
+
+  // Send the reset notice first and drop fill-channel messages until the answer with the current token
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       notice_pending <= 1'b1;
@@ -1015,9 +1040,9 @@
     else begin
       if (miss_load)
         notice_pending <= 1'b0;
-      if (fill_answer)
+      if (fill_answer_current)
         awaiting_answer <= 1'b0;
-      accept_enable <= ~awaiting_answer | fill_answer;
+      accept_enable <= ~awaiting_answer | fill_answer_current;
     end
   end
 
@@ -1045,7 +1070,7 @@
     else begin
       event_misses <= 3'($countones(candidate[PROBES-1:1]));
       event_fill <= fill_matched;
-      event_fill_dropped <= (fill_held & ~fill_local & awaiting_answer & ~fill_answer) | (fill_answer & ~awaiting_answer)
+      event_fill_dropped <= (fill_held & ~fill_local & awaiting_answer & ~fill_answer_current) | (fill_answer & ~awaiting_answer)
                             | (fill_kind_fill & ~fill_matched);
       event_invalidate <= start;
     end
--- a/rtl/vtu_pkg.sv
+++ b/rtl/vtu_pkg.sv
@@ -108,6 +108,9 @@
   // A fault message with both permission bits set answers the reset notice
   localparam logic [1:0] FILL_NOTICE_ANSWER_PERMISSIONS = 2'b11;
 
+  // Reset token: the low vpn bits of the reset notice (miss_data[18:11]) and of its answer (fill_data[16:9])
+  localparam int RESET_TOKEN_BITS = 8;
+
   typedef struct packed {
     logic [1:0] permissions;
     logic [PPN_BITS-1:0] ppn;
