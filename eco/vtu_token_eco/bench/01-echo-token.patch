Bench: the agent echoes the reset notice's token in its answer

--- a/tb/vtu_tb.sv
+++ b/tb/vtu_tb.sv
@@ -25,6 +25,11 @@
   // Agent answer time of the new-page stream, in cycles from request to fill
   localparam int MISS_ANSWER_CYCLES = 2;
 
+  // Reset token: the low vpn bits of the reset notice, miss_data[18:11], which the agent echoes in its answer's
+  // low vpn bits, fill_data[16:9]
+  localparam int TOKEN_BITS = 8;
+  localparam logic [61:0] TOKEN_FIELD = 62'((1 << TOKEN_BITS) - 1) << 9;
+
   // Fill item sources and miss_ready modes
   localparam int SOURCE_REPLY = 0;
   localparam int SOURCE_INVALIDATE = 1;
@@ -515,7 +520,7 @@
     acks++;
   endfunction
 
-  function automatic void receive_notice();
+  function automatic void receive_notice(miss_message_t notice);
     longint last_due;
     fill_item_t keep[$];
     expect_notice = 0;
@@ -541,6 +546,7 @@
       message = '0;
       message.kind = FILL_FAULT;
       message.permissions = FILL_NOTICE_ANSWER_PERMISSIONS;
+      message.vpn[TOKEN_BITS-1:0] = notice.vpn[TOKEN_BITS-1:0];
       answer.due = last_due + answer_delay;
       answer.source = SOURCE_ANSWER;
       answer.request = -1;
@@ -612,10 +618,10 @@
       else if (expect_notice) begin
         if (message.kind != MISS_RESET_NOTICE)
           fail($sformatf("first miss message after core reset is kind %0d, not the reset notice", message.kind));
-        else if (message[63:2] != 0)
-          fail($sformatf("reset notice %h has fields set", message));
+        else if ((message[63:2] & ~TOKEN_FIELD) != 0)
+          fail($sformatf("reset notice %h has fields set besides its token", message));
         else
-          receive_notice();
+          receive_notice(message);
       end
       else begin
         if (message.reserved != 0)
