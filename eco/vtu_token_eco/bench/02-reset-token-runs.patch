Bench: reset token runs, with answers held back or kept in flight across core resets and each notice's token checked at the ports

--- a/tb/vtu_ref_model.sv
+++ b/tb/vtu_ref_model.sv
@@ -6,6 +6,9 @@
 
   localparam longint FOREVER = 64'sh3fff_ffff_ffff_ffff;
 
+  // The reset token stands in the low vpn bits of the notice, miss_data[18:11], and of its answer, fill_data[16:9]
+  localparam int TOKEN_BITS = 8;
+
   // Mix a 64-bit value
   function automatic longint unsigned mix64(longint unsigned value);
     longint unsigned z;
@@ -157,6 +160,10 @@
     longint fills_dropped;
     longint invalidates;
 
+    // Token of the next notice
+    logic [TOKEN_BITS-1:0] last_token;
+    int resets_since_notice;
+
     function new(longint unsigned seed);
       for (int s = 0; s < SEGMENTS; s++) begin
         segment_version initial_version;
@@ -172,6 +179,7 @@
       special_percent = 0;
       page_salt = mix64(seed ^ 64'h5a5a);
       next_id = 0;
+      token_chip_reset();
       clear_counters();
     endfunction
 
@@ -593,6 +601,36 @@
       clear_counters();
     endfunction
 
+    // Reset token
+    // Only a reset of both domains clears it. Each core reset advances it by one, and the next notice carries it.
+    function void token_chip_reset();
+      last_token = '0;
+      resets_since_notice = 0;
+    endfunction
+
+    function void token_core_reset();
+      resets_since_notice++;
+    endfunction
+
+    function logic [TOKEN_BITS-1:0] expected_token();
+      return last_token + TOKEN_BITS'(resets_since_notice);
+    endfunction
+
+    function void token_notice(logic [TOKEN_BITS-1:0] token);
+      last_token = token;
+      resets_since_notice = 0;
+    endfunction
+
+    // Notice answer echoing a token
+    function logic [95:0] notice_answer(logic [TOKEN_BITS-1:0] token);
+      fill_message_t message;
+      message = '0;
+      message.kind = FILL_FAULT;
+      message.permissions = FILL_NOTICE_ANSWER_PERMISSIONS;
+      message.vpn[TOKEN_BITS-1:0] = token;
+      return message;
+    endfunction
+
     function int outstanding_elements();
       int total;
       total = 0;
--- a/tb/vtu_tb.sv
+++ b/tb/vtu_tb.sv
@@ -28,11 +28,12 @@
   // Agent answer time of the new-page stream, in cycles from request to fill
   localparam int MISS_ANSWER_CYCLES = 2;
 
-  // Reset token: the low vpn bits of the reset notice, miss_data[18:11], which the agent echoes in its answer's
-  // low vpn bits, fill_data[16:9]
-  localparam int TOKEN_BITS = 8;
+  // Token bits of a notice
   localparam logic [61:0] TOKEN_FIELD = 62'((1 << TOKEN_BITS) - 1) << 9;
 
+  // Cycles from the answer to req_ready
+  localparam int ANSWER_READY_CYCLES = 8;
+
   // Fill item sources and miss_ready modes
   localparam int SOURCE_REPLY = 0;
   localparam int SOURCE_INVALIDATE = 1;
@@ -157,6 +158,7 @@
     int request;
     longint unsigned key;
     bit fixed;
+    bit committed;
     logic [95:0] data;
   } fill_item_t;
 
@@ -194,6 +196,18 @@
   longint answers;
   longint old_fills_after_notice;
 
+  // Reset notices and their answers
+  // An answer item's request field holds the number of the notice it answers. The agent may hold answers back, and
+  // an answer or invalidate that has left the agent stays on its way across a core reset.
+  bit token_check;
+  int notices;
+  logic [TOKEN_BITS-1:0] notice_token;
+  bit hold_answers;
+  fill_item_t held_answers[$];
+  longint stale_answers;
+  longint ready_deadline;
+  string last_answer;
+
   // Report a mismatch and stop
   function automatic void fail(string reason);
     if (!failed) begin
@@ -251,6 +265,21 @@
       reset_age <= 0;
   end
 
+  // Follow the reset token from the reset pins
+  // Both resets low together for GRACE cycles have passed both synchronizers and clear the token. A core reset
+  // advances it in its first cycle.
+  bit core_reset_before = 0;
+  int both_reset_cycles = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n && core_reset_before)
+      model.token_core_reset();
+    both_reset_cycles = (!rst_n && !apb_rst_n) ? both_reset_cycles + 1 : 0;
+    if (both_reset_cycles >= GRACE)
+      model.token_chip_reset();
+    core_reset_before = rst_n;
+  end
+
   // Deadline of the current wait, checked by the watchdog
   longint deadline;
   string deadline_text;
@@ -310,12 +339,19 @@
       req_valid <= 0;
       request_queue.delete();
       request_beat = 0;
+      ready_deadline = -1;
       if (reset_age >= GRACE && req_ready)
         fail("req_ready high during core reset");
     end
     else begin
       if (notice_pending && req_ready)
-        fail("req_ready high before the reset notice was answered");
+        fail({"req_ready high before the reset notice was answered",
+              pick(last_answer == "", " (no answer taken since the reset)", {" (after ", last_answer, ")"})});
+      if (ready_deadline >= 0 && req_ready)
+        ready_deadline = -1;
+      else if (ready_deadline >= 0 && cycle > ready_deadline)
+        fail($sformatf("req_ready still low %0d cycles after %s: the wait did not end on it", ANSWER_READY_CYCLES,
+                       last_answer));
       if (req_valid && req_ready) begin
         request_item item;
         item = request_queue[0];
@@ -413,6 +449,7 @@
     item.request = request;
     item.key = key;
     item.fixed = 0;
+    item.committed = 0;
     item.data = '0;
     schedule_fill(item);
   endfunction
@@ -523,16 +560,29 @@
     acks++;
   endfunction
 
+  // Take a notice and schedule its answer, or hold the answer back
+  // An invalidate that has left the agent stays on its way, but the agent takes it as done like every other one.
   function automatic void receive_notice(miss_message_t notice);
     longint last_due;
     fill_item_t keep[$];
+    fill_item_t answer;
+    logic [TOKEN_BITS-1:0] token;
+    token = notice.vpn[TOKEN_BITS-1:0];
+    if (token_check && token != model.expected_token())
+      fail($sformatf("reset notice carries token %0d, expected %0d: token %0d at the last notice and %0d core %s since",
+                     token, model.expected_token(), model.last_token, model.resets_since_notice,
+                     pick(model.resets_since_notice == 1, "reset", "resets")));
+    model.token_notice(token);
+    notices++;
+    notice_token = token;
+    note($sformatf("reset notice %0d with token %0d%s", notices, token, pick(hold_answers, ", answer held", "")));
     expect_notice = 0;
     notice_cycle = cycle;
     agent_requests.delete();
     if (invalidate_unacked)
       invalidate_done_without_ack();
     foreach (fill_schedule[i]) begin
-      if (fill_schedule[i].source == SOURCE_INVALIDATE)
+      if (fill_schedule[i].source == SOURCE_INVALIDATE && !fill_schedule[i].committed)
         invalidate_scheduled = 0;
       else
         keep.push_back(fill_schedule[i]);
@@ -543,24 +593,39 @@
     foreach (fill_schedule[i])
       if (fill_schedule[i].due > last_due)
         last_due = fill_schedule[i].due;
-    begin
-      fill_item_t answer;
-      fill_message_t message;
-      message = '0;
-      message.kind = FILL_FAULT;
-      message.permissions = FILL_NOTICE_ANSWER_PERMISSIONS;
-      message.vpn[TOKEN_BITS-1:0] = notice.vpn[TOKEN_BITS-1:0];
-      answer.due = last_due + answer_delay;
-      answer.source = SOURCE_ANSWER;
-      answer.request = -1;
-      answer.key = 0;
+    answer.due = last_due + answer_delay;
+    answer.source = SOURCE_ANSWER;
+    answer.request = notices;
+    answer.key = 0;
     answer.fixed = 1;
-      answer.data = message;
+    answer.committed = 1;
+    answer.data = model.notice_answer(token);
+    if (hold_answers)
+      held_answers.push_back(answer);
+    else
       schedule_fill(answer);
-    end
+  endfunction
+
+  // Answer that ends the wait
+  function automatic bit current_answer(fill_item_t item);
+    return item.source == SOURCE_ANSWER && rst_n && notice_pending && !expect_notice && item.request == notices;
+  endfunction
+
+  function automatic string answer_text(fill_item_t item);
+    fill_message_t message;
+    message = item.data;
+    if (item.request < 0)
+      return $sformatf("the answer with token %0d, which answers no notice, in cycle %0d",
+                       message.vpn[TOKEN_BITS-1:0], cycle);
+    return $sformatf("the %sanswer to notice %0d with token %0d in cycle %0d", pick(current_answer(item), "", "stale "),
+                     item.request, message.vpn[TOKEN_BITS-1:0], cycle);
   endfunction
 
   function automatic void fill_transferred(fill_item_t item);
+    bit current;
+    current = current_answer(item);
+    if (rst_n && item.source == SOURCE_ANSWER && !current)
+      model.fills_dropped++;
     if (rst_n && item.source != SOURCE_ANSWER) begin
       if (notice_pending || item.source == SOURCE_UNSOLICITED)
         model.fills_dropped++;
@@ -598,9 +663,17 @@
           invalidate_done_without_ack();
       end
       SOURCE_ANSWER: begin
-        notice_pending = 0;
-        answer_cycle = cycle;
-        note("reset notice answered");
+        last_answer = answer_text(item);
+        if (current) begin
+          notice_pending = 0;
+          answer_cycle = cycle;
+          ready_deadline = cycle + ANSWER_READY_CYCLES;
+          note("reset notice answered");
+        end
+        else begin
+          stale_answers++;
+          note({"dropped ", last_answer});
+        end
       end
       SOURCE_UNSOLICITED: note("fill for a page without a miss taken");
       default: agent_fills++;
@@ -644,6 +717,7 @@
     if (!rst_n) begin
       expect_notice = 1;
       notice_pending = 1;
+      last_answer = "";
       if (reset_age >= GRACE && (miss_valid || fill_ready))
         fail($sformatf("miss_valid %b, fill_ready %b during core reset", miss_valid, fill_ready));
     end
@@ -653,7 +727,7 @@
       fills_before_answer = 0;
     if (fill_valid && fill_ready) begin
       last_progress = cycle;
-      if (rst_n && notice_pending && fill_current.source != SOURCE_ANSWER)
+      if (rst_n && notice_pending && !current_answer(fill_current))
         fills_before_answer++;
       if (!rst_n && reset_age >= GRACE)
         fail("fill taken during core reset");
@@ -679,23 +753,36 @@
   // Agent actions for the runs
 
   task automatic agent_invalidate(int kind, logic [6:0] segment, logic [44:0] vpn);
-    fill_item_t item;
-    fill_message_t message;
     while (invalidate_unacked || invalidate_scheduled || notice_pending)
       @(posedge clk);
+    send_invalidate(kind, segment, vpn, 0);
+  endtask
+
+  // Send an invalidate at once
+  // A committed one follows every message already queued and stays on its way across a core reset.
+  function automatic void send_invalidate(int kind, logic [6:0] segment, logic [44:0] vpn, bit committed);
+    fill_item_t item;
+    fill_message_t message;
+    if (invalidate_unacked || invalidate_scheduled)
+      fail("second invalidate sent before the first was acknowledged");
     message = '0;
     message.kind = kind == 0 ? FILL_PAGE_INVALIDATE : FILL_SEGMENT_INVALIDATE;
     message.segment = segment;
     message.vpn = kind == 0 ? vpn : 45'd0;
     item.due = cycle;
+    if (committed)
+      foreach (fill_schedule[i])
+        if (fill_schedule[i].due > item.due)
+          item.due = fill_schedule[i].due;
     item.source = SOURCE_INVALIDATE;
     item.request = -1;
     item.key = 0;
     item.fixed = 1;
+    item.committed = committed;
     item.data = message;
     invalidate_scheduled = 1;
     schedule_fill(item);
-  endtask
+  endfunction
 
   task automatic wait_ack(longint limit);
     arm(limit, $sformatf("no acknowledgement of the invalidate sent in cycle %0d", invalidate_cycle));
@@ -728,6 +815,7 @@
     item.request = -1;
     item.key = key;
     item.fixed = 1;
+    item.committed = 0;
     item.data = message;
     schedule_fill(item);
   endfunction
@@ -744,6 +832,66 @@
     item.request = -1;
     item.key = 0;
     item.fixed = 1;
+    item.committed = 0;
+    item.data = message;
+    schedule_fill(item);
+  endfunction
+
+  // Send the held notice answers, oldest first
+  // They follow every message already queued, the fills for misses from before the reset among them, as the
+  // agent's answers must.
+  function automatic void release_answers();
+    longint due;
+    due = cycle;
+    foreach (fill_schedule[i])
+      if (fill_schedule[i].due >= due)
+        due = fill_schedule[i].due + 1;
+    foreach (held_answers[i]) begin
+      held_answers[i].due = due;
+      schedule_fill(held_answers[i]);
+    end
+    held_answers.delete();
+  endfunction
+
+  // Stale answers first, the latest after a gap
+  task automatic release_stale_first(int gap);
+    fill_item_t latest;
+    latest = held_answers.pop_back();
+    release_answers();
+    arm(4000, "fill messages not taken");
+    while (fill_schedule.size() > 0 || fill_valid)
+      @(posedge clk);
+    disarm();
+    wait_cycles(gap);
+    held_answers.push_back(latest);
+    release_answers();
+  endtask
+
+  function automatic void release_oldest_answer();
+    fill_item_t answer;
+    answer = held_answers.pop_front();
+    answer.due = cycle;
+    foreach (fill_schedule[i])
+      if (fill_schedule[i].due >= answer.due)
+        answer.due = fill_schedule[i].due + 1;
+    schedule_fill(answer);
+  endfunction
+
+  // Answer with a token of no notice
+  function automatic void agent_token_answer(logic [TOKEN_BITS-1:0] token, longint unsigned key = 0);
+    fill_item_t item;
+    fill_message_t message;
+    message = model.notice_answer(token);
+    if (key != 0) begin
+      message.segment = key[53:47];
+      message.vpn = {key[44:TOKEN_BITS], token};
+    end
+    item.due = cycle;
+    item.source = SOURCE_ANSWER;
+    item.request = -1;
+    item.key = key;
+    item.fixed = 1;
+    item.committed = 1;
     item.data = message;
     schedule_fill(item);
   endfunction
@@ -1255,6 +1403,20 @@
     disarm();
   endtask
 
+  // Reset of both domains
+  task automatic chip_reset();
+    while (apb_queue.size() > 0)
+      @(posedge apb_clk);
+    @(negedge apb_clk);
+    apb_rst_n <= 0;
+    core_reset_assert();
+    repeat (5) @(negedge apb_clk);
+    apb_rst_n <= 1;
+    repeat (4) @(posedge clk);
+    core_reset_release(null);
+    note("both resets released");
+  endtask
+
   // Keys of the standard segments
   localparam logic [23:0] KEY1 = 24'h1a2b3c;
   localparam logic [23:0] KEY2 = 24'h2b3c4d;
@@ -1503,6 +1665,7 @@
     miss_ready_percent = 100;
     miss_hold = 0;
     fill_pause = 0;
+    hold_answers = 0;
     stim.noise = 0;
   endtask
 
@@ -3274,6 +3437,474 @@
     end
   endtask
 
+  // Reset token runs
+
+  // Request presented at once
+  task automatic present_now(request_item item);
+    request_queue.push_back(item);
+    if (request_queue.size() == 1) begin
+      request_beat = 0;
+      req_valid <= 1;
+      req_data <= item.beats[0];
+    end
+  endtask
+
+  // First beat after the answer
+  task automatic check_first_beat(string what);
+    while (first_beat_after_reset < 0) begin
+      @(posedge clk);
+      if (cycle - answer_cycle > 50)
+        fail({"request presented since the end of the reset not taken within 50 cycles of ", what});
+    end
+    if (first_beat_after_reset <= answer_cycle)
+      fail({"request taken before ", what});
+    note($sformatf("first beat taken %0d cycles after %s", first_beat_after_reset - answer_cycle, what));
+  endtask
+
+  // Traffic with a late fill outstanding
+  task automatic traffic_with_late_fill(output longint unsigned held, output logic [63:0] held_offset);
+    agent_delay_min = 150;
+    agent_delay_max = 400;
+    held_offset = stim.fresh(1, 4);
+    held = stim.key_at(1, held_offset);
+    manual_page[held] = 1;
+    send_strided(1, held_offset, 8, 32, 3, 0);
+    for (int d = 0; d < 12; d++)
+      send(stim.random_descriptor(40));
+    wait_request(held, 3000);
+    agent_release(held, 250);
+    wait_cycles(60);
+    if (agent_requests.size() == 0)
+      fail("no miss outstanding at the core reset");
+    note($sformatf("%0d miss requests outstanding at the agent", agent_requests.size()));
+    freeze_replies();
+    model.page_change(held, 40'h0_beef_0, 2'b11, 0, cycle);
+  endtask
+
+  // Traffic after the wait
+  task automatic traffic_after_wait(longint unsigned held, logic [63:0] held_offset);
+    int requests;
+    requests = request_count(held);
+    load_standard_segments();
+    agent_delay_min = 4;
+    agent_delay_max = 40;
+    send_strided(1, held_offset, 8, 32, 3, 0);
+    for (int d = 0; d < 20; d++)
+      send(stim.random_descriptor(40));
+    wait_drained(20000, "traffic after the answer");
+    if (request_count(held) == requests)
+      fail("page of the late fill was not requested again after the answer");
+  endtask
+
+  // Core resets before the answer
+  task automatic run_repeated_resets(int resets);
+    longint unsigned held;
+    logic [63:0] held_offset;
+    request_item first;
+    int first_notice;
+    longint stale_before;
+    load_standard_segments();
+    credit_delay_min = 0;
+    credit_delay_max = 6;
+    note($sformatf("%0d core resets before the notice answer, in mid-traffic", resets));
+    traffic_with_late_fill(held, held_offset);
+    hold_answers = 1;
+    first_notice = notices + 1;
+    stale_before = stale_answers;
+    for (int r = 0; r < resets; r++) begin
+      first = stim.strided_item(stim.make_fields(1, held_offset, 8, 8, 16'(16'h7000 + 16 * r), 3, 0, 0));
+      core_reset_assert();
+      wait_cycles(random.span(3, 20));
+      core_reset_release(first);
+      wait_notice(2000);
+      wait_cycles(random.span(20, 200));
+    end
+
+    note("stale answers sent back to back after the old fills, and the latest after a gap");
+    release_stale_first(40);
+    wait_notice_answer(6000);
+    if (stale_answers - stale_before != notices - first_notice)
+      fail($sformatf("%0d stale answers taken before the latest one, expected %0d", stale_answers - stale_before,
+                     notices - first_notice));
+    check_first_beat("the latest notice answer");
+    wait_drained(3000, "invalid segment after the resets");
+    check_counter(CNT_FILLS_DROPPED, fills_before_answer, "fill messages dropped in the wait");
+    traffic_after_wait(held, held_offset);
+  endtask
+
+  // Answer held across 255 core resets
+  task automatic run_answer_bound();
+    logic [TOKEN_BITS-1:0] first_token;
+    int first_notice;
+    longint stale_before;
+    load_standard_segments();
+    send_strided(1, stim.fresh(1, 8), 4096, 8, 3, 0);
+    wait_drained(4000, "traffic before the resets");
+
+    note("core reset whose answer the agent holds");
+    hold_answers = 1;
+    core_reset_pulse(3);
+    wait_notice(2000);
+    first_token = notice_token;
+    first_notice = notices;
+    stale_before = stale_answers;
+
+    note("255 core resets more, the notice of every 16th left untaken");
+    for (int r = 1; r <= 255; r++) begin
+      core_reset_assert();
+      repeat (random.span(3, 8)) @(posedge clk);
+      miss_hold = r % 16 == 0;
+      core_reset_release(null);
+      if (miss_hold)
+        wait_cycles(random.span(8, 30));
+      else
+        wait_notice(2000);
+    end
+    if (token_check && notice_token != TOKEN_BITS'(first_token + 255))
+      fail($sformatf("notice after 255 core resets carries token %0d, expected %0d", notice_token,
+                     TOKEN_BITS'(first_token + 255)));
+    note($sformatf("%0d notices taken since the one with token %0d, the latest with token %0d",
+                   notices - first_notice, first_token, notice_token));
+
+    note("oldest answer first, then the others");
+    release_oldest_answer();
+    wait_cycles(80);
+    release_answers();
+    wait_notice_answer(4000);
+    if (stale_answers - stale_before != notices - first_notice)
+      fail($sformatf("%0d stale answers taken before the latest one, expected %0d", stale_answers - stale_before,
+                     notices - first_notice));
+    check_counter(CNT_FILLS_DROPPED, fills_before_answer, "fill messages dropped in the wait");
+    hold_answers = 0;
+    load_standard_segments();
+    for (int d = 0; d < 10; d++)
+      send(stim.random_descriptor(40));
+    wait_drained(10000, "traffic after the answer");
+  endtask
+
+  // APB reset alone during the wait
+  task automatic run_apb_reset_wait();
+    logic [TOKEN_BITS-1:0] kept;
+    logic [31:0] value;
+    bit error;
+    load_standard_segments();
+    send_strided(1, stim.fresh(1, 8), 4096, 8, 3, 0);
+    wait_drained(4000, "traffic before the resets");
+
+    note("two core resets, both answers held");
+    hold_answers = 1;
+    core_reset_pulse(4);
+    wait_notice(2000);
+    wait_cycles(30);
+    core_reset_pulse(4);
+    wait_notice(2000);
+    kept = notice_token;
+
+    note("APB reset alone during the wait");
+    apb_reset_then_write(5, REG_ARGUMENT, 32'h5, error);
+    if (!error)
+      fail("write in the first cycle after the APB reset completed without pslverr");
+    apb_wait_idle();
+    apb_read(REG_STATUS, value);
+    if (value[2])
+      fail($sformatf("STATUS %h during the wait: core in reset", value));
+
+    // A token cleared by the APB reset would be 0
+    note("stale answer, and an answer with token 0 unless that is the current one");
+    release_oldest_answer();
+    if (kept != 0)
+      agent_token_answer(0);
+    wait_cycles(80);
+    release_answers();
+    wait_notice_answer(2000);
+    check_counter(CNT_FILLS_DROPPED, fills_before_answer, "fill messages dropped in the wait");
+    load_standard_segments();
+    send_strided(1, stim.fresh(1, 8), 4096, 8, 3, 1);
+    wait_drained(4000, "traffic after the answer");
+
+    note("APB reset alone while the unit runs, then a core reset");
+    hold_answers = 0;
+    apb_reset_then_write(4, REG_ARGUMENT, 32'h0, error);
+    apb_wait_idle();
+    core_reset_pulse(4);
+    wait_notice(2000);
+    if (token_check && notice_token != TOKEN_BITS'(kept + 1))
+      fail($sformatf("notice after APB resets alone carries token %0d, expected %0d", notice_token,
+                     TOKEN_BITS'(kept + 1)));
+    wait_notice_answer(2000);
+
+    note("reset of both domains");
+    chip_reset();
+    wait_notice(2000);
+    if (token_check && notice_token != 0)
+      fail($sformatf("notice after a reset of both domains carries token %0d, expected 0", notice_token));
+    wait_notice_answer(2000);
+    load_standard_segments();
+    for (int d = 0; d < 10; d++)
+      send(stim.random_descriptor(40));
+    wait_drained(10000, "traffic after the reset of both domains");
+  endtask
+
+  // Invalidate between an old answer and a notice
+  task automatic run_invalidate_between();
+    load_standard_segments();
+    for (int r = 0; r < 3; r++) begin
+      logic [63:0] offset;
+      longint unsigned page;
+      int acks_before;
+      offset = stim.fresh(1, 1);
+      page = stim.key_at(1, offset);
+      acks_before = acks;
+      case (r)
+        0: begin
+          note("answer taken, invalidate on its way at the next core reset");
+          send_strided(1, offset, 8, 16, 3, 0);
+          wait_drained(3000, "page cached");
+          fill_pause = 1;
+          model.page_change(page, 40'(random.next()), 2'b11, 0, cycle);
+          send_invalidate(0, page[53:47], page[44:0], 1);
+          wait_cycles(10);
+          core_reset_pulse(4);
+          wait_notice(2000);
+        end
+        1: begin
+          note("invalidate accepted and waiting for a held fill at the next core reset");
+          manual_page[page] = 1;
+          send_strided(1, offset, 8, 16, 3, 0);
+          wait_request(page, 2000);
+          model.page_change(page, 40'(random.next()), 2'b11, 0, cycle);
+          agent_invalidate(0, page[53:47], page[44:0]);
+          arm(2000, "invalidate not taken");
+          while (!invalidate_unacked)
+            @(posedge clk);
+          disarm();
+          wait_cycles(30);
+          if (acks != acks_before)
+            fail("invalidate acknowledged before the fill of the page it waits for");
+          core_reset_pulse(4);
+          wait_notice(2000);
+          agent_release(page, 0);
+        end
+        default: begin
+          note("old answer and invalidate both on their way at the next core reset");
+          send_strided(1, offset, 8, 16, 3, 0);
+          wait_drained(3000, "page cached");
+          fill_pause = 1;
+          core_reset_pulse(4);
+          wait_notice(2000);
+          model.page_change(page, 40'(random.next()), 2'b11, 0, cycle);
+          send_invalidate(0, page[53:47], page[44:0], 1);
+          wait_cycles(20);
+          hold_answers = 1;
+          core_reset_pulse(4);
+          wait_notice(2000);
+          fill_pause = 0;
+          release_stale_first(40);
+          hold_answers = 0;
+        end
+      endcase
+      fill_pause = 0;
+      wait_notice_answer(2000);
+      wait_cycles(100);
+      if (acks != acks_before)
+        fail("invalidate acknowledged that the agent took as done at the notice");
+      check_counter(CNT_FILLS_DROPPED, fills_before_answer, "fill messages dropped in the wait");
+      check_counter(CNT_INVALIDATES, 0, "invalidates since the reset");
+      load_standard_segments();
+      send_strided(1, offset, 8, 16, 3, 1);
+      wait_drained(3000, "page of the invalidate after the answer");
+      if (request_count(page) < 2)
+        fail("page of the invalidate not requested again after the answer");
+    end
+  endtask
+
+  // Old answer after the new one
+  task automatic run_late_old_answer();
+    load_standard_segments();
+    for (int r = 0; r < 2; r++) begin
+      logic [63:0] offset;
+      longint unsigned page;
+      fill_message_t message;
+      note("two core resets, the first answer held");
+      hold_answers = 1;
+      core_reset_pulse(4);
+      wait_notice(2000);
+      wait_cycles(20);
+      hold_answers = 0;
+      core_reset_pulse(4);
+      wait_notice(2000);
+      wait_notice_answer(2000);
+      load_standard_segments();
+
+      // The old answer names a page whose miss waits, so that taking it as a fill fault would show
+      message = held_answers[0].data;
+      offset = stim.fresh(1, 256) + 64'(message.vpn[TOKEN_BITS-1:0]) * 4096;
+      page = stim.key_at(1, offset);
+      if (page[TOKEN_BITS-1:0] != message.vpn[TOKEN_BITS-1:0])
+        fail($sformatf("page %h does not end in the old answer's token %0d", page, message.vpn[TOKEN_BITS-1:0]));
+      note($sformatf("old answer with token %0d for the page of a waiting miss", message.vpn[TOKEN_BITS-1:0]));
+      manual_page[page] = 1;
+      send_strided(1, offset, 8, 16, 3, r[0]);
+      wait_request(page, 2000);
+      message.segment = page[53:47];
+      message.vpn = page[44:0];
+      held_answers[0].data = message;
+      release_oldest_answer();
+      wait_cycles(40);
+      agent_release(page, 0);
+      wait_drained(3000, "miss after the old answer");
+      check_counter(CNT_FILLS_DROPPED, model.fills_dropped, "old answers dropped while the unit runs");
+      check_counter(CNT_FILLS, model.fills, "fills");
+    end
+  endtask
+
+  // Answers with a wrong token
+  task automatic run_wrong_token();
+    logic [TOKEN_BITS-1:0] tokens[$];
+    load_standard_segments();
+    note("answers for the pages of waiting misses while the unit runs, the current token among them");
+    tokens = '{notice_token, TOKEN_BITS'(notice_token + 1), TOKEN_BITS'(notice_token - 1),
+               notice_token ^ 8'h80, 8'hff, 8'h00};
+    foreach (tokens[t]) begin
+      logic [63:0] offset;
+      longint unsigned page;
+      offset = stim.fresh(1, 256) + 64'(tokens[t]) * 4096;
+      page = stim.key_at(1, offset);
+      manual_page[page] = 1;
+      send_strided(1, offset, 8, 16, 3, t[0]);
+      wait_request(page, 2000);
+      agent_token_answer(tokens[t], page);
+      wait_cycles(10 + t);
+      agent_release(page, 0);
+      wait_drained(3000, $sformatf("miss after an answer with token %0d", tokens[t]));
+    end
+    wait_cycles(20);
+    check_counter(CNT_FILLS_DROPPED, model.fills_dropped, "answers dropped while the unit runs");
+    check_counter(CNT_FILLS, model.fills, "fills");
+
+    note("answers with a wrong token during the wait");
+    hold_answers = 1;
+    core_reset_pulse(4);
+    wait_notice(2000);
+    tokens = '{TOKEN_BITS'(notice_token + 1), TOKEN_BITS'(notice_token - 1), notice_token ^ 8'h80,
+               notice_token ^ 8'h01};
+    foreach (tokens[t]) begin
+      agent_token_answer(tokens[t]);
+      wait_cycles(20);
+    end
+    release_answers();
+    wait_notice_answer(2000);
+    check_counter(CNT_FILLS_DROPPED, fills_before_answer, "fill messages dropped in the wait");
+    hold_answers = 0;
+    load_standard_segments();
+    for (int d = 0; d < 10; d++)
+      send(stim.random_descriptor(40));
+    wait_drained(10000, "traffic after the answer");
+  endtask
+
+  // Access right after the answer
+  task automatic run_first_access();
+    load_standard_segments();
+    for (int r = 0; r < 8; r++) begin
+      request_item item;
+      request_item early;
+      logic [63:0] offset;
+      longint unsigned page;
+      hold_answers = 1;
+      offset = stim.fresh(1, 1);
+      item = stim.strided_item(stim.make_fields(1, offset, 8, 16, 16'(16'h3000 + 16 * r), 3, r[0], 0));
+      early = r % 4 == 3 ? stim.strided_item(stim.make_fields(1, offset + 64'h800, 8, 4, 16'(16'h3800 + 16 * r), 3,
+                                                                  0, 0)) : null;
+      core_reset_assert();
+      wait_cycles(3 + r % 3);
+      core_reset_release(early);
+      wait_notice(2000);
+      apb_segment_write(1, stim.standard_segment(1));
+      page = stim.key_at(1, offset);
+      wait_cycles(random.span(0, 20));
+      release_answers();
+      case (r % 4)
+        1: begin
+          note("page invalidate right behind the answer");
+          send_invalidate(0, page[53:47], page[44:0], 0);
+        end
+        2: begin
+          note("the same answer again right behind it");
+          agent_token_answer(notice_token);
+        end
+        3: begin
+          note("fill for a page without a miss right behind the answer, a request waiting since the reset");
+          agent_unsolicited(stim.key_at(1, offset + 64'h4000), 40'h5_5555);
+        end
+        default: note("request alone");
+      endcase
+      while (notice_pending)
+        @(negedge clk);
+      present_now(item);
+      check_first_beat("the notice answer");
+      if (r % 4 == 1)
+        wait_ack(2000);
+      wait_drained(3000, "first access after the answer");
+    end
+  endtask
+
+  // Protocol model counterexample: a second core reset before the answer to the first notice
+  // The agent sends the old answer and an invalidate while the new notice waits in the miss output register, and
+  // takes the invalidate as done when it takes that notice.
+  task automatic run_reset_before_answer();
+    longint unsigned held;
+    logic [63:0] held_offset;
+    longint unsigned other;
+    logic [63:0] other_offset;
+    request_item first;
+    int acks_before;
+    load_standard_segments();
+    other_offset = stim.fresh(1, 1);
+    other = stim.key_at(1, other_offset);
+    send_strided(1, other_offset, 8, 16, 3, 0);
+    traffic_with_late_fill(held, held_offset);
+
+    note("first core reset, its answer held");
+    hold_answers = 1;
+    core_reset_pulse(4);
+    wait_notice(2000);
+    wait_cycles(40);
+
+    note("second core reset before the answer; the new notice stays in the miss output register");
+    acks_before = acks;
+    miss_hold = 1;
+    first = stim.strided_item(stim.make_fields(1, held_offset, 8, 8, 16'h6b00, 3, 0, 0));
+    core_reset_assert();
+    wait_cycles(5);
+    core_reset_release(first);
+    wait_cycles(20);
+
+    note("the agent sends the old answer and then a page invalidate");
+    release_oldest_answer();
+    model.page_change(other, 40'(random.next()), 2'b11, 0, cycle);
+    send_invalidate(0, other[53:47], other[44:0], 1);
+    arm(4000, "old answer and invalidate not taken");
+    while (fill_schedule.size() > 0 || fill_valid)
+      @(posedge clk);
+    disarm();
+    wait_cycles(40);
+
+    note("the agent takes the new notice and answers it");
+    miss_hold = 0;
+    wait_notice(2000);
+    release_stale_first(60);
+    wait_notice_answer(2000);
+    check_first_beat("the latest notice answer");
+    wait_cycles(100);
+    if (acks != acks_before)
+      fail("invalidate acknowledged that the agent took as done at the second notice");
+    check_counter(CNT_FILLS_DROPPED, fills_before_answer, "fill messages dropped in the wait");
+    check_counter(CNT_INVALIDATES, 0, "invalidates since the reset");
+    traffic_after_wait(held, held_offset);
+    send_strided(1, other_offset, 8, 16, 3, 1);
+    wait_drained(3000, "page of the invalidate");
+  endtask
+
   // Compare every counter with the model once the unit is idle
   task automatic check_all_counters();
     logic [31:0] value[COUNTERS];
@@ -3318,6 +3949,8 @@
         fail($sformatf("agent not idle at the %s: %0d fills queued, invalidate %s", what, fill_schedule.size(),
                        pick(invalidate_unacked, "unacknowledged", "none")));
     end
+    if (held_answers.size() > 0)
+      fail($sformatf("%0d notice answers still held at the %s", held_answers.size(), what));
   endtask
 
   // Drain and report
@@ -3367,6 +4000,15 @@
       "model_cases": run_model_cases();
       "command_around_reset": run_command_around_reset();
       "apb_reset_seen": run_apb_reset_seen();
+      "two_resets": run_repeated_resets(2);
+      "three_resets": run_repeated_resets(3);
+      "answer_255": run_answer_bound();
+      "apb_reset_wait": run_apb_reset_wait();
+      "invalidate_between": run_invalidate_between();
+      "late_old_answer": run_late_old_answer();
+      "wrong_token": run_wrong_token();
+      "first_access": run_first_access();
+      "reset_before_answer": run_reset_before_answer();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
@@ -3421,11 +4063,21 @@
     old_fills_after_notice = 0;
     foreach (forbidden_segment[s])
       forbidden_segment[s] = 0;
+    notices = 0;
+    notice_token = '0;
+    hold_answers = 0;
+    stale_answers = 0;
+    ready_deadline = -1;
+    last_answer = "";
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+
+    // Release 1.0 sends no token, so its runs turn the token check off to reach the failure behind it
+    token_check = !$test$plusargs("no_token_check");
+
     model = new(longint'(seed));
     random = new(longint'(seed) * 64'd7919 + 64'd17);
     stim = new(model, random);
