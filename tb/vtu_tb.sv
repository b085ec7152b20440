// Vector translation unit testbench

module vtu_tb;

  import vtu_pkg::*;
  import vtu_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Cycles a reset pin takes to reach the logic through its synchronizer
  localparam int GRACE = 4;

  localparam longint STALL_LIMIT = 20000;

  // Cycles that each run of a list may take
  localparam longint RUN_CYCLES = 400000;

  // Cycles of the miss entry round trip besides the agent's answer, and the floors of the cold streams
  localparam int MISS_ROUND_TRIP = 14;
  localparam real MISS_RATE_TOLERANCE = 0.01;
  localparam real PARK_WRITE_RATE_MIN = 0.98;

  // Floor of the new-page stream where its bound reaches the park write rate
  // Neither limit then has capacity to spare, so the stream runs somewhat below the bound.
  localparam real MISS_RATE_SHARED_MIN = 0.9;

  // Sustained new-page stream and its steady window
  // The window leaves out the elements of the start, which run faster on an empty cache and maintenance queue,
  // and the cycles of the end, when the last entries drain.
  localparam int SUSTAINED_DESCRIPTORS = 4;
  localparam int SUSTAINED_COUNT = 3000;
  localparam int SUSTAINED_SKIP_ELEMENTS = 4000;
  localparam int SUSTAINED_TAIL_CYCLES = 300;
  localparam int SUSTAINED_SEGMENT = 8;

  // Agent answer time of the new-page stream, in cycles from request to fill
  localparam int MISS_ANSWER_CYCLES = 2;

  // Fill item sources and miss_ready modes
  localparam int SOURCE_REPLY = 0;
  localparam int SOURCE_INVALIDATE = 1;
  localparam int SOURCE_ANSWER = 2;
  localparam int SOURCE_UNSOLICITED = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_FILLS_FIRST = 3;

  // Ports
  logic clk;
  logic rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic req_valid;
  wire req_ready;
  logic [255:0] req_data;
  wire [3:0] res_valid;
  wire [287:0] res_data;
  logic res_credit;
  wire miss_valid;
  logic miss_ready;
  wire [63:0] miss_data;
  logic fill_valid;
  wire fill_ready;
  logic [95:0] fill_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  vtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_credit(res_credit),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;
  vtu_model model;
  random_source random;
  bit failed;
  longint cycle;
  int reset_age;

  // Request driver state
  class request_item;
    descriptor_t fields;
    logic [31:0] indices[$];
    int measure;
    logic [255:0] beats[$];
    descriptor_record record;
  endclass

  request_item request_queue[$];
  int request_beat;
  int request_gap_percent;
  bit request_pause;
  longint descriptors_sent;
  longint first_beat_after_reset;

  // Result receiver state
  longint owed_credits[$];
  int credit_delay_min;
  int credit_delay_max;
  bit credit_hold;
  longint beats_received;
  longint credits_returned;
  longint last_progress;

  // Sustained stream watch
  bit sustained_watch;
  longint fill_ready_low;

  // Agent state
  typedef struct {
    int id;
    longint unsigned key;
    bit superseded;
    bit held;
    longint cycle;
    int entry;
  } miss_record_t;

  typedef struct {
    longint due;
    int source;
    int request;
    longint unsigned key;
    bit fixed;
    logic [95:0] data;
  } fill_item_t;

  miss_record_t agent_requests[$];
  fill_item_t fill_schedule[$];
  fill_item_t fill_current;
  int next_request_id;
  int agent_delay_min;
  int agent_delay_max;
  int answer_delay;
  int miss_ready_mode;
  int miss_ready_percent;
  bit miss_hold;
  bit fill_pause;
  bit expect_notice;
  bit notice_pending;
  longint notice_cycle;
  longint answer_cycle;
  bit invalidate_unacked;
  bit invalidate_scheduled;
  fill_message_t invalidate_sent;
  longint invalidate_cycle;
  longint ack_cycle;
  int acks;
  int invalidates_sent;
  int requests_for[longint unsigned];
  int request_entries[$];
  bit manual_page[longint unsigned];
  bit forbidden_segment[SEGMENTS];
  longint unsigned recent_keys[$];
  longint agent_fills;
  longint fills_before_answer;
  int most_requests;
  longint answer_cycles;
  longint answers;
  longint old_fills_after_notice;

  // Report a mismatch and stop
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s", reason);
      $display("  at %0t, cycle %0d, run %s, seed %0d", $realtime, cycle, test_name, seed);
      $error("%s", reason);
      $finish;
    end
  endfunction

  // Choose a word; a conditional on two literals would pad the shorter one
  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic void note(string text);
    $display("[%0t cycle %0d] %s", $realtime, cycle, text);
  endfunction

  // Clocks
  initial begin
    int high_ps;
    int low_ps;
    clk = 0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    #0.3137;
    forever begin
      clk = 1;
      #(high_ps * 0.001);
      clk = 0;
      #(low_ps * 0.001);
    end
  end

  initial begin
    apb_clk = 0;
    #3.7183;
    forever begin
      apb_clk = 1;
      #5.0;
      apb_clk = 0;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      reset_age <= reset_age + 1;
    else
      reset_age <= 0;
  end

  // Deadline of the current wait, checked by the watchdog
  longint deadline;
  string deadline_text;

  function automatic void arm(longint limit, string text);
    deadline = cycle + limit;
    deadline_text = $sformatf("%s after %0d cycles", text, limit);
  endfunction

  function automatic void disarm();
    deadline = -1;
  endfunction

  function automatic string state_text();
    return {$sformatf("; %0d requests queued, %0d elements outstanding, %0d miss requests at the agent, ",
                      request_queue.size(), model.outstanding_elements(), agent_requests.size()),
            $sformatf("%0d fills queued, invalidate %s, notice %s%s", fill_schedule.size(),
                      pick(invalidate_unacked, "unacknowledged", "none"), pick(notice_pending, "pending", "answered"),
                      model.outstanding_text())};
  endfunction

  // Control outputs must be known once the first reset has acted
  bit outputs_known;

  always @(posedge clk) begin
    if (outputs_known && rst_n && $isunknown({req_ready, res_valid, miss_valid, fill_ready}))
      fail($sformatf("unknown control output: req_ready %b res_valid %b miss_valid %b fill_ready %b", req_ready,
                     res_valid, miss_valid, fill_ready));
    for (int k = 0; k < LANES; k++)
      if (outputs_known && rst_n && res_valid[k] === 1'b1 && $isunknown(res_data[72 * k +: 72]))
        fail($sformatf("unknown bits in result lane %0d: %h", k, res_data[72 * k +: 72]));
    if (outputs_known && rst_n && miss_valid === 1'b1 && $isunknown(miss_data))
      fail("unknown bits in miss_data");
  end

  always @(posedge apb_clk)
    if (outputs_known && apb_rst_n && apb_psel && apb_penable) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail($sformatf("unknown APB response: pready %b pslverr %b at %h", apb_pready, apb_pslverr, apb_paddr));
      if (!apb_pwrite && apb_paddr < REG_DATA0 && $isunknown(apb_prdata))
        fail($sformatf("unknown APB read data %h at %h", apb_prdata, apb_paddr));
    end

  // Watchdog
  always @(posedge clk) begin
    if (deadline >= 0 && cycle > deadline)
      fail({deadline_text, state_text()});
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run still going after %0d cycles%s", cycle, state_text()));
    if (rst_n && !credit_hold && cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer on any channel for %0d cycles%s", STALL_LIMIT, state_text()));
  end

  // Request driver
  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 0;
      request_queue.delete();
      request_beat = 0;
      if (reset_age >= GRACE && req_ready)
        fail("req_ready high during core reset");
    end
    else begin
      if (notice_pending && req_ready)
        fail("req_ready high before the reset notice was answered");
      if (req_valid && req_ready) begin
        request_item item;
        item = request_queue[0];
        last_progress = cycle;
        if (first_beat_after_reset < 0)
          first_beat_after_reset = cycle;
        if (request_beat == 0) begin
          item.record = model.add_descriptor(item.fields, item.indices, cycle, item.measure);
          descriptors_sent++;
        end
        else begin
          model.count_index_beat();
        end
        request_beat++;
        if (request_beat == item.beats.size()) begin
          void'(request_queue.pop_front());
          request_beat = 0;
        end
      end
      if (!(req_valid && !req_ready)) begin
        if (request_queue.size() > 0 && !request_pause && !random.chance(request_gap_percent)) begin
          req_valid <= 1;
          req_data <= request_queue[0].beats[request_beat];
        end
        else begin
          req_valid <= 0;
          req_data <= {random.next(), random.next(), random.next(), random.next()};
        end
      end
    end
  end

  // Result receiver
  always @(posedge clk) begin
    if (!rst_n) begin
      owed_credits.delete();
      res_credit <= 0;
      beats_received = 0;
      credits_returned = 0;
      if (reset_age >= GRACE && res_valid != 0)
        fail($sformatf("res_valid %b during core reset", res_valid));
    end
    else begin
      if (res_valid != 0) begin
        last_progress = cycle;
        beats_received++;
        model.result_beats++;
        if (beats_received - credits_returned > RESULT_CREDITS)
          fail($sformatf("result beat without a credit: %0d beats outstanding", beats_received - credits_returned));
        for (int k = 0; k < LANES; k++) begin
          if (res_valid[k]) begin
            result_lane_t lane;
            descriptor_record owner;
            string reason;
            lane = res_data[72 * k +: 72];
            reason = model.take(lane, cycle, k, owner);
            if (reason != "")
              fail(reason);
          end
        end
        owed_credits.push_back(cycle + longint'(random.span(credit_delay_min, credit_delay_max)));
      end
      if (res_credit)
        credits_returned++;
      if (!credit_hold && owed_credits.size() > 0 && owed_credits[0] <= cycle) begin
        void'(owed_credits.pop_front());
        res_credit <= 1;
      end
      else begin
        res_credit <= 0;
      end
    end
  end

  // Agent answer timing
  function automatic int agent_delay();
    return random.span(agent_delay_min, agent_delay_max);
  endfunction

  function automatic void schedule_fill(fill_item_t item);
    int position;
    position = fill_schedule.size();
    for (int i = 0; i < fill_schedule.size(); i++)
      if (fill_schedule[i].due > item.due) begin
        position = i;
        break;
      end
    fill_schedule.insert(position, item);
  endfunction

  function automatic void schedule_reply(int request, longint unsigned key, longint due);
    fill_item_t item;
    item.due = due;
    item.source = SOURCE_REPLY;
    item.request = request;
    item.key = key;
    item.fixed = 0;
    item.data = '0;
    schedule_fill(item);
  endfunction

  function automatic logic [95:0] reply_data(longint unsigned key);
    fill_message_t message;
    page_version page;
    page = model.current_page(key);
    message.segment = key[53:47];
    message.vpn = key[44:0];
    if (page.fault) begin
      message.kind = FILL_FAULT;
      message.ppn = 40'(random.next());
      message.permissions = 2'b00;
    end
    else begin
      message.kind = FILL_TRANSLATION;
      message.ppn = page.ppn;
      message.permissions = page.permissions;
    end
    return message;
  endfunction

  function automatic logic [95:0] build_fill(fill_item_t item);
    if (item.source == SOURCE_REPLY && !item.fixed)
      return reply_data(item.key);
    return item.data;
  endfunction

  // Mark outstanding requests that an invalidate or a segment change retires: kind 0 page, 1 segment, 2 all
  function automatic void supersede(int kind, logic [6:0] segment, logic [44:0] vpn);
    foreach (agent_requests[r]) begin
      longint unsigned key;
      key = agent_requests[r].key;
      if (kind == 2 || (key[53:47] == segment && (kind == 1 || key[44:0] == vpn)))
        agent_requests[r].superseded = 1;
    end
  endfunction

  // Retire an invalidate that the unit will never acknowledge
  function automatic void invalidate_done_without_ack();
    int kind;
    kind = invalidate_sent.kind == FILL_PAGE_INVALIDATE ? 0 : 1;
    model.page_commit(kind, invalidate_sent.segment, invalidate_sent.vpn, cycle);
    invalidate_unacked = 0;
  endfunction

  function automatic void receive_request(miss_message_t message);
    longint unsigned key;
    miss_record_t record;
    segment_history history;
    bit size_ok;
    key = page_key(message.segment, message.page_size, message.vpn);
    model.miss_requests++;
    if (requests_for.exists(key))
      requests_for[key]++;
    else
      requests_for[key] = 1;
    if (forbidden_segment[message.segment])
      fail($sformatf("miss request for segment %0d, which only error elements use (vpn %h)", message.segment,
                     message.vpn));
    history = model.segments[message.segment];
    size_ok = 0;
    foreach (history.versions[v])
      if (history.versions[v].valid && history.versions[v].entry.page_size == message.page_size
          && history.versions[v].retired >= cycle)
        size_ok = 1;
    if (!size_ok)
      fail($sformatf("miss request for segment %0d with page size %0d, which no current entry has", message.segment,
                     message.page_size));
    foreach (agent_requests[r])
      if (agent_requests[r].key[53:47] == message.segment && agent_requests[r].key[44:0] == message.vpn)
        fail($sformatf("miss request for segment %0d vpn %h while the request of cycle %0d is unanswered%s",
                       message.segment, message.vpn, agent_requests[r].cycle,
                       pick(agent_requests[r].superseded, " (an invalidate came between them)", "")));
    record.id = next_request_id;
    next_request_id++;
    record.key = key;
    record.superseded = 0;
    record.cycle = cycle;
    record.entry = message.entry;
    record.held = manual_page.exists(key);
    request_entries.push_back(message.entry);
    agent_requests.push_back(record);
    if (agent_requests.size() > most_requests)
      most_requests = agent_requests.size();
    if (!record.held)
      schedule_reply(record.id, key, cycle + agent_delay());
    recent_keys.push_back(key);
    if (recent_keys.size() > 64)
      void'(recent_keys.pop_front());
  endfunction

  function automatic void receive_ack(miss_message_t message);
    int kind;
    if (!invalidate_unacked) begin
      fail($sformatf("invalidate acknowledgement with no invalidate outstanding (segment %0d vpn %h)",
                     message.segment, message.vpn));
      return;
    end
    if (message.segment != invalidate_sent.segment || message.vpn != invalidate_sent.vpn)
      fail($sformatf("acknowledgement for segment %0d vpn %h, invalidate was segment %0d vpn %h", message.segment,
                     message.vpn, invalidate_sent.segment, invalidate_sent.vpn));
    kind = invalidate_sent.kind == FILL_PAGE_INVALIDATE ? 0 : 1;
    model.page_commit(kind, invalidate_sent.segment, invalidate_sent.vpn, cycle);
    invalidate_unacked = 0;
    ack_cycle = cycle;
    acks++;
  endfunction

  function automatic void receive_notice();
    longint last_due;
    fill_item_t keep[$];
    expect_notice = 0;
    notice_cycle = cycle;
    agent_requests.delete();
    if (invalidate_unacked)
      invalidate_done_without_ack();
    foreach (fill_schedule[i]) begin
      if (fill_schedule[i].source == SOURCE_INVALIDATE)
        invalidate_scheduled = 0;
      else
        keep.push_back(fill_schedule[i]);
    end
    fill_schedule = keep;
    model.page_commit(2, 0, 0, cycle);
    last_due = cycle;
    foreach (fill_schedule[i])
      if (fill_schedule[i].due > last_due)
        last_due = fill_schedule[i].due;
    begin
      fill_item_t answer;
      fill_message_t message;
      message = '0;
      message.kind = FILL_FAULT;
      message.permissions = FILL_NOTICE_ANSWER_PERMISSIONS;
      answer.due = last_due + answer_delay;
      answer.source = SOURCE_ANSWER;
      answer.request = -1;
      answer.key = 0;
    answer.fixed = 1;
      answer.data = message;
      schedule_fill(answer);
    end
  endfunction

  function automatic void fill_transferred(fill_item_t item);
    if (rst_n && item.source != SOURCE_ANSWER) begin
      if (notice_pending || item.source == SOURCE_UNSOLICITED)
        model.fills_dropped++;
      else if (item.source == SOURCE_REPLY)
        model.fills++;
      else
        model.invalidates++;
    end
    case (item.source)
      SOURCE_REPLY: begin
        bit found;
        found = 0;
        foreach (agent_requests[r])
          if (agent_requests[r].id == item.request) begin
            answer_cycles += cycle - agent_requests[r].cycle;
            answers++;
            agent_requests.delete(r);
            found = 1;
            break;
          end
        if (!found)
          old_fills_after_notice++;
        agent_fills++;
      end
      SOURCE_INVALIDATE: begin
        fill_message_t message;
        message = item.data;
        invalidate_scheduled = 0;
        invalidate_unacked = 1;
        invalidate_sent = message;
        invalidate_cycle = cycle;
        invalidates_sent++;
        supersede(message.kind == FILL_PAGE_INVALIDATE ? 0 : 1, message.segment, message.vpn);
        if (notice_pending)
          invalidate_done_without_ack();
      end
      SOURCE_ANSWER: begin
        notice_pending = 0;
        answer_cycle = cycle;
        note("reset notice answered");
      end
      SOURCE_UNSOLICITED: note("fill for a page without a miss taken");
      default: agent_fills++;
    endcase
  endfunction

  // Agent miss and fill channels
  always @(posedge clk) begin
    bit presented;
    if (miss_valid && miss_ready) begin
      miss_message_t message;
      message = miss_data;
      last_progress = cycle;
      if (!rst_n) begin
        if (reset_age >= GRACE)
          fail($sformatf("miss message (kind %0d) taken during core reset", message.kind));
      end
      else if (expect_notice) begin
        if (message.kind != MISS_RESET_NOTICE)
          fail($sformatf("first miss message after core reset is kind %0d, not the reset notice", message.kind));
        else if (message[63:2] != 0)
          fail($sformatf("reset notice %h has fields set", message));
        else
          receive_notice();
      end
      else begin
        if (message.reserved != 0)
          fail($sformatf("miss message %h has reserved bits set", message));
        if (message.kind == MISS_INVALIDATE_ACK && (message.page_size != 0 || message.entry != 0))
          fail($sformatf("acknowledgement %h has page size or entry bits set", message));
        if (message.kind == MISS_REQUEST && message.entry >= 24)
          fail($sformatf("miss request names entry %0d", message.entry));
        case (message.kind)
          MISS_REQUEST: receive_request(message);
          MISS_INVALIDATE_ACK: receive_ack(message);
          MISS_RESET_NOTICE: fail("reset notice without a core reset");
          default: fail($sformatf("miss message of unknown kind %0d", message.kind));
        endcase
      end
    end
    if (!rst_n) begin
      expect_notice = 1;
      notice_pending = 1;
      if (reset_age >= GRACE && (miss_valid || fill_ready))
        fail($sformatf("miss_valid %b, fill_ready %b during core reset", miss_valid, fill_ready));
    end

    presented = fill_valid;
    if (!rst_n)
      fills_before_answer = 0;
    if (fill_valid && fill_ready) begin
      last_progress = cycle;
      if (rst_n && notice_pending && fill_current.source != SOURCE_ANSWER)
        fills_before_answer++;
      if (!rst_n && reset_age >= GRACE)
        fail("fill taken during core reset");
      fill_transferred(fill_current);
      presented = 0;
    end
    if (!presented && fill_schedule.size() > 0 && fill_schedule[0].due <= cycle && !fill_pause) begin
      fill_current = fill_schedule.pop_front();
      fill_data <= build_fill(fill_current);
      presented = 1;
    end
    fill_valid <= presented;

    case (miss_ready_mode)
      READY_RANDOM: miss_ready <= !miss_hold && random.chance(miss_ready_percent);
      READY_TOGGLE: miss_ready <= !miss_hold && !miss_ready;
      READY_FILLS_FIRST: miss_ready <= !miss_hold && !presented
                                       && !(fill_schedule.size() > 0 && fill_schedule[0].due <= cycle + 1);
      default: miss_ready <= !miss_hold;
    endcase
  end

  // Count the cycles in which the sustained stream finds the fill channel closed
  always @(posedge clk)
    if (sustained_watch && rst_n && !fill_ready)
      fill_ready_low++;

  // Agent actions for the runs

  task automatic agent_invalidate(int kind, logic [6:0] segment, logic [44:0] vpn);
    fill_item_t item;
    fill_message_t message;
    while (invalidate_unacked || invalidate_scheduled || notice_pending)
      @(posedge clk);
    message = '0;
    message.kind = kind == 0 ? FILL_PAGE_INVALIDATE : FILL_SEGMENT_INVALIDATE;
    message.segment = segment;
    message.vpn = kind == 0 ? vpn : 45'd0;
    item.due = cycle;
    item.source = SOURCE_INVALIDATE;
    item.request = -1;
    item.key = 0;
    item.fixed = 1;
    item.data = message;
    invalidate_scheduled = 1;
    schedule_fill(item);
  endtask

  task automatic wait_ack(longint limit);
    arm(limit, $sformatf("no acknowledgement of the invalidate sent in cycle %0d", invalidate_cycle));
    while (invalidate_unacked || invalidate_scheduled)
      @(posedge clk);
    disarm();
  endtask

  // Answer the held requests of a page after a delay
  function automatic void agent_release(longint unsigned key, int delay);
    foreach (agent_requests[r])
      if (agent_requests[r].key == key && agent_requests[r].held) begin
        agent_requests[r].held = 0;
        schedule_reply(agent_requests[r].id, key, cycle + delay);
      end
    manual_page.delete(key);
  endfunction

  function automatic void agent_unsolicited(longint unsigned key, logic [39:0] ppn);
    fill_item_t item;
    fill_message_t message;
    message = '0;
    message.kind = FILL_TRANSLATION;
    message.segment = key[53:47];
    message.vpn = key[44:0];
    message.ppn = ppn;
    message.permissions = 2'b11;
    item.due = cycle;
    item.source = SOURCE_UNSOLICITED;
    item.request = -1;
    item.key = key;
    item.fixed = 1;
    item.data = message;
    schedule_fill(item);
  endfunction

  // Send a notice answer that no notice asked for
  function automatic void agent_stray_answer();
    fill_item_t item;
    fill_message_t message;
    message = '0;
    message.kind = FILL_FAULT;
    message.permissions = FILL_NOTICE_ANSWER_PERMISSIONS;
    item.due = cycle;
    item.source = SOURCE_UNSOLICITED;
    item.request = -1;
    item.key = 0;
    item.fixed = 1;
    item.data = message;
    schedule_fill(item);
  endfunction

  // Turn scheduled answers into fixed messages with the current translation
  function automatic void freeze_replies();
    foreach (fill_schedule[i])
      if (fill_schedule[i].source == SOURCE_REPLY) begin
        fill_schedule[i].data = reply_data(fill_schedule[i].key);
        fill_schedule[i].fixed = 1;
      end
  endfunction

  function automatic int held_requests(longint unsigned key);
    int total;
    total = 0;
    foreach (agent_requests[r])
      if (agent_requests[r].key == key && agent_requests[r].held)
        total++;
    return total;
  endfunction

  function automatic int request_count(longint unsigned key);
    return requests_for.exists(key) ? requests_for[key] : 0;
  endfunction

  task automatic wait_request(longint unsigned key, longint limit);
    arm(limit, $sformatf("no miss request for segment %0d vpn %h", key[53:47], key[44:0]));
    while (held_requests(key) == 0)
      @(posedge clk);
    disarm();
  endtask

  // APB operations, run one at a time by the APB server
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_WAIT_IDLE = 2;
  localparam int OP_POLL = 3;
  localparam int OP_COMMAND = 4;
  localparam int OP_SEGMENT_WRITE = 5;
  localparam int OP_SEGMENT_READ = 6;
  localparam int OP_COUNTER = 7;
  localparam int OP_PAGE_INVALIDATE = 8;
  localparam int OP_SEGMENT_INVALIDATE = 9;
  localparam int OP_INVALIDATE_ALL = 10;
  localparam int OP_RESET_COMMAND = 11;
  localparam int OP_COMMAND_NEAR_RESET = 12;

  class apb_op;
    int kind;
    logic [11:0] address;
    logic [31:0] data;
    int expect_error;
    int handle;
    segment_t entry;
    bit valid;
    logic [44:0] vpn;
    int index;
    bit level;
    logic [3:0] strobe;
    logic [31:0] read_data;
    bit error;
    bit done;

    // Command pair around a core reset
    real reset_offset;
    real reset_length;
    logic [3:0] next_code;
    logic [31:0] statuses[$];
    bit next_error;

    function new(int kind);
      this.kind = kind;
      address = '0;
      data = '0;
      expect_error = 0;
      handle = 0;
      entry = '0;
      valid = 1;
      vpn = '0;
      index = 0;
      level = 0;
      strobe = 4'hf;
      read_data = '0;
      error = 0;
      done = 0;
      reset_offset = 0.0;
      reset_length = 0.0;
      next_code = '0;
      next_error = 0;
    endfunction
  endclass

  apb_op apb_queue[$];

  // APB master

  // Drive on the falling edge and sample on the rising edge, so that the slave never races the master
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, int expect_error,
                              output logic [31:0] read_data, output bit error, input logic [3:0] strobe = 4'hf);
    @(negedge apb_clk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? strobe : 4'h0;
    @(negedge apb_clk);
    apb_penable <= 1;
    @(posedge apb_clk);
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready %b in the access phase at %h", apb_pready, address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
    if (expect_error >= 0 && error != expect_error[0])
      fail($sformatf("APB %s %h at %h: pslverr %0d, expected %0d", pick(write, "write", "read"), data, address, error,
                     expect_error));
  endtask

  task automatic serve_poll(int index, bit level, realtime limit_ns);
    logic [31:0] status;
    bit error;
    realtime start;
    start = $realtime;
    forever begin
      apb_transfer(0, REG_STATUS, 0, 0, status, error);
      if (status[index] == level)
        break;
      if ($realtime - start > limit_ns)
        fail($sformatf("STATUS bit %0d not %0d after %0d ns", index, level, $rtoi(limit_ns)));
    end
  endtask

  task automatic serve_writes(logic [11:0] address[$], logic [31:0] data[$]);
    logic [31:0] unused;
    bit error;
    foreach (address[i])
      apb_transfer(1, address[i], data[i], 0, unused, error);
  endtask

  // One transfer from a falling edge, ending on the falling edge where the next may start
  task automatic apb_chained(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                             output bit error);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hf : 4'h0;
    @(negedge apb_clk);
    apb_penable <= 1;
    @(posedge apb_clk);
    if (apb_pready !== 1'b1)
      fail($sformatf("apb_pready %b in the access phase at %h", apb_pready, address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
  endtask

  // Two command writes with STATUS polled between them, and a core reset placed against the first
  // The transfers follow each other without an idle cycle, as a tight software loop issues them. The reset falls
  // reset_offset ns after the setup edge of the first write, so it may fall before the bus leaves idle.
  task automatic serve_command_near_reset(apb_op op);
    realtime setup_edge;
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit pulse_done;
    pulse_done = 0;
    @(negedge apb_clk);
    setup_edge = $realtime + 35.0;
    fork
      begin
        #(setup_edge + op.reset_offset - $realtime);
        core_reset_fall();
        #(op.reset_length);
        core_reset_rise();
        pulse_done = 1;
      end
    join_none
    repeat (3) @(negedge apb_clk);
    apb_chained(1, REG_COMMAND, op.data, unused, op.error);

    // Poll until the command is over and the core is out of reset
    do begin
      apb_chained(0, REG_STATUS, 0, status, error);
      if (error)
        fail("STATUS read ended with pslverr");
      op.statuses.push_back(status);
      if (op.statuses.size() > 2000)
        fail($sformatf("STATUS still %h after 2000 reads following a command near a core reset", status));
    end while (status[0] || status[2]);
    apb_chained(1, REG_COMMAND, op.next_code, unused, op.next_error);
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
    while (!pulse_done)
      @(posedge clk);
  endtask

  // Run the queued APB operations in order
  initial begin : apb_server
    apb_op op;
    logic [31:0] unused;
    logic [127:0] bits;
    bit error;
    logic [11:0] address[$];
    logic [31:0] data[$];
    forever begin
      while (apb_queue.size() == 0)
        @(posedge apb_clk);
      op = apb_queue[0];
      address.delete();
      data.delete();
      case (op.kind)
        OP_WRITE:
          apb_transfer(1, op.address, op.data, op.expect_error, unused, op.error, op.strobe);
        OP_READ:
          apb_transfer(0, op.address, 0, op.expect_error, op.read_data, op.error);
        OP_WAIT_IDLE:
          serve_poll(0, 0, 200000.0);
        OP_POLL:
          serve_poll(op.index, op.level, 20000.0);
        OP_COMMAND, OP_COUNTER, OP_SEGMENT_READ, OP_SEGMENT_INVALIDATE, OP_INVALIDATE_ALL: begin
          serve_poll(0, 0, 200000.0);
          if (op.kind != OP_INVALIDATE_ALL) begin
            address.push_back(REG_ARGUMENT);
            data.push_back(op.kind == OP_COMMAND ? op.data : op.handle);
          end
          address.push_back(REG_COMMAND);
          case (op.kind)
            OP_COUNTER: data.push_back(CMD_COUNTER_READ);
            OP_SEGMENT_READ: data.push_back(CMD_SEGMENT_READ);
            OP_SEGMENT_INVALIDATE: data.push_back(CMD_SEGMENT_INVALIDATE);
            OP_INVALIDATE_ALL: data.push_back(CMD_INVALIDATE_ALL);
            default: data.push_back(op.index);
          endcase
          serve_writes(address, data);
          if (op.kind == OP_SEGMENT_INVALIDATE || op.kind == OP_INVALIDATE_ALL)
            model.invalidates++;
          if (op.kind == OP_SEGMENT_INVALIDATE)
            supersede(1, 7'(op.handle), 0);
          if (op.kind == OP_INVALIDATE_ALL)
            supersede(2, 0, 0);
          serve_poll(0, 0, 200000.0);
          if (op.kind == OP_COUNTER)
            apb_transfer(0, REG_DATA0, 0, 0, op.read_data, error);
          if (op.kind == OP_SEGMENT_READ) begin
            apb_transfer(0, REG_DATA0, 0, 0, bits[31:0], error);
            apb_transfer(0, REG_DATA1, 0, 0, bits[63:32], error);
            apb_transfer(0, REG_DATA2, 0, 0, bits[95:64], error);
            apb_transfer(0, REG_DATA3, 0, 0, bits[127:96], error);
            op.entry = bits;
          end
        end
        OP_SEGMENT_WRITE: begin
          serve_poll(0, 0, 200000.0);
          bits = op.entry;
          address = '{REG_DATA0, REG_DATA1, REG_DATA2, REG_DATA3, REG_ARGUMENT, REG_COMMAND};
          data = '{bits[31:0], bits[63:32], bits[95:64], bits[127:96], op.handle,
                   op.valid ? CMD_SEGMENT_WRITE : CMD_SEGMENT_DISABLE};
          serve_writes(address, data);
          model.invalidates++;
          model.segment_write(op.handle, op.entry, op.valid, cycle);
          supersede(1, 7'(op.handle), 0);
          if (op.index == 0) begin
            serve_poll(0, 0, 200000.0);
            model.segment_commit(op.handle, cycle);
          end
        end
        OP_PAGE_INVALIDATE: begin
          serve_poll(0, 0, 200000.0);
          address = '{REG_DATA0, REG_DATA1, REG_ARGUMENT, REG_COMMAND};
          data = '{op.vpn[31:0], {19'b0, op.vpn[44:32]}, op.handle, CMD_PAGE_INVALIDATE};
          serve_writes(address, data);
          model.invalidates++;
          supersede(0, 7'(op.handle), op.vpn);
          serve_poll(0, 0, 200000.0);
        end
        OP_COMMAND_NEAR_RESET:
          serve_command_near_reset(op);
        OP_RESET_COMMAND: begin
          @(negedge apb_clk);
          apb_rst_n <= 0;
          model.apb_reset();
          repeat (op.index) @(negedge apb_clk);
          apb_rst_n <= 1;
          apb_psel <= 1;
          apb_penable <= 0;
          apb_pwrite <= 1;
          apb_paddr <= op.address;
          apb_pwdata <= op.data;
          apb_pstrb <= 4'hf;
          @(negedge apb_clk);
          apb_penable <= 1;
          @(posedge apb_clk);
          if (apb_pready !== 1'b1)
            fail("apb_pready low in the first transfer after the APB reset");
          op.error = apb_pslverr;
          @(negedge apb_clk);
          apb_psel <= 0;
          apb_penable <= 0;
          apb_pwrite <= 0;
        end
        default:
          fail($sformatf("unknown APB operation %0d", op.kind));
      endcase
      op.done = 1;
      void'(apb_queue.pop_front());
    end
  end

  task automatic apb_run(apb_op op);
    apb_queue.push_back(op);
    while (!op.done)
      @(posedge apb_clk);
  endtask

  // Expected error: 0 none, 1 error, -1 either
  task automatic apb_write(logic [11:0] address, logic [31:0] data, int expect_error = 0, logic [3:0] strobe = 4'hf);
    apb_op op;
    op = new(OP_WRITE);
    op.address = address;
    op.data = data;
    op.expect_error = expect_error;
    op.strobe = strobe;
    apb_run(op);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input int expect_error = 0);
    apb_op op;
    op = new(OP_READ);
    op.address = address;
    op.expect_error = expect_error;
    apb_run(op);
    data = op.read_data;
  endtask

  task automatic apb_wait_idle();
    apb_op op;
    op = new(OP_WAIT_IDLE);
    apb_run(op);
  endtask

  task automatic apb_poll_status(int index, bit level);
    apb_op op;
    op = new(OP_POLL);
    op.index = index;
    op.level = level;
    apb_run(op);
  endtask

  // Check that STATUS stays busy for 600 cycles
  task automatic expect_busy(string message);
    for (int i = 0; i < 6; i++) begin
      logic [31:0] status;
      wait_cycles(100);
      apb_read(REG_STATUS, status);
      if (!status[0])
        fail(message);
    end
  endtask

  task automatic apb_command(logic [3:0] command, logic [31:0] argument);
    apb_op op;
    op = new(OP_COMMAND);
    op.index = command;
    op.data = argument;
    apb_run(op);
  endtask

  // Write a segment; with wait clear the task returns once the command is written
  task automatic apb_segment_write(int handle, segment_t entry, bit valid = 1, bit wait_done = 1);
    apb_op op;
    op = new(OP_SEGMENT_WRITE);
    op.handle = handle;
    op.entry = entry;
    op.valid = valid;
    op.index = wait_done ? 0 : 1;
    apb_run(op);
  endtask

  // A segment never written holds whatever its SRAM word held, so only its valid flop is checked
  task automatic check_segment(int handle, segment_t expected, bit written = 1);
    apb_op op;
    logic [31:0] status;
    op = new(OP_SEGMENT_READ);
    op.handle = handle;
    apb_run(op);
    if (written && op.entry != expected)
      fail($sformatf("segment %0d reads %h, expected %h", handle, op.entry, expected));
    apb_read(REG_STATUS, status);
    if (status[1] != model.current_segment(handle).valid)
      fail($sformatf("STATUS bit 1 is %0d after reading segment %0d, expected %0d", status[1], handle,
                     model.current_segment(handle).valid));
  endtask

  task automatic apb_counter(int index, output logic [31:0] value);
    apb_op op;
    op = new(OP_COUNTER);
    op.handle = index;
    apb_run(op);
    value = op.read_data;
  endtask

  task automatic check_counter(int index, longint expected, string name);
    logic [31:0] value;
    apb_counter(index, value);
    if (value != 32'(expected))
      fail($sformatf("counter %s reads %0d, expected %0d", name, value, expected));
    else
      note($sformatf("counter %s = %0d", name, value));
  endtask

  task automatic apb_page_invalidate(int handle, logic [44:0] vpn);
    apb_op op;
    op = new(OP_PAGE_INVALIDATE);
    op.handle = handle;
    op.vpn = vpn;
    apb_run(op);
  endtask

  task automatic apb_segment_invalidate(int handle);
    apb_op op;
    op = new(OP_SEGMENT_INVALIDATE);
    op.handle = handle;
    apb_run(op);
  endtask

  task automatic apb_invalidate_all();
    apb_op op;
    op = new(OP_INVALIDATE_ALL);
    apb_run(op);
  endtask

  // Hold the APB reset, then write in the first cycle after it; returns pslverr
  task automatic apb_reset_then_write(int cycles, logic [11:0] address, logic [31:0] data, output bit error);
    apb_op op;
    op = new(OP_RESET_COMMAND);
    op.index = cycles;
    op.address = address;
    op.data = data;
    apb_run(op);
    error = op.error;
  endtask

  // Clear STATUS bit 3 and check that it reads 0
  task automatic clear_reset_seen();
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[3]) begin
      apb_write(REG_STATUS, 32'h7);
      apb_read(REG_STATUS, status);
      if (!status[3])
        fail($sformatf("STATUS %h: bit 3 cleared by a write with bit 3 low", status));
    end
    apb_write(REG_STATUS, 32'h8);
    model.reset_seen_cleared();
    apb_read(REG_STATUS, status);
    if (status[3])
      fail($sformatf("STATUS %h: bit 3 still set after writing 1 to it", status));
  endtask

  // Resets

  function automatic void core_reset_fall();
    rst_n = 0;
    model.core_reset(cycle);
    note("core reset asserted");
  endfunction

  function automatic void core_reset_rise();
    rst_n = 1;
    first_beat_after_reset = -1;
  endfunction

  task automatic core_reset_assert();
    @(negedge clk);
    core_reset_fall();
  endtask

  // Release the core reset and present a request in the first cycle after it
  task automatic core_reset_release(request_item first);
    @(negedge clk);
    core_reset_rise();
    if (first != null) begin
      request_queue.push_back(first);
      request_beat = 0;
      req_valid <= 1;
      req_data <= first.beats[0];
    end
    note("core reset released");
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    repeat (cycles) @(posedge clk);
    core_reset_release(null);
  endtask

  task automatic wait_notice_answer(longint limit);
    arm(limit, "reset notice not answered");
    while (notice_pending)
      @(posedge clk);
    disarm();
  endtask

  task automatic wait_notice(longint limit);
    arm(limit, "reset notice not taken");
    while (expect_notice)
      @(posedge clk);
    disarm();
  endtask

  // Keys of the standard segments
  localparam logic [23:0] KEY1 = 24'h1a2b3c;
  localparam logic [23:0] KEY2 = 24'h2b3c4d;
  localparam logic [23:0] KEY3 = 24'h3c4d5e;
  localparam logic [23:0] KEY4 = 24'h4d5e6f;

  // Stimulus: segments, descriptors and fresh address ranges
  class stimulus;
    vtu_model model;
    random_source random;
    bit noise;
    logic [63:0] next_fresh[SEGMENTS];

    function new(vtu_model model, random_source random);
      this.model = model;
      this.random = random;
      noise = 0;
      foreach (next_fresh[s])
        next_fresh[s] = 64'h100_0000;
    endfunction

    function segment_t make_segment(logic [56:0] base, logic [39:0] length, logic [23:0] key,
                                    logic [1:0] permissions, logic [1:0] page_size);
      segment_t entry;
      entry = '0;
      entry.base = base;
      entry.length = length;
      entry.key = key;
      entry.permissions = permissions;
      entry.page_size = page_size;
      return entry;
    endfunction

    function logic [23:0] key_of(int handle);
      return model.current_segment(handle).entry.key;
    endfunction

    function descriptor_t make_fields(int handle, logic [63:0] offset, int stride, int count,
                                      logic [15:0] tag, int size_code, bit put, bit indexed);
      descriptor_t fields;
      fields = '0;
      if (noise)
        fields.reserved = {random.next(), random.next()};
      fields.indexed = indexed;
      fields.put = put;
      fields.size_code = 2'(size_code);
      fields.segment = 7'(handle);
      fields.tag_base = tag;
      fields.key = key_of(handle);
      fields.count = 16'(count);
      fields.stride = 32'(stride);
      fields.offset = offset;
      return fields;
    endfunction

    function request_item strided_item(descriptor_t fields, int measure = 0);
      request_item item;
      item = new();
      item.fields = fields;
      item.measure = measure;
      item.beats.push_back(fields);
      return item;
    endfunction

    function request_item indexed_item(descriptor_t fields, logic [31:0] indices[$], int measure = 0);
      request_item item;
      item = new();
      item.fields = fields;
      item.indices = indices;
      item.measure = measure;
      item.beats.push_back(fields);
      for (int j = 0; j < (fields.count + 3) / 4; j++) begin
        logic [255:0] beat;
        beat = {random.next(), random.next(), random.next(), random.next()};
        if (!noise)
          beat[255:128] = '0;
        for (int k = 0; k < 4; k++)
          if (4 * j + k < fields.count)
            beat[32 * k +: 32] = indices[4 * j + k];
          else if (!noise)
            beat[32 * k +: 32] = '0;
        item.beats.push_back(beat);
      end
      return item;
    endfunction

    // Page key of a segment offset under the current entry
    function longint unsigned key_at(int handle, logic [63:0] offset);
      segment_t entry;
      logic [56:0] va;
      entry = model.current_segment(handle).entry;
      va = 57'(entry.base + offset[56:0]);
      return page_key(7'(handle), entry.page_size, 45'(va >> page_shift(entry.page_size)));
    endfunction

    // Fresh address ranges, 256 pages apart so that each starts in bank 0 and set 0
    function logic [63:0] fresh(int handle, int pages);
      logic [63:0] offset;
      logic [63:0] span;
      int shift;
      shift = page_shift(model.current_segment(handle).entry.page_size);
      span = 64'(((pages + 255) / 256) * 256) << shift;
      offset = next_fresh[handle];
      next_fresh[handle] = next_fresh[handle] + span;
      return offset;
    endfunction

    function segment_t standard_segment(int handle);
      case (handle)
        1: return make_segment(57'h0000_4000_0000, 40'h40_0000_0000, KEY1, 2'b11, PAGE_4K);
        2: return make_segment(57'h0080_0000_0000, 40'h10_0000_0000, KEY2, 2'b11, PAGE_64K);
        3: return make_segment(57'h0100_0000_0000, 40'h10_0000_0000, KEY3, 2'b11, PAGE_2M);
        4: return make_segment(57'h1_0000_0000_0000, 40'h80_0000_0000, KEY4, 2'b11, PAGE_1G);
        5: return make_segment(57'h0200_0000_0000, 40'h01_0000_0000, KEY1 ^ 24'h5, 2'b01, PAGE_4K);
        6: return make_segment(57'h0300_0000_0000, 40'h01_0000_0000, KEY2 ^ 24'h6, 2'b10, PAGE_4K);
        default: return make_segment(57'h1ff_ffff_ffff_0000, 40'h00_0100_0000, KEY3 ^ 24'h7, 2'b11, PAGE_4K);
      endcase
    endfunction

    // Random descriptor over the standard segments
    function request_item random_descriptor(int max_count);
      int handle;
      int size_code;
      int count;
      int stride;
      bit put;
      logic [63:0] offset;
      logic [63:0] window;
      segment_t entry;
      descriptor_t fields;
      handle = random.span(1, 7);
      if (random.chance(2))
        handle = random.span(20, 23);
      entry = model.current_segment(handle).entry;
      size_code = random.span(0, 3);
      put = random.chance(50);
      case (random.below(20))
        0: count = 0;
        1, 2, 3: count = random.span(17, max_count);
        default: count = random.span(1, 16);
      endcase
      case (random.below(12))
        0: stride = 1 << size_code;
        1: stride = 2 << size_code;
        2: stride = -(1 << size_code);
        3: stride = 4096;
        4: stride = 4096 + (1 << size_code);
        5: stride = 16384;
        6: stride = 65536;
        7: stride = 0;
        8: stride = 1 << 21;
        9: stride = -4096;
        default: stride = random.span(-20000, 20000) & ~((1 << size_code) - 1);
      endcase
      window = 64'(random.below(48)) << page_shift(entry.page_size);
      offset = window + 64'(random.below(1 << page_shift(entry.page_size)));
      if (entry.page_size >= PAGE_2M)
        offset = 64'(random.below(8)) << page_shift(entry.page_size) | 64'(random.next() & 64'h1f_ffff);
      if (!random.chance(10))
        offset = offset & ~64'((1 << size_code) - 1);
      if (random.chance(4))
        offset = 64'(entry.length) - 64'(random.below(64));
      if (random.chance(1))
        offset = random.next();
      fields = make_fields(handle, offset, stride, count, 16'(random.next()), size_code, put, 0);
      if (random.chance(2))
        fields.key = 24'(random.next());
      if (random.chance(20) && count <= 64) begin
        logic [31:0] indices[$];
        for (int i = 0; i < count; i++)
          indices.push_back(32'(random.below(64 << (12 - size_code))));
        fields.indexed = 1;
        fields.stride = 32'(random.next());
        return indexed_item(fields, indices);
      end
      return strided_item(fields);
    endfunction

  endclass

  stimulus stim;

  // Request queue
  function automatic void send(request_item item);
    request_queue.push_back(item);
  endfunction

  function automatic void send_strided(int handle, logic [63:0] offset, int stride, int count, int size_code = 3,
                                       bit put = 0, int measure = 0);
    descriptor_t fields;
    fields = stim.make_fields(handle, offset, stride, count, 16'(random.next()), size_code, put, 0);
    send(stim.strided_item(fields, measure));
  endfunction

  // Send a short get on the page of a key, if the segment still has that page size
  function automatic void send_on_page(longint unsigned key, int count);
    segment_version version;
    logic [63:0] offset;
    version = model.current_segment(key[53:47]);
    if (!version.valid || version.entry.page_size != key[46:45])
      return;
    offset = 64'(57'((key[44:0] << page_shift(key[46:45])) - version.entry.base));
    if (offset + 64'(count * 8) > 64'(version.entry.length))
      return;
    send_strided(key[53:47], offset, 8, count, 3, 0);
  endfunction

  function automatic void send_indexed(int handle, logic [63:0] offset, logic [31:0] indices[$], int size_code = 3,
                                       bit put = 0, int measure = 0);
    send(stim.indexed_item(stim.make_fields(handle, offset, 0, indices.size(), 16'(random.next()), size_code, put, 1),
                      indices, measure));
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_drained(longint limit, string what);
    arm(limit, {what, ": not drained"});
    while (request_queue.size() > 0 || model.outstanding.size() > 0)
      @(posedge clk);
    disarm();
  endtask

  // Find the rate of a measured stream over a window that leaves out its first elements and its last cycles
  function automatic void steady_window(measure_window window, int skip, int tail, output real rate,
                                        output longint start, output longint finish);
    longint count;
    rate = 0.0;
    start = 0;
    finish = 0;
    if (window.result_cycles.size() <= skip) begin
      fail($sformatf("steady window: %0d results, fewer than the %0d left out", window.result_cycles.size(), skip));
      return;
    end
    start = window.result_cycles[skip];
    finish = window.last_result - tail;
    if (finish <= start) begin
      fail($sformatf("steady window: ends in cycle %0d, before it starts in cycle %0d", finish, start));
      return;
    end
    count = 0;
    foreach (window.result_cycles[i])
      if (window.result_cycles[i] >= start && window.result_cycles[i] < finish)
        count++;
    rate = real'(count) / real'(finish - start);
  endfunction

  task automatic wait_queue_below(int depth);
    while (request_queue.size() > depth)
      @(posedge clk);
  endtask

  task automatic load_standard_segments();
    for (int handle = 1; handle <= 7; handle++)
      apb_segment_write(handle, stim.standard_segment(handle));
  endtask

  // Settings every run starts from
  task automatic defaults();
    request_gap_percent = 0;
    request_pause = 0;
    credit_delay_min = 1;
    credit_delay_max = 1;
    credit_hold = 0;
    agent_delay_min = 4;
    agent_delay_max = 12;
    answer_delay = 3;
    miss_ready_mode = READY_ALWAYS;
    miss_ready_percent = 100;
    miss_hold = 0;
    fill_pause = 0;
    stim.noise = 0;
  endtask

  // Sustained workload and figures

  task automatic run_workload();
    real hit_rate;
    real indexed_rate;
    measure_window window;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] requests_before;
    logic [31:0] requests_after;
    longint model_requests;
    load_standard_segments();

    note("warming the cache");
    agent_delay_min = 2;
    agent_delay_max = 6;
    send_strided(1, 0, 4096, 256, 3, 0);
    send_strided(2, 0, 65536, 64, 3, 0);
    wait_drained(40000, "warm-up");
    wait_cycles(50);
    apb_counter(CNT_HIT_ELEMENTS, hits_before);
    apb_counter(CNT_MISS_REQUESTS, requests_before);
    model_requests = model.miss_requests;

    note("steady strided stream");
    $display("FIGURE steady_start_ns %0d", $rtoi($realtime));
    for (int r = 0; r < 2; r++) begin
      send_strided(1, 0, 8, 512, 3, 0, 1);
      send_strided(1, 64'h7000, 8, 512, 3, 1, 1);
      send_strided(1, 0, 4096, 256, 3, 1, 1);
      send_strided(1, 64'h800, 1024, 512, 3, 0, 1);
      send_strided(1, 0, 12288, 84, 3, 0, 1);
      send_strided(1, 64'(255 * 4096 + 8), -4096, 256, 3, 0, 1);
      send_strided(2, 0, 65536, 64, 3, 1, 1);
      send_strided(2, 64'h2_0000, 16, 512, 2, 0, 1);
      send_strided(1, 64'h1_0000, 2048, 256, 3, 1, 1);
    end
    wait_drained(20000, "steady stream");
    $display("FIGURE steady_end_ns %0d", $rtoi($realtime));
    window = model.windows[1];
    hit_rate = real'(window.elements) / real'(window.last_result - window.first_result + 1);
    note($sformatf("steady stream: %0d elements from cycle %0d to %0d", window.elements, window.first_result,
                   window.last_result));
    $display("FIGURE hit_elements_per_cycle %0.3f", hit_rate);

    // No miss in the steady stream
    wait_cycles(50);
    apb_counter(CNT_HIT_ELEMENTS, hits_after);
    apb_counter(CNT_MISS_REQUESTS, requests_after);
    if (model.miss_requests != model_requests)
      fail($sformatf("steady stream sent %0d miss requests, expected none", model.miss_requests - model_requests));
    if (requests_after != requests_before)
      fail($sformatf("miss request counter rose by %0d over the steady stream, expected 0",
                     requests_after - requests_before));
    if (longint'(hits_after - hits_before) != window.elements)
      fail($sformatf("hit counter rose by %0d over the steady stream, expected %0d", hits_after - hits_before,
                     window.elements));
    note($sformatf("steady stream: %0d hits, no miss request", hits_after - hits_before));

    note("indexed stream");
    for (int d = 0; d < 16; d++) begin
      logic [31:0] indices[$];
      for (int i = 0; i < 64; i++) begin
        int page;
        page = 4 * random.span(0, 63) + (i % 4);
        indices.push_back(32'((page * 4096 + 8 * random.span(0, 511)) / 8));
      end
      send_indexed(1, 0, indices, 3, d[0], 2);
    end
    wait_drained(20000, "indexed stream");
    window = model.windows[2];
    indexed_rate = real'(window.elements) / real'(window.last_result - window.first_result + 1);
    $display("FIGURE indexed_elements_per_cycle %0.3f", indexed_rate);

    note("isolated single-group hits for latency");
    for (int d = 0; d < 24; d++) begin
      case (d % 4)
        0: send_strided(1, 64'(random.span(0, 255) * 4096), 8, 4, 3, 0, 3);
        1: send_strided(1, 64'(random.span(0, 63) * 4 * 4096), 4096, 4, 3, 1, 3);
        2: send_strided(2, 64'(random.span(0, 60) * 65536), 65536, 4, 3, 0, 3);
        default: send_strided(1, 64'(random.span(0, 255) * 4096 + 16), 4, 3, 2, 0, 3);
      endcase
      wait_drained(2000, "latency probe");
      wait_cycles(4);
    end
    window = model.windows[3];
    $display("FIGURE hit_latency_max_cycles %0d", window.latency_max);
  endtask

  // Random traffic

  task automatic run_random();
    int descriptors;
    load_standard_segments();
    model.special_percent = 4;
    stim.noise = 1;
    request_gap_percent = 15;
    credit_delay_min = 0;
    credit_delay_max = 24;
    agent_delay_min = 2;
    agent_delay_max = 120;
    miss_ready_mode = READY_RANDOM;
    miss_ready_percent = 70;
    descriptors = 800;
    fork
      begin
        for (int d = 0; d < descriptors; d++) begin
          wait_queue_below(4);
          send(stim.random_descriptor(100));
        end
      end
      begin
        while (descriptors_sent < descriptors) begin
          wait_cycles(random.span(150, 600));
          if (recent_keys.size() > 0) begin
            longint unsigned key;
            int choice;
            key = recent_keys[random.below(recent_keys.size())];
            choice = random.below(10);
            if (choice < 6) begin
              model.page_change(key, 40'(random.next()), random.chance(85) ? 2'b11 : 2'b01, random.chance(5), cycle);
              agent_invalidate(0, key[53:47], key[44:0]);
              wait_ack(20000);
              send_on_page(key, 8);
            end
            else if (choice < 8) begin
              model.page_change(key, 40'(random.next()), 2'b11, 0, cycle);
              agent_invalidate(1, key[53:47], 0);
            end
            else begin
              agent_invalidate(0, key[53:47], key[44:0]);
            end
          end
        end
      end
      begin
        while (descriptors_sent < descriptors) begin
          wait_cycles(random.span(1500, 4000));
          case (random.below(4))
            0: apb_invalidate_all();
            1: apb_segment_invalidate(random.span(1, 4));
            2: begin
              if (recent_keys.size() > 0) begin
                longint unsigned key;
                key = recent_keys[random.below(recent_keys.size())];
                apb_page_invalidate(key[53:47], key[44:0]);
              end
            end
            default: begin
              segment_t entry;
              entry = model.current_segment(2).entry;
              entry.key = entry.key ^ 24'h1;
              apb_segment_write(2, entry);
            end
          endcase
        end
      end
      begin
        while (descriptors_sent < descriptors) begin
          wait_cycles(random.span(500, 2500));
          credit_hold = 1;
          wait_cycles(random.span(20, 300));
          credit_hold = 0;
        end
      end
    join
  endtask

  // APB registers, commands and counters

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] base[COUNTERS];
    longint unsigned page;
    segment_t entry;
    segment_t other;
    logic [11:0] unmapped[$];
    logic [31:0] unknown_codes[$];
    unmapped = '{12'h020, 12'h002, 12'h100, 12'h7fc, 12'hffc};
    unknown_codes = '{32'h0, 32'h8, 32'hf, 32'h10};

    note("identity and status");
    apb_poll_status(2, 0);
    apb_read(REG_ID, value);
    if (value != VTU_ID)
      fail($sformatf("ID reads %h, expected %h", value, VTU_ID));
    apb_read(REG_STATUS, value);
    if (value[0] || value[2])
      fail($sformatf("STATUS %h after reset: busy or core in reset", value));
    clear_reset_seen();

    note("unmapped addresses");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, model.apb_error(unmapped[i], 0, 0, 0));
      if (value != 0)
        fail($sformatf("read of unmapped address %h returned %h", unmapped[i], value));
      apb_write(unmapped[i], 32'hdead_beef, model.apb_error(unmapped[i], 1, 0, 0));
    end
    apb_write(REG_ID, 32'h0, model.apb_error(REG_ID, 1, 0, 0));
    apb_read(REG_ID, value);
    if (value != VTU_ID)
      fail($sformatf("ID reads %h after a write", value));

    note("byte strobes and command codes");
    apb_write(REG_DATA2, 32'h1122_3344);
    apb_write(REG_DATA2, 32'haabb_ccdd, 0, 4'b0101);
    apb_read(REG_DATA2, value);
    if (value != 32'h11bb_33dd)
      fail($sformatf("DATA2 reads %h after a write with strobes 0101, expected 11bb33dd", value));
    apb_write(REG_ARGUMENT, 32'h15);
    apb_write(REG_ARGUMENT, 32'h2a, 0, 4'b1110);
    apb_read(REG_ARGUMENT, value);
    if (value != 32'h15)
      fail($sformatf("ARGUMENT reads %h after a write without strobe 0, expected 15", value));
    foreach (unknown_codes[i])
      apb_write(REG_COMMAND, unknown_codes[i], model.apb_error(REG_COMMAND, 1, 0, 0, unknown_codes[i]));
    apb_read(REG_STATUS, value);
    if (value[0])
      fail("an unknown command code started a command");

    note("segment write and read back");
    load_standard_segments();
    entry = stim.make_segment(57'h0055_0000_0000, 40'h00_1000_0000, 24'h777777, 2'b11, PAGE_4K);
    apb_segment_write(9, entry);
    check_segment(9, entry);
    check_segment(2, model.current_segment(2).entry);
    apb_read(REG_ARGUMENT, value);
    if (value[6:0] != 7'd2)
      fail($sformatf("ARGUMENT reads %h after a read of segment 2", value));

    note("counter baseline");
    for (int c = 0; c < COUNTERS; c++)
      apb_counter(c, base[c]);

    note("miss, merge and replay of one page");
    page = stim.key_at(9, 64'h4000);
    manual_page[page] = 1;
    send_strided(9, 64'h4000, 8, 16, 3, 0);
    wait_request(page, 2000);
    wait_cycles(300);
    agent_release(page, 0);
    wait_drained(3000, "first access");
    note("same page again, now cached");
    send_strided(9, 64'h4000, 8, 16, 3, 1);
    wait_drained(3000, "second access");
    note("four key errors");
    send(stim.strided_item(stim.make_fields(9, 64'h4000, 8, 4, 16'h100, 3, 0, 0) ^ (256'(1) << DESC_KEY_LSB)));
    wait_drained(3000, "key errors");
    note("fill for a page with no outstanding miss");
    agent_unsolicited(stim.key_at(9, 64'h8000), 40'h12345);
    wait_cycles(20);
    note("notice answer while the unit runs");
    agent_stray_answer();
    wait_cycles(60);
    check_counter(CNT_BEATS, model.beats, "beats");
    check_counter(CNT_ELEMENTS, model.elements, "elements");
    check_counter(CNT_RESULT_BEATS, model.result_beats, "result beats");
    check_counter(CNT_MISS_REQUESTS, model.miss_requests, "miss requests");
    check_counter(CNT_HIT_ELEMENTS, base[CNT_HIT_ELEMENTS] + 16, "hit elements");
    check_counter(CNT_MISS_ELEMENTS, base[CNT_MISS_ELEMENTS] + 16, "miss elements");
    check_counter(CNT_ERROR_ELEMENTS, base[CNT_ERROR_ELEMENTS] + 4, "error elements");
    check_counter(CNT_REPLAYS, base[CNT_REPLAYS] + 16, "replays");
    check_counter(CNT_FILLS_DROPPED, base[CNT_FILLS_DROPPED] + 2, "fills dropped");
    check_counter(CNT_INVALIDATES, base[CNT_INVALIDATES], "invalidates");
    check_counter(CNT_BANK_CONFLICTS, base[CNT_BANK_CONFLICTS], "bank conflicts");
    check_counter(CNT_FILLS, base[CNT_FILLS] + 1, "fills");
    apb_read(REG_DATA1, value);
    if (value != 0)
      fail($sformatf("DATA1 reads %h after a counter read", value));
    apb_read(REG_COMMAND, value);
    if (value[3:0] != CMD_COUNTER_READ)
      fail($sformatf("COMMAND reads %h, expected the last code written", value));
    check_counter(12, 0, "index 12");
    check_counter(15, 0, "index 15");
    note("the dropped fill was not cached");
    send_strided(9, 64'h8000, 8, 4, 3, 0);
    wait_drained(3000, "page of the dropped fill");
    if (request_count(stim.key_at(9, 64'h8000)) != 1)
      fail("no miss request for the page of the dropped fill");

    note("invalidate commands");
    send_strided(9, 64'h4000, 8, 16, 3, 0);
    wait_drained(3000, "hit before page invalidate");
    apb_page_invalidate(9, page[44:0]);
    check_counter(CNT_INVALIDATES, base[CNT_INVALIDATES] + 1, "invalidates");
    send_strided(9, 64'h4000, 8, 16, 3, 0);
    wait_drained(3000, "access after page invalidate");
    if (request_count(page) != 2)
      fail($sformatf("%0d miss requests for the page after its invalidate, expected 2", request_count(page)));
    apb_segment_invalidate(9);
    send_strided(9, 64'h4000, 8, 16, 3, 0);
    wait_drained(3000, "access after segment invalidate");
    if (request_count(page) != 3)
      fail($sformatf("%0d miss requests for the page after a segment invalidate, expected 3", request_count(page)));
    apb_invalidate_all();
    send_strided(9, 64'h4000, 8, 16, 3, 0);
    wait_drained(3000, "access after invalidate all");
    if (request_count(page) != 4)
      fail($sformatf("%0d miss requests for the page after invalidate all, expected 4", request_count(page)));

    note("writes while busy");
    apb_segment_write(11, stim.make_segment(57'h0077_0000_0000, 40'h00_1000_0000, 24'h0b0b0b, 2'b11, PAGE_4K));
    page = stim.key_at(9, 64'hc000);
    manual_page[page] = 1;
    send_strided(9, 64'hc000, 8, 8, 3, 0);
    wait_request(page, 2000);
    other = stim.make_segment(57'h0066_0000_0000, 40'h00_2000_0000, 24'h123456, 2'b01, PAGE_64K);
    apb_write(REG_DATA0, other[31:0]);
    apb_write(REG_DATA1, other[63:32]);
    apb_write(REG_DATA2, other[95:64]);
    apb_write(REG_DATA3, other[127:96]);
    apb_write(REG_ARGUMENT, 10);
    apb_write(REG_COMMAND, {28'b0, CMD_SEGMENT_WRITE});
    model.invalidates++;
    model.segment_write(10, other, 1, cycle);
    apb_read(REG_STATUS, value);
    if (!value[0])
      fail("STATUS not busy while a segment write waits for a miss");
    apb_write(REG_ARGUMENT, 11, model.apb_error(REG_ARGUMENT, 1, 1, 0));
    apb_write(REG_DATA0, 32'h0bad_0bad, model.apb_error(REG_DATA0, 1, 1, 0));
    apb_write(REG_DATA3, 32'h0bad_0bad, model.apb_error(REG_DATA3, 1, 1, 0));
    apb_write(REG_COMMAND, {28'b0, CMD_SEGMENT_DISABLE}, model.apb_error(REG_COMMAND, 1, 1, 0));
    apb_write(REG_STATUS, 32'h0, model.apb_error(REG_STATUS, 1, 1, 0));
    apb_read(REG_ID, value);
    agent_release(page, 0);
    apb_wait_idle();
    model.segment_commit(10, cycle);
    wait_drained(3000, "miss behind the busy segment write");
    apb_read(REG_ARGUMENT, value);
    if (value[6:0] != 7'd10)
      fail($sformatf("ARGUMENT reads %h after a write while busy", value));
    check_segment(10, other);
    check_segment(11, model.current_segment(11).entry);
    send_strided(10, 64'h1_0000, 8, 8, 3, 0);
    send_strided(11, 64'h0, 8, 4, 3, 0);
    wait_drained(3000, "segment 10 after write");

    note("segment disable");
    apb_segment_write(9, model.current_segment(9).entry, 0);
    send_strided(9, 64'h4000, 8, 8, 3, 0);
    wait_drained(3000, "disabled segment");
    apb_segment_write(9, entry, 1);
    send_strided(9, 64'h4000, 8, 8, 3, 0);
    wait_drained(3000, "segment enabled again");

    note("command during core reset");
    core_reset_assert();
    apb_poll_status(2, 1);
    apb_write(REG_COMMAND, {28'b0, CMD_INVALIDATE_ALL}, 1);
    apb_write(REG_ARGUMENT, 3);
    wait_cycles(20);
    core_reset_release(null);
    wait_notice_answer(2000);
    apb_poll_status(2, 0);
    apb_read(REG_STATUS, value);
    if (!value[3])
      fail($sformatf("STATUS %h after a core reset: bit 3 not set", value));
    clear_reset_seen();
    check_counter(CNT_BEATS, 0, "beats after core reset");
    check_counter(CNT_RESULT_BEATS, 0, "result beats after core reset");
    send_strided(9, 64'h4000, 8, 8, 3, 0);
    wait_drained(3000, "segment after core reset");
  endtask

  // Element errors and their priority

  task automatic run_errors();
    segment_t bounded;
    segment_t twin_high;
    segment_t twin_low;
    longint unsigned page;
    logic [31:0] indices[$];
    load_standard_segments();
    bounded = stim.make_segment(57'h0040_0000_0000, 40'h00_0001_0000, 24'habcdef, 2'b11, PAGE_4K);
    apb_segment_write(10, bounded);
    apb_segment_write(11, stim.make_segment(57'h0041_0000_0000, 40'h00_0001_0000, 24'h111, 2'b01, PAGE_4K));
    apb_segment_write(12, stim.make_segment(57'h0042_0000_0000, 40'h00_0001_0000, 24'h222, 2'b10, PAGE_4K));
    apb_segment_write(13, stim.make_segment(57'h0043_0000_0002, 40'h00_0010_0000, 24'h333, 2'b11, PAGE_64K));
    apb_segment_write(15, stim.make_segment(57'h0045_0000_0000, 40'h00_0001_0000, 24'h555, 2'b11, PAGE_4K));
    apb_segment_write(15, stim.make_segment(57'h0045_0000_0000, 40'h00_0001_0000, 24'h555, 2'b11, PAGE_4K), 0);
    apb_segment_write(16, stim.make_segment(57'h0046_0000_0000, 40'h00_0001_0000, 24'h666, 2'b11, PAGE_4K));
    forbidden_segment[12] = 1;
    forbidden_segment[14] = 1;
    forbidden_segment[15] = 1;
    forbidden_segment[16] = 1;

    note("invalid segment ahead of every other check");
    send(stim.strided_item(stim.make_fields(14, 64'hffff_ffff_ffff_fff3, 8, 4, 16'h1400, 3, 1, 0)));
    send(stim.strided_item(stim.make_fields(15, 64'h0, 8, 4, 16'h1500, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(127, 64'h10, 8, 4, 16'h7f00, 3, 0, 0)));

    note("key ahead of permission and bound");
    send(stim.strided_item(stim.make_fields(16, 64'h0, 8, 6, 16'h1600, 3, 0, 0) ^ (256'(1) << DESC_KEY_LSB)));
    send(stim.strided_item(stim.make_fields(11, 64'h2_0000, 8, 4, 16'h1100, 3, 1, 0)
                           ^ (256'(24'h800000) << DESC_KEY_LSB)));

    note("segment permission ahead of bound and alignment");
    send(stim.strided_item(stim.make_fields(11, 64'h1_0003, 8, 4, 16'h1101, 3, 1, 0)));
    send(stim.strided_item(stim.make_fields(12, 64'h0, 8, 4, 16'h1200, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(12, 64'h1_0000, 4, 4, 16'h1201, 2, 0, 0)));

    note("bound");
    send(stim.strided_item(stim.make_fields(10, 64'h0_fff0, 8, 4, 16'h1000, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h0_fffc, 1, 8, 16'h1010, 0, 1, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h0_fffe, 2, 2, 16'h1020, 1, 0, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h100_0000_0000, 8, 4, 16'h1030, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h8000_0000_0000_0000, 8, 4, 16'h1040, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h10, -8, 4, 16'h1050, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h0_fff3, 8, 4, 16'h1060, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h0, 32'h7fff_ffff, 4, 16'h1070, 0, 0, 0)));

    note("alignment of the virtual address");
    send(stim.strided_item(stim.make_fields(10, 64'h3, 4, 4, 16'h1080, 2, 0, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h102, 2, 4, 16'h1090, 1, 1, 0)));
    send(stim.strided_item(stim.make_fields(13, 64'h0, 4, 4, 16'h1300, 2, 0, 0)));
    send(stim.strided_item(stim.make_fields(13, 64'h2, 4, 4, 16'h1310, 2, 0, 0)));
    send(stim.strided_item(stim.make_fields(13, 64'h6, 8, 4, 16'h1320, 3, 1, 0)));
    send(stim.strided_item(stim.make_fields(13, 64'h0, 1, 8, 16'h1330, 0, 0, 0)));
    wait_drained(5000, "segment checks");

    note("page permission and translation fault");
    page = stim.key_at(10, 64'h1000);
    model.page_preset(page, 40'h1_2345, 2'b01, 0);
    model.page_preset(stim.key_at(10, 64'h2000), 40'h1_2346, 2'b10, 0);
    model.page_preset(stim.key_at(10, 64'h3000), 40'h1_2347, 2'b11, 1);
    for (int r = 0; r < 2; r++) begin
      send(stim.strided_item(stim.make_fields(10, 64'h1000, 8, 8, 16'h2000, 3, 1, 0)));
      send(stim.strided_item(stim.make_fields(10, 64'h1040, 8, 8, 16'h2010, 3, 0, 0)));
      send(stim.strided_item(stim.make_fields(10, 64'h2000, 8, 8, 16'h2020, 3, 0, 0)));
      send(stim.strided_item(stim.make_fields(10, 64'h2040, 8, 8, 16'h2030, 3, 1, 0)));
      send(stim.strided_item(stim.make_fields(10, 64'h3000, 8, 8, 16'h2040, 3, 0, 0)));
      wait_drained(5000, "page checks");
    end
    if (request_count(stim.key_at(10, 64'h3000)) < 2)
      fail($sformatf("faulted page requested %0d times; a fault must not be cached",
                     request_count(stim.key_at(10, 64'h3000))));
    if (request_count(page) != 1)
      fail($sformatf("read-only page requested %0d times, expected once", request_count(page)));

    note("mixed statuses in one group");
    indices.delete();
    indices.push_back(32'h0_0010);
    indices.push_back(32'h0_1ffe);
    indices.push_back(32'h0_0201);
    indices.push_back(32'h0_0601);
    indices.push_back(32'h0_0000);
    send(stim.indexed_item(stim.make_fields(10, 64'h0, 0, 5, 16'h3000, 3, 1, 1), indices));
    indices.delete();
    indices.push_back(32'h0_0003);
    indices.push_back(32'h0_4000);
    indices.push_back(32'hffff_ffff);
    indices.push_back(32'h0_0008);
    send(stim.indexed_item(stim.make_fields(10, 64'h0, 0, 4, 16'h3010, 2, 0, 1), indices));

    note("zero-count descriptors");
    send(stim.strided_item(stim.make_fields(10, 64'h0, 8, 0, 16'h4000, 3, 0, 0)));
    indices.delete();
    send(stim.indexed_item(stim.make_fields(10, 64'h0, 0, 0, 16'h4010, 3, 0, 1), indices));
    send(stim.strided_item(stim.make_fields(10, 64'h100, 8, 3, 16'h4020, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(14, 64'h0, 8, 0, 16'h4030, 3, 0, 0)));
    send(stim.strided_item(stim.make_fields(10, 64'h200, 8, 5, 16'h4040, 3, 0, 0)));
    wait_drained(5000, "mixed and zero-count");

    note("segments 64 to 127 back to back with their twins 0 to 63");
    twin_high = stim.make_segment(57'h0047_0000_0000, 40'h00_0001_0000, 24'h777, 2'b11, PAGE_4K);
    twin_low = stim.make_segment(57'h0048_0000_0000, 40'h00_0001_0000, 24'h888, 2'b11, PAGE_4K);
    apb_segment_write(72, twin_high);
    apb_segment_write(8, twin_low);
    apb_segment_write(8, twin_low, 0);
    forbidden_segment[8] = 1;
    forbidden_segment[65] = 1;
    forbidden_segment[127] = 1;
    forbidden_segment[63] = 1;
    check_segment(72, twin_high);
    check_segment(8, twin_low);
    check_segment(65, '0, 0);
    for (int r = 0; r < 4; r++) begin
      send(stim.strided_item(stim.make_fields(72, 64'h40 * r, 8, 4, 16'h5000 + 16'(16 * r), 3, r[0], 0)));
      send(stim.strided_item(stim.make_fields(8, 64'h40 * r, 8, 4, 16'h5100 + 16'(16 * r), 3, 0, 0)));
      send(stim.strided_item(stim.make_fields(65, 64'h40 * r, 8, 4, 16'h5200 + 16'(16 * r), 3, 0, 0)));
      send(stim.strided_item(stim.make_fields(1, 64'h40 * r, 8, 4, 16'h5300 + 16'(16 * r), 3, 1, 0)));
      send(stim.strided_item(stim.make_fields(127, 64'h40 * r, 8, 4, 16'h5400 + 16'(16 * r), 3, 0, 0)));
      send(stim.strided_item(stim.make_fields(63, 64'h40 * r, 8, 4, 16'h5500 + 16'(16 * r), 3, 0, 0)));
    end
    wait_drained(5000, "twin segments");

    note("twin 0 to 63 written after its high twin is disabled");
    apb_segment_write(72, twin_high, 0);
    apb_segment_write(9, twin_low);
    forbidden_segment[72] = 1;
    forbidden_segment[73] = 1;
    check_segment(72, twin_high);
    check_segment(9, twin_low);
    check_segment(73, '0, 0);
    for (int r = 0; r < 4; r++) begin
      send(stim.strided_item(stim.make_fields(73, 64'h40 * r, 8, 4, 16'h5600 + 16'(16 * r), 3, 0, 0)));
      send(stim.strided_item(stim.make_fields(9, 64'h40 * r, 8, 4, 16'h5700 + 16'(16 * r), 3, 1, 0)));
      send(stim.strided_item(stim.make_fields(72, 64'h40 * r, 8, 4, 16'h5800 + 16'(16 * r), 3, 0, 0)));
    end
    wait_drained(5000, "twin segments after a disable");
  endtask

  // Full tables, credit starvation, park pressure, cold stream

  task automatic run_full();
    logic [63:0] region;
    measure_window window;
    real rate;
    real answer;
    real bound;
    real rate_min;
    int entries;
    longint steady_start;
    longint steady_end;
    longint beats_before;
    load_standard_segments();

    note("full miss table with unassigned elements");
    agent_delay_min = 400;
    agent_delay_max = 600;
    region = stim.fresh(1, 64);
    send_strided(1, region, 4096, 64, 3, 0);
    send_strided(1, region + 8, 4096, 40, 3, 1);
    wait_drained(20000, "full miss table");
    entries = most_requests;
    $display("FIGURE miss_entries_seen %0d", entries);
    if (entries != vtu_level::MISS_ENTRIES)
      fail($sformatf("%0d miss entries in use with the miss table full, expected %0d", entries,
                     vtu_level::MISS_ENTRIES));

    note("park buffer pressure");
    agent_delay_min = 700;
    agent_delay_max = 900;
    region = stim.fresh(1, 4);
    send_strided(1, region, 8, 400, 3, 0);
    send_strided(1, region + 4096, 16, 200, 3, 0);
    send_strided(2, stim.fresh(2, 4), 8, 300, 3, 1);
    wait_drained(20000, "park pressure");

    note("no credits for a long time");
    agent_delay_min = 4;
    agent_delay_max = 12;
    region = stim.fresh(1, 16);
    send_strided(1, region, 4096, 16, 3, 0);
    wait_drained(5000, "warm for starvation");
    wait_cycles(20);
    credit_hold = 1;
    beats_before = beats_received;
    send_strided(1, region, 512, 128, 3, 0);
    send_strided(1, region + 16, 4096, 16, 3, 1);
    send_strided(1, stim.fresh(1, 8), 4096, 32, 3, 0);
    wait_cycles(3000);
    if (beats_received - beats_before != RESULT_CREDITS)
      fail($sformatf("%0d result beats without credits returned, expected %0d", beats_received - beats_before,
                     RESULT_CREDITS));
    credit_hold = 0;
    wait_drained(5000, "after credit starvation");

    note("sustained stream, one page per element");
    apb_segment_write(SUSTAINED_SEGMENT, stim.make_segment(57'h8_0000_0000, 40'h00_4000_0000, 24'h5e5e5e, 2'b11,
                                                          PAGE_4K));
    agent_delay_min = 1;
    agent_delay_max = 1;
    credit_delay_min = 0;
    credit_delay_max = 0;
    answer_cycles = 0;
    answers = 0;
    fill_ready_low = 0;
    sustained_watch = 1;
    region = stim.fresh(SUSTAINED_SEGMENT, SUSTAINED_DESCRIPTORS * SUSTAINED_COUNT);
    for (int d = 0; d < SUSTAINED_DESCRIPTORS; d++)
      send_strided(SUSTAINED_SEGMENT, region + 64'(d * SUSTAINED_COUNT) * 4096, 4096, SUSTAINED_COUNT, 3, 0, 4);
    wait_drained(80000, "sustained stream");
    sustained_watch = 0;
    window = model.windows[4];
    steady_window(window, SUSTAINED_SKIP_ELEMENTS, SUSTAINED_TAIL_CYCLES, rate, steady_start, steady_end);
    answer = real'(answer_cycles) / real'(answers);
    bound = real'(entries) / real'(MISS_ROUND_TRIP + MISS_ANSWER_CYCLES);
    if (bound > 1.0)
      bound = 1.0;
    rate_min = bound - MISS_RATE_TOLERANCE;
    if (rate_min > MISS_RATE_SHARED_MIN)
      rate_min = MISS_RATE_SHARED_MIN;
    note($sformatf("sustained stream: %0d elements, steady window from cycle %0d to %0d", window.elements,
                   steady_start, steady_end));
    note({$sformatf("sustained stream: fills transferred %0.2f cycles after their requests, ", answer),
          $sformatf("fill_ready low in %0d cycles", fill_ready_low)});
    $display("FIGURE miss_elements_per_cycle %0.3f", rate);
    note({$sformatf("a new page for every element: %0.3f elements a cycle with %0d entries and fills offered in ",
                    rate, entries),
          $sformatf("%0d cycles, bound %0.3f, floor %0.3f", MISS_ANSWER_CYCLES, bound, rate_min)});
    if (rate < rate_min)
      fail({$sformatf("sustained stream with a new page per element ran at %0.3f elements a cycle, below %0.3f ",
                      rate, rate_min),
            $sformatf("for the bound %0.3f of %0d entries with fills offered in %0d cycles", bound, entries,
                      MISS_ANSWER_CYCLES)});

    note("cold stream, one page per group");
    send_strided(1, stim.fresh(1, 256), 1024, 1024, 3, 1, 5);
    wait_drained(10000, "cold stream on fewer pages");
    window = model.windows[5];
    rate = real'(window.elements) / real'(window.last_result - window.first_result + 1);
    $display("FIGURE park_write_elements_per_cycle %0.3f", rate);
    if (rate < PARK_WRITE_RATE_MIN)
      fail($sformatf("cold stream with one page per group ran at %0.3f elements a cycle, below %0.2f", rate,
                     PARK_WRITE_RATE_MIN));

    note("fill while the entry's elements wait in the park write queue");
    agent_delay_min = 4;
    agent_delay_max = 12;
    for (int d = 0; d < 32; d++) begin
      logic [63:0] base_offset;
      longint unsigned target;
      logic [31:0] indices[$];
      longint start;
      int pages;
      pages = d < 16 ? 3 : 12;
      base_offset = stim.fresh(1, 16);
      target = stim.key_at(1, base_offset + 64'(15 * 4096));
      manual_page[target] = 1;
      for (int q = 0; q < pages; q++)
        manual_page[stim.key_at(1, base_offset + 64'(q * 4096))] = 1;
      send_strided(1, base_offset + 64'(15 * 4096), 8, 4, 3, 0);
      wait_request(target, 2000);
      indices.delete();
      for (int i = 0; i < 12; i++)
        indices.push_back(32'(((i % pages) * 4096 + 64 + 8 * i) / 8));
      for (int k = 0; k < 4; k++)
        indices.push_back(32'((15 * 4096 + 128 + 8 * k) / 8));
      send_indexed(1, base_offset, indices, 3, 0);
      start = descriptors_sent;
      while (descriptors_sent == start)
        @(posedge clk);
      wait_cycles(d % 16);
      agent_release(target, 0);
      wait_cycles(60);
      for (int q = 0; q < pages; q++)
        agent_release(stim.key_at(1, base_offset + 64'(q * 4096)), q);
      wait_drained(3000, $sformatf("fill against the park write queue, offset %0d, %0d other pages", d % 16,
                                   pages));
    end
  endtask

  // Core reset alone in mid-traffic

  task automatic run_core_reset();
    longint unsigned target;
    logic [63:0] target_offset;
    logic [31:0] value;
    request_item first;
    bit had_invalidate;
    logic [63:0] stream_offset;
    load_standard_segments();

    note("result beats past the low half of the counters");
    stream_offset = stim.fresh(1, 1);
    for (int d = 0; d < 17; d++) begin
      while (model.outstanding.size() > 1)
        @(posedge clk);
      send(stim.strided_item(stim.make_fields(1, stream_offset, 0, 16384, 16'(16384 * d), 3, d[0], 0)));
    end
    wait_drained(100000, "long stream");
    wait_cycles(50);
    apb_counter(CNT_RESULT_BEATS, value);
    if (model.result_beats < 65536 || value != 32'(model.result_beats))
      fail($sformatf("result beat counter reads %0d after %0d beats", value, model.result_beats));
    apb_counter(CNT_ELEMENTS, value);
    if (value != 32'(model.elements))
      fail($sformatf("element counter reads %0d after %0d elements", value, model.elements));
    note($sformatf("counters past 16 bits: %0d result beats, %0d elements", model.result_beats, model.elements));

    agent_delay_min = 300;
    agent_delay_max = 500;
    credit_delay_min = 0;
    credit_delay_max = 6;

    note("traffic with misses outstanding");
    target_offset = stim.fresh(1, 4);
    target = stim.key_at(1, target_offset);
    manual_page[target] = 1;
    send_strided(1, target_offset, 8, 32, 3, 0);
    for (int d = 0; d < 12; d++)
      send(stim.random_descriptor(40));
    wait_request(target, 3000);
    agent_release(target, 400);
    wait_cycles(200);
    agent_delay_min = 2;
    agent_delay_max = 6;
    send_strided(1, stim.fresh(1, 1), 8, 64, 3, 0);
    wait_cycles(40);
    credit_hold = 1;
    send_strided(1, target_offset + 64'h2000, 8, 64, 3, 0);
    wait_cycles(60);
    if (recent_keys.size() > 0)
      agent_invalidate(0, recent_keys[$] >> 47, recent_keys[$]);
    wait_cycles(10);
    had_invalidate = invalidate_unacked;
    note($sformatf("invalidate %s at the reset; %0d requests outstanding at the agent",
                   pick(had_invalidate, "outstanding", "already acknowledged"), agent_requests.size()));
    if (agent_requests.size() == 0)
      fail("no miss outstanding at the core reset");

    note("core reset with late fills pending");
    freeze_replies();
    model.page_change(target, 40'h0_beef_0, 2'b11, 0, cycle);
    core_reset_assert();
    credit_hold = 0;
    wait_cycles(30);
    apb_poll_status(2, 1);
    apb_write(REG_COMMAND, {28'b0, CMD_INVALIDATE_ALL}, 1);
    wait_cycles(40);
    first = stim.strided_item(stim.make_fields(1, target_offset, 8, 8, 16'h5a5a, 3, 0, 0));
    core_reset_release(first);
    wait_notice_answer(4000);
    note($sformatf("reset notice in cycle %0d, answer taken in cycle %0d, %0d old fills after the notice",
                   notice_cycle, answer_cycle, old_fills_after_notice));
    while (first_beat_after_reset < 0) begin
      @(posedge clk);
      if (cycle - answer_cycle > 50)
        fail("request presented since the end of the reset not taken within 50 cycles of the notice answer");
    end
    if (first_beat_after_reset <= answer_cycle)
      fail("request taken before the reset notice was answered");
    wait_drained(3000, "invalid segment after reset");

    note("status and counters after the reset");
    apb_read(REG_STATUS, value);
    if (!value[3] || value[2])
      fail($sformatf("STATUS %h after a core reset: expected bit 3 set and bit 2 clear", value));
    clear_reset_seen();
    check_counter(CNT_BEATS, model.beats, "beats since the reset");
    check_counter(CNT_ELEMENTS, model.elements, "elements since the reset");
    check_counter(CNT_MISS_REQUESTS, 0, "miss requests since the reset");
    check_counter(CNT_FILLS_DROPPED, fills_before_answer, "fill messages dropped before the notice answer");

    note("traffic again, including the page whose late fill was dropped");
    load_standard_segments();
    agent_delay_min = 4;
    agent_delay_max = 40;
    send_strided(1, target_offset, 8, 32, 3, 0);
    send_strided(1, target_offset + 64'h2000, 8, 16, 3, 1);
    for (int d = 0; d < 30; d++)
      send(stim.random_descriptor(40));
    wait_drained(20000, "traffic after the reset");
    if (request_count(target) < 2)
      fail("page of the dropped late fill was not requested again");

    note("short reset with credits owed");
    credit_hold = 1;
    for (int d = 0; d < 10; d++)
      send(stim.random_descriptor(30));
    wait_cycles(400);
    core_reset_pulse(3);
    credit_hold = 0;
    wait_notice_answer(4000);
    load_standard_segments();
    credit_hold = 1;
    for (int d = 0; d < 8; d++)
      send_strided(1, 64'(d * 4096), 8, 40, 3, 0);
    wait_cycles(1500);
    if (beats_received != RESULT_CREDITS)
      fail($sformatf("%0d result beats after the reset without credits, expected %0d", beats_received,
                     RESULT_CREDITS));
    credit_hold = 0;
    wait_drained(5000, "after the short reset");
  endtask

  // APB reset alone during a segment write

  task automatic run_apb_reset();
    segment_t entry;
    longint unsigned page;
    logic [31:0] value;
    bit error;
    bit traffic_done;
    logic [63:0] held_offset;
    load_standard_segments();
    apb_segment_write(0, stim.make_segment(57'h0070_0000_0000, 40'h00_1000_0000, 24'h707070, 2'b11, PAGE_4K));
    apb_segment_write(5, stim.make_segment(57'h0200_0000_0000, 40'h01_0000_0000, KEY1 ^ 24'h5, 2'b11, PAGE_4K));
    agent_delay_min = 20;
    agent_delay_max = 200;
    traffic_done = 0;
    fork
      begin
        for (int d = 0; d < 90; d++) begin
          wait_queue_below(3);
          if (d % 3 == 0)
            send_strided(0, 64'(random.below(4096)) * 8, 8 * random.span(1, 600), random.span(4, 40), 3,
                         random.chance(50));
          else
            send(stim.random_descriptor(40));
        end
        traffic_done = 1;
      end
      begin
        note("segment write held up by a miss");
        held_offset = stim.fresh(1, 1);
        page = stim.key_at(1, held_offset);
        manual_page[page] = 1;
        send_strided(1, held_offset, 8, 8, 3, 0);
        wait_request(page, 3000);
        entry = stim.make_segment(57'h0210_0000_0000, 40'h00_8000_0000, 24'h515151, 2'b11, PAGE_64K);
        apb_segment_write(5, entry, 1, 0);
        repeat (3) @(posedge apb_clk);

        note("APB reset during the segment write, then a command in the first cycle after it");
        agent_release(page, 150);
        apb_reset_then_write(5, REG_COMMAND, {28'b0, CMD_SEGMENT_DISABLE}, error);
        if (!error)
          fail("command in the first cycle after an APB reset completed without pslverr while the core was busy");
        apb_read(REG_STATUS, value);
        if (!value[0])
          fail($sformatf("STATUS %h right after the APB reset: not busy", value));
        apb_read(REG_ARGUMENT, value);
        if (value != 0)
          fail($sformatf("ARGUMENT reads %h after an APB reset", value));
        apb_read(REG_COMMAND, value);
        if (value != 0)
          fail($sformatf("COMMAND reads %h after an APB reset", value));
        apb_wait_idle();
        model.segment_commit(5, cycle);
        note("segment write finished after the APB reset");
        check_segment(5, entry);
        apb_write(REG_ARGUMENT, 0);
        apb_read(REG_ARGUMENT, value);
        if (value[6:0] != 0)
          fail("ARGUMENT not written after the APB reset");
        for (int d = 0; d < 6; d++)
          send_strided(5, 64'(random.below(1 << 20)) * 8, 8, 16, 3, d[0]);
        send_strided(0, 64'h0, 8, 16, 3, 0);

        note("APB reset while idle, then a command in the first cycle");
        wait_cycles(random.span(10, 100));
        apb_reset_then_write(4, REG_COMMAND, {28'b0, CMD_SEGMENT_DISABLE}, error);
        if (!error)
          fail("command in the first cycle after an APB reset completed without pslverr");
        apb_wait_idle();
        apb_read(REG_ID, value);
        if (value != VTU_ID)
          fail($sformatf("ID reads %h after the APB reset", value));
        apb_page_invalidate(1, page[44:0]);
        apb_read(REG_STATUS, value);
      end
    join
    while (!traffic_done)
      @(posedge clk);
  endtask

  // Commands around a short core reset

  // A SEGMENT_WRITE of segment 7 near a core reset, then a SEGMENT_DISABLE right after the first STATUS read with
  // bits 0 and 2 clear
  // The core may take the first command after its reset, or not at all, and the second one must run either way. Had
  // bit 0 read 0 while the core still ran the first, the core would acknowledge the second without running it. The
  // segment must then read invalid with the first command's data. The INVALIDATES counter, which the reset clears,
  // tells whether the core took the first command, since every segment command that it runs starts one invalidate.
  task automatic command_reset_trial(int trial, real offset, real length, ref int taken, ref int refused);
    apb_op op;
    segment_t earlier;
    segment_t entry;
    logic [31:0] value;
    earlier = stim.make_segment(57'h0070_0000_0000 + 57'(trial) * 57'h1_0000_0000, 40'h00_1000_0000,
                               24'h700000 + 24'(trial), 2'b11, PAGE_4K);
    entry = stim.make_segment(57'h0078_0000_0000 + 57'(trial) * 57'h1_0000_0000, 40'h00_2000_0000,
                              24'h7e0000 + 24'(trial), 2'b01, PAGE_64K);
    apb_segment_write(7, earlier);
    apb_write(REG_DATA0, entry[31:0]);
    apb_write(REG_DATA1, entry[63:32]);
    apb_write(REG_DATA2, entry[95:64]);
    apb_write(REG_DATA3, entry[127:96]);

    // Run the reset and the two commands
    op = new(OP_COMMAND_NEAR_RESET);
    op.data = CMD_SEGMENT_WRITE;
    op.next_code = CMD_SEGMENT_DISABLE;
    op.reset_offset = offset;
    op.reset_length = length;
    apb_run(op);
    if (!op.error && !op.statuses[0][0])
      fail($sformatf("STATUS %h right after a SEGMENT_WRITE that ended without pslverr: bit 0 clear",
                     op.statuses[0]));
    if (op.next_error)
      fail($sformatf("SEGMENT_DISABLE ended with pslverr right after STATUS read %h", op.statuses[$]));
    apb_wait_idle();
    wait_notice_answer(4000);

    // Check that the second command ran
    model.segment_write(7, entry, 0, cycle);
    model.segment_commit(7, cycle);
    check_segment(7, entry);

    // Count the commands that the core ran since its reset
    apb_counter(CNT_INVALIDATES, value);
    if (value != 1 && value != 2)
      fail($sformatf("%0d invalidates since the core reset, expected 1 or 2: the SEGMENT_DISABLE %s", value,
                     pick(value == 0, "never ran", "ran more than once")));
    if (op.error && value != 1)
      fail($sformatf("%0d invalidates since the core reset, though the SEGMENT_WRITE ended with pslverr", value));
    model.invalidates += value;
    if (value == 2)
      taken++;
    if (op.error)
      refused++;
    note({$sformatf("trial %0d: rst_n falls %0.1f ns from the setup edge for %0.2f ns; SEGMENT_WRITE ", trial, offset,
                    length),
          pick(op.error, "refused", pick(value == 2, "run", "abandoned")),
          $sformatf("; %0d STATUS reads, the first %h", op.statuses.size(), op.statuses[0])});
  endtask

  task automatic run_command_around_reset();
    int trial;
    int taken;
    int refused;
    trial = 0;
    taken = 0;
    refused = 0;
    load_standard_segments();

    note("rst_n falls 5.1 ns before the setup edge of a SEGMENT_WRITE and rises 10 ns later");
    command_reset_trial(trial, -5.1, 10.0, taken, refused);
    trial++;

    note("reset of 3 to 13 cycles, falling from 30 ns before to 6 ns after the setup edge");
    for (int cycles = 3; cycles <= 13; cycles++)
      for (int step = 0; step <= 12; step++) begin
        command_reset_trial(trial, -30.0 + 3.0 * step, cycles * period_ns, taken, refused);
        trial++;
      end
    note($sformatf("%0d trials: the core took the SEGMENT_WRITE in %0d, it ended with pslverr in %0d", trial, taken,
                   refused));
    if (taken == 0)
      fail("the core took the SEGMENT_WRITE in no trial, so no trial had it running when its STATUS was read");
    load_standard_segments();
  endtask

  // APB reset alone after a core reset

  // Hold the APB side in reset from now on, off its clock edges, and wait until it takes transfers again
  task automatic apb_reset_pulse(int cycles);
    apb_rst_n <= 0;
    model.apb_reset();
    note("APB reset asserted");
    #(10.0 * cycles);
    apb_rst_n <= 1;
    repeat (3) @(posedge apb_clk);
  endtask

  // Make segment 5 valid and clear STATUS bit 3
  task automatic reset_seen_start();
    apb_segment_write(5, stim.standard_segment(5));
    clear_reset_seen();
  endtask

  // Check STATUS bit 3 from the first read with bit 0 clear until software clears it
  task automatic check_reset_seen(string what);
    logic [31:0] status;
    string reads;
    int polls;
    reads = "";
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      reads = {reads, $sformatf(" %h", status[3:0])};
      polls++;
      if (polls > 1000)
        fail($sformatf("STATUS bit 0 still set 1000 reads after %s", what));
    end while (status[0]);
    if (status[3] != model.reset_seen)
      fail($sformatf("STATUS %h after %s: bit 3 is %0d, expected %0d%s", status, what, status[3], model.reset_seen,
                     pick(model.reset_seen, ", so software cannot tell that the segment table was lost", "")));
    for (int i = 0; i < 3; i++) begin
      apb_read(REG_STATUS, status);
      reads = {reads, $sformatf(" %h", status[3:0])};
      if (status[3] != model.reset_seen)
        fail($sformatf("STATUS %h after %s: bit 3 is %0d without a write to it, expected %0d", status, what,
                       status[3], model.reset_seen));
    end
    note({"STATUS after ", what, ":", reads});
    apb_poll_status(2, 0);
    clear_reset_seen();
  endtask

  // Write the table again once segment 5 is seen lost
  task automatic rewrite_table();
    check_segment(5, stim.standard_segment(5), 0);
    apb_segment_write(5, stim.standard_segment(5));
    check_segment(5, stim.standard_segment(5));
  endtask

  task automatic run_apb_reset_seen();
    load_standard_segments();

    note("APB reset 0.2 to 2 us after the answer to a core reset's notice");
    for (int r = 0; r < 4; r++) begin
      reset_seen_start();
      core_reset_pulse(3 + 3 * r);
      wait_notice_answer(4000);
      #(200.0 + 600.0 * r);
      apb_reset_pulse(3 + r);
      check_reset_seen($sformatf("an APB reset %0d ns after the notice answer", 200 + 600 * r));
      rewrite_table();
    end

    note("APB reset 0 to 20 ns after a short core reset ends");
    for (int length = 3; length <= 12; length += 3)
      for (int gap = 0; gap <= 20; gap += 5) begin
        reset_seen_start();
        core_reset_pulse(length);
        #(1.0 * gap);
        apb_reset_pulse(3 + gap % 4);
        check_reset_seen($sformatf("an APB reset %0d ns after a core reset of %0d cycles", gap, length));
        wait_notice_answer(4000);
        rewrite_table();
      end

    note("APB reset alone while the agent holds the notice answer");
    for (int r = 0; r < 3; r++) begin
      reset_seen_start();
      fill_pause = 1;
      core_reset_pulse(4 + r);
      wait_notice(2000);
      wait_cycles(20 + 150 * r);
      apb_reset_pulse(3 + r);
      check_reset_seen($sformatf("an APB reset %0d cycles into the wait for the answer", 20 + 150 * r));
      fill_pause = 0;
      wait_notice_answer(4000);
      rewrite_table();
    end
    load_standard_segments();
  endtask

  // Bank conflicts

  task automatic run_conflicts();
    logic [63:0] region;
    logic [31:0] indices[$];
    longint unsigned pages[$];
    load_standard_segments();
    agent_delay_min = 2;
    agent_delay_max = 30;

    note("all lanes in one bank, cold then warm");
    region = stim.fresh(1, 256);
    for (int r = 0; r < 3; r++) begin
      send_strided(1, region, 16384, 64, 3, r[0]);
      send_strided(1, region + 64'h1000, 16384, 32, 3, 0);
      wait_drained(8000, "one-bank stride");
    end

    note("two lanes on one page, the rest in the same bank");
    for (int r = 0; r < 8; r++) begin
      indices.delete();
      for (int g = 0; g < 8; g++) begin
        int page;
        page = 4 * random.span(0, 60);
        indices.push_back(32'((page * 4096 + 8 * random.span(0, 500)) / 8));
        indices.push_back(32'((page * 4096 + 8 * random.span(0, 500)) / 8));
        indices.push_back(32'(((page + 4) * 4096 + 8 * random.span(0, 500)) / 8));
        indices.push_back(32'(((page + 8 * (1 + r % 3)) * 4096) / 8));
      end
      send_indexed(1, region, indices, 3, r[0]);
    end
    wait_drained(8000, "shared pages in one bank");

    note("fills and invalidates during conflicting lookups");
    fork
      begin
        for (int d = 0; d < 40; d++) begin
          wait_queue_below(2);
          if (d % 2 == 0)
            send_strided(1, region + 64'(random.span(0, 63)) * 4096, 16384, 32, 3, 0);
          else
            send_strided(1, stim.fresh(1, 64), 16384, 16, 3, 1);
        end
      end
      begin
        for (int i = 0; i < 12; i++) begin
          longint unsigned key;
          wait_cycles(random.span(30, 120));
          key = stim.key_at(1, region + 64'(4 * random.span(0, 63)) * 4096);
          if (i % 3 == 0)
            model.page_change(key, 40'(random.next()), 2'b11, 0, cycle);
          agent_invalidate(0, key[53:47], key[44:0]);
        end
      end
    join
    wait_drained(10000, "conflicts with fills and invalidates");
    wait_ack(5000);

    note("fill and probe for one page in one cycle");
    for (int d = 0; d < 8; d++) begin
      logic [63:0] offset;
      longint unsigned target;
      offset = stim.fresh(1, 1);
      target = stim.key_at(1, offset);
      manual_page[target] = 1;
      send_strided(1, offset, 8, 256, 3, 0);
      wait_request(target, 2000);
      wait_cycles(20 + d);
      agent_release(target, 0);
      wait_drained(4000, "fill against a probe");
      if (request_count(target) != 1)
        fail($sformatf("page requested %0d times when its fill met a probe (offset %0d)", request_count(target), d));
    end
    begin
      logic [31:0] value;
      apb_counter(CNT_BANK_CONFLICTS, value);
      note($sformatf("bank conflicts counted: %0d", value));
      if (value == 0)
        fail("bank conflict counter did not count");
    end

    note("page invalidates in every bank: two ways in every set, filled upwards then downwards");
    apb_invalidate_all();
    region = stim.fresh(1, 512);
    pages.delete();
    for (int page = 0; page < 512; page++)
      pages.push_back(stim.key_at(1, region + 64'(page) * 4096));
    send_strided(1, region, 4096, 256, 3, 0);
    wait_drained(8000, "first ways");
    send_strided(1, region + 64'(511 * 4096), -4096, 256, 3, 0);
    wait_drained(8000, "second ways");
    foreach (pages[p])
      if (request_count(pages[p]) != 1)
        fail($sformatf("page %0d of the invalidate set requested %0d times while filling", p,
                       request_count(pages[p])));
    revisit_pages(region, pages, '{});

    note("second way of set 1 invalidated in each bank");
    for (int b = 0; b < 4; b++)
      apb_page_invalidate(1, pages[260 + b][44:0]);
    revisit_pages(region, pages, '{260, 261, 262, 263});

    note("first way of set 5 invalidated in each bank");
    for (int b = 0; b < 4; b++)
      apb_page_invalidate(1, pages[20 + b][44:0]);
    revisit_pages(region, pages, '{20, 21, 22, 23});

    // Segment 20 holds two ways of set s and segment 21 two ways of set s + 1, in every bank
    note("way-valid flags of each set against updates of the next set");
    apb_segment_write(20, stim.make_segment(57'h0400_0000_0000, 40'h01_0000_0000, KEY1 ^ 24'h20, 2'b11, PAGE_4K));
    apb_segment_write(21, stim.make_segment(57'h0500_0000_0000, 40'h01_0000_0000, KEY1 ^ 24'h21, 2'b11, PAGE_4K));
    apb_invalidate_all();
    agent_delay_min = 2;
    agent_delay_max = 8;
    for (int set = 0; set < 64; set++) begin
      longint unsigned keys[$];
      int earlier[$];
      int next_set;
      next_set = (set + 1) % 64;
      keys.delete();
      for (int way = 0; way < 2; way++)
        for (int b = 0; b < 4; b++)
          keys.push_back(stim.key_at(20, 64'(256 * way + 4 * set + b) * 4096));
      for (int way = 0; way < 2; way++)
        for (int b = 0; b < 4; b++)
          keys.push_back(stim.key_at(21, 64'(256 * way + 4 * next_set + b) * 4096));
      send_strided(20, 64'(4 * set) * 4096, 4096, 4, 3, 0);
      send_strided(20, 64'(256 + 4 * set) * 4096, 4096, 4, 3, 1);
      wait_drained(4000, "two ways of a set");
      foreach (keys[k])
        earlier.push_back(request_count(keys[k]));
      send_ways(set, next_set, 0);
      foreach (keys[k])
        if (request_count(keys[k]) != earlier[k])
          fail($sformatf("set %0d: page %0d requested again right after its fill", set, k));
      send_ways(set, next_set, 1);
      foreach (keys[k])
        if (request_count(keys[k]) != earlier[k] + (k >= 8 ? 1 : 0))
          fail($sformatf("set %0d: page %0d requested %0d times after the ways of set %0d were filled", set, k,
                         request_count(keys[k]) - earlier[k], next_set));
      foreach (keys[k])
        earlier[k] = request_count(keys[k]);
      agent_invalidate(1, 7'd21, 45'd0);
      wait_ack(4000);
      send_ways(set, next_set, 1);
      foreach (keys[k])
        if (request_count(keys[k]) != earlier[k] + (k >= 8 ? 1 : 0))
          fail($sformatf("set %0d: page %0d requested %0d times after the ways of set %0d were invalidated", set,
                         k, request_count(keys[k]) - earlier[k], next_set));
      agent_invalidate(1, 7'd20, 45'd0);
      wait_ack(4000);
      agent_invalidate(1, 7'd21, 45'd0);
      wait_ack(4000);
    end
  endtask

  // Revisit the ways of one or two sets
  task automatic send_ways(int set, int next_set, bit both);
    send_strided(20, 64'(4 * set) * 4096, 4096, 4, 3, 0);
    send_strided(20, 64'(256 + 4 * set) * 4096, 4096, 4, 3, 0);
    if (both) begin
      send_strided(21, 64'(4 * next_set) * 4096, 4096, 4, 3, 0);
      send_strided(21, 64'(256 + 4 * next_set) * 4096, 4096, 4, 3, 1);
    end
    wait_drained(4000, "ways of a set");
  endtask

  // Revisit pages after invalidates
  task automatic revisit_pages(logic [63:0] region, longint unsigned pages[$], int invalidated[$]);
    int earlier[$];
    foreach (pages[p])
      earlier.push_back(request_count(pages[p]));
    wait_cycles(20);
    send_strided(1, region, 4096, 256, 3, 1);
    send_strided(1, region + 64'(511 * 4096), -4096, 256, 3, 0);
    wait_drained(8000, "pages after invalidates");
    foreach (pages[p]) begin
      int expected;
      expected = 0;
      foreach (invalidated[i])
        if (invalidated[i] == p)
          expected = 1;
      if (request_count(pages[p]) - earlier[p] != expected)
        fail($sformatf("page %0d (bank %0d set %0d) requested %0d times after the invalidates, expected %0d", p,
                       pages[p][1:0], pages[p][7:2], request_count(pages[p]) - earlier[p], expected));
    end
  endtask

  // Page invalidate during replay

  task automatic run_invalidate_replay();
    load_standard_segments();
    agent_delay_min = 6;
    agent_delay_max = 20;
    credit_delay_min = 0;
    credit_delay_max = 2;
    for (int r = 0; r < 6; r++) begin
      logic [63:0] offset;
      longint unsigned target;
      int acks_before;
      longint acknowledged;
      offset = stim.fresh(1, 1);
      target = stim.key_at(1, offset);
      manual_page[target] = 1;
      note($sformatf("round %0d: stream on one page, %s invalidate during replay", r, pick(r % 2, "segment", "page")));
      for (int d = 0; d < 4; d++)
        send_strided(1, offset + 64'(d * 512), 8, 64, 3, d[0]);
      wait_request(target, 2000);
      wait_cycles(60);
      acks_before = acks;
      agent_release(target, 0);
      wait_cycles(4 + 5 * r);
      model.page_change(target, 40'(random.next()), 2'b11, 0, cycle);
      agent_invalidate(r % 2, target[53:47], target[44:0]);
      fork
        begin
          for (int d = 0; d < 24; d++) begin
            send_strided(1, offset + 64'(random.span(0, 500)) * 8, 8, 16, 3, 0);
            wait_cycles(random.span(4, 20));
          end
        end
        wait_ack(6000);
      join
      acknowledged = ack_cycle;
      if (acks != acks_before + 1)
        fail($sformatf("%0d acknowledgements for one invalidate", acks - acks_before));
      note($sformatf("acknowledged in cycle %0d", acknowledged));
      for (int d = 0; d < 6; d++)
        send_strided(1, offset + 64'(d * 256), 8, 32, 3, d[0]);
      wait_drained(6000, "stream after the acknowledgement");
      wait_cycles(100);
      if (acks != acks_before + 1)
        fail("second acknowledgement for one invalidate");
    end
  endtask

  // Segment rewrite during a long descriptor

  task automatic run_segment_write();
    segment_t entry;
    longint unsigned held;
    load_standard_segments();
    entry = stim.make_segment(57'h0090_0000_0000, 40'h00_4000_0000, 24'h909090, 2'b11, PAGE_4K);
    apb_segment_write(9, entry);
    agent_delay_min = 10;
    agent_delay_max = 60;

    note("page size 4 KiB to 2 MiB during a long descriptor");
    held = stim.key_at(9, 64'h2_0000);
    manual_page[held] = 1;
    send_strided(9, 64'h0, 64, 4096, 3, 0);
    wait_request(held, 20000);
    entry.page_size = PAGE_2M;
    fork
      apb_segment_write(9, entry);
      begin
        wait_cycles(300);
        agent_release(held, 0);
      end
    join
    wait_drained(40000, "page size change");

    note("permission removed during a long put");
    entry.page_size = PAGE_4K;
    apb_segment_write(9, entry);
    held = stim.key_at(9, 64'h10_2000);
    manual_page[held] = 1;
    send_strided(9, 64'h10_0000, 32, 4096, 3, 1);
    wait_request(held, 20000);
    entry.permissions = 2'b01;
    fork
      apb_segment_write(9, entry);
      begin
        wait_cycles(200);
        agent_release(held, 0);
      end
    join
    wait_drained(40000, "permission change");

    note("rewrites under random traffic");
    entry.permissions = 2'b11;
    apb_segment_write(9, entry);
    for (int r = 0; r < 4; r++) begin
      send_strided(9, 64'(random.below(1 << 20)) * 64, 8 * random.span(1, 700), 600, 3, r[0]);
      for (int d = 0; d < 6; d++)
        send(stim.random_descriptor(40));
      wait_cycles(random.span(50, 400));
      entry.page_size = 2'(random.below(3));
      entry.key = r[0] ? entry.key : entry.key ^ 24'h10;
      apb_segment_write(9, entry);
      wait_drained(40000, "rewrite under traffic");
    end

    note("pages of 64 KiB and 2 MiB in every bank after page size changes");
    for (int size = PAGE_64K; size <= PAGE_2M; size++) begin
      entry.page_size = 2'(size);
      apb_segment_write(9, entry);
      for (int r = 0; r < 2; r++) begin
        send_strided(9, 64'h0, 1 << page_shift(2'(size)), 8, 3, r[0]);
        send_strided(9, 64'h18, (1 << page_shift(2'(size))) + 8, 8, 3, 0);
        wait_drained(8000, "large pages in every bank");
      end
    end
    entry.page_size = PAGE_4K;
    apb_segment_write(9, entry);
    send_strided(9, 64'h0, 4096, 16, 3, 0);
    wait_drained(8000, "4 KiB pages after large ones");

    note("segment write while the agent holds the fill of an outstanding miss");
    held = stim.key_at(9, 64'h40_0000);
    manual_page[held] = 1;
    send_strided(9, 64'h40_0000, 8, 4, 3, 0);
    wait_request(held, 4000);
    entry.key = entry.key ^ 24'h1;
    apb_segment_write(9, entry, 1, 0);
    expect_busy("STATUS not busy while a segment write waits for a held fill");
    if (model.outstanding.size() == 0)
      fail("element of the held miss left before its fill");
    agent_release(held, 0);
    apb_wait_idle();
    model.segment_commit(9, cycle);
    if (model.outstanding.size() != 0)
      fail("segment write completed before the element of the held miss left");
    send_strided(9, 64'h40_0000, 8, 4, 3, 0);
    wait_drained(4000, "descriptor after the held segment write");

    // Hold the acknowledgement with the park buffer empty, so that only the miss table keeps the write waiting
    note("segment write while the agent leaves an acknowledgement on the miss channel");
    miss_hold = 1;
    agent_invalidate(0, held[53:47], held[44:0]);
    arm(2000, "no acknowledgement offered on the miss channel");
    while (!(miss_valid && miss_data[1:0] == MISS_INVALIDATE_ACK))
      @(posedge clk);
    disarm();
    entry.key = entry.key ^ 24'h2;
    apb_segment_write(9, entry, 1, 0);
    expect_busy("segment write completed while an acknowledgement waited on the miss channel");
    miss_hold = 0;
    wait_ack(2000);
    apb_wait_idle();
    model.segment_commit(9, cycle);
    send_strided(9, 64'h40_0000, 8, 4, 3, 1);
    wait_drained(4000, "descriptor after the segment write behind the acknowledgement");
  endtask

  // Miss_ready toggling and a full miss output register

  task automatic run_miss_ready();
    load_standard_segments();
    stim.noise = 1;
    agent_delay_min = 1;
    agent_delay_max = 30;
    miss_ready_mode = READY_TOGGLE;

    note("miss_ready toggling every cycle");
    send_strided(1, stim.fresh(1, 128), 4096, 128, 3, 0);
    for (int d = 0; d < 60; d++) begin
      wait_queue_below(3);
      send(stim.random_descriptor(60));
    end
    wait_drained(40000, "toggling ready");

    note("misses taken only when no fill is queued, with an invalidate outstanding");
    miss_ready_mode = READY_FILLS_FIRST;
    agent_delay_min = 0;
    agent_delay_max = 3;
    for (int r = 0; r < 4; r++) begin
      logic [63:0] offset;
      longint unsigned target;
      offset = stim.fresh(1, 64);
      target = stim.key_at(1, offset);
      send_strided(1, offset, 8, 128, 3, 0);
      send_strided(1, offset + 64'h1000, 4096, 60, 3, 1);
      send_strided(1, offset, 8, 64, 3, 0);
      wait_cycles(40 + 10 * r);
      model.page_change(target, 40'(random.next()), 2'b11, 0, cycle);
      agent_invalidate(r % 2, target[53:47], target[44:0]);
      send_strided(1, offset, 4096, 64, 3, 0);
      wait_drained(40000, "miss register against queued fills");
      wait_ack(5000);
      send_on_page(target, 16);
      wait_drained(5000, "page after its acknowledgement");
    end

    note("random ready with long holds");
    miss_ready_mode = READY_RANDOM;
    miss_ready_percent = 40;
    agent_delay_min = 1;
    agent_delay_max = 80;
    fork
      for (int d = 0; d < 60; d++) begin
        wait_queue_below(3);
        send(stim.random_descriptor(60));
      end
      for (int i = 0; i < 6; i++) begin
        wait_cycles(random.span(100, 300));
        miss_hold = 1;
        wait_cycles(random.span(50, 200));
        miss_hold = 0;
      end
    join
    wait_drained(40000, "random ready");

    note("queued miss requests leave round robin over the entries");
    miss_ready_mode = READY_ALWAYS;
    agent_delay_min = 4;
    agent_delay_max = 12;
    for (int r = 0; r < 4; r++) begin
      int first;
      int pages;
      int burst[$];
      pages = 5 + r;
      miss_hold = 1;
      wait_cycles(2);
      first = request_entries.size();
      send_strided(1, stim.fresh(1, 16), 4096, pages, 3, 0);
      wait_cycles(100);
      miss_hold = 0;
      arm(2000, "requests held back by miss_ready not sent");
      while (request_entries.size() < first + pages)
        @(posedge clk);
      disarm();
      for (int i = first; i < request_entries.size(); i++)
        burst.push_back(request_entries[i]);
      check_round_robin(burst);
      wait_drained(4000, "round robin requests");
    end
  endtask

  // Re-probe appends at high park entries
  // Each miss entry is held by one element, so the rest of the park fills with unassigned elements of two pages in
  // turn. Their re-probes link each page's elements two park entries apart, where the unassigned list linked
  // neighbours, so every link up to the last park entry is written again with a new successor.
  localparam int PARK_LINK_ROUNDS = 2;

  task automatic run_park_link_high();
    load_standard_segments();
    agent_delay_min = 4;
    agent_delay_max = 12;

    for (int r = 0; r < PARK_LINK_ROUNDS; r++) begin
      logic [63:0] region;
      longint unsigned held[$];
      longint unsigned pair[2];
      int spread;
      region = stim.fresh(1, 32);
      spread = PARK_ENTRIES - vtu_level::MISS_ENTRIES;
      note($sformatf("park_link_high round %0d: %0d entries held, %0d %s on two unassigned pages", r,
                     vtu_level::MISS_ENTRIES, spread, pick(r % 2, "puts", "gets")));

      // Hold every miss entry with one element in the lowest park entries
      for (int q = 0; q < vtu_level::MISS_ENTRIES; q++) begin
        held.push_back(stim.key_at(1, region + 64'(q * 4096)));
        manual_page[held[q]] = 1;
      end
      send_strided(1, region, 4096, vtu_level::MISS_ENTRIES, 3, r % 2);
      foreach (held[q])
        wait_request(held[q], 2000);

      // Fill the rest of the park with two pages in turn
      for (int p = 0; p < 2; p++) begin
        pair[p] = stim.key_at(1, region + 64'((24 + p) * 4096));
        manual_page[pair[p]] = 1;
      end
      for (int sent = 0; sent < spread; sent += 32) begin
        logic [31:0] indices[$];
        for (int j = sent; j < sent + 32 && j < spread; j++)
          indices.push_back(32'((j % 2) * 512 + j / 2));
        send_indexed(1, region + 64'(24 * 4096), indices, 3, r % 2);
      end
      wait_queue_below(0);
      wait_cycles(100);

      // Free the held entries and let both pages re-probe into entries of their own
      foreach (held[q])
        agent_release(held[q], q);
      for (int p = 0; p < 2; p++)
        wait_request(pair[p], 2000);

      // Wait for the last re-probe before either list replays
      // The re-probes run about one a cycle, so four cycles an element leave a wide margin.
      wait_cycles(4 * spread);

      // Replay both lists, the second page first in odd rounds
      agent_release(pair[r % 2], 0);
      agent_release(pair[1 - r % 2], 20);
      wait_drained(4000, $sformatf("park_link_high round %0d", r));
    end
  endtask

  // Round robin order of requests
  function automatic void check_round_robin(int burst[$]);
    string order;
    order = "";
    foreach (burst[i])
      order = {order, $sformatf(" %0d", burst[i])};
    note($sformatf("request entries in order:%s", order));
    for (int i = 1; i < burst.size(); i++) begin
      int above;
      int lowest;
      int expected;
      above = -1;
      lowest = -1;
      for (int j = i; j < burst.size(); j++) begin
        if (burst[j] > burst[i - 1] && (above < 0 || burst[j] < above))
          above = burst[j];
        if (lowest < 0 || burst[j] < lowest)
          lowest = burst[j];
      end
      expected = above >= 0 ? above : lowest;
      if (burst[i] != expected)
        fail($sformatf("miss request from entry %0d after entry %0d while entry %0d was queued (order%s)", burst[i],
                       burst[i - 1], expected, order));
    end
  endfunction

  // Protocol model counterexamples

  task automatic run_model_cases();
    int table_size;
    int first_request;
    load_standard_segments();
    agent_delay_min = 2;
    agent_delay_max = 10;

    note("fill fault while later lanes probe the same page");
    for (int r = 0; r < 4; r++) begin
      logic [63:0] offset;
      longint unsigned target;
      offset = stim.fresh(1, 1);
      target = stim.key_at(1, offset);
      model.page_preset(target, 40'h0, 2'b11, 1);
      manual_page[target] = 1;
      send_strided(1, offset, 8, 128, 3, 0);
      wait_request(target, 2000);
      wait_cycles(10 + 3 * r);
      agent_release(target, 0);
      wait_drained(4000, "fault against probes");
    end

    note("agent invalidate of a page whose fill is still queued");
    for (int r = 0; r < 4; r++) begin
      logic [63:0] offset;
      longint unsigned target;
      offset = stim.fresh(1, 1);
      target = stim.key_at(1, offset);
      manual_page[target] = 1;
      send_strided(1, offset, 8, 64, 3, 0);
      wait_request(target, 2000);
      model.page_change(target, 40'(random.next()), 2'b11, 0, cycle);
      agent_release(target, r);
      agent_invalidate(0, target[53:47], target[44:0]);
      send_strided(1, offset, 8, 64, 3, 1);
      wait_ack(6000);
      send_strided(1, offset, 8, 32, 3, 0);
      wait_drained(6000, "invalidate behind a fill");
    end

    note("unmatchable_fill: software invalidate, then a fill read before it");
    for (int r = 0; r < 3; r++) begin
      logic [63:0] offset;
      longint unsigned target;
      offset = stim.fresh(1, 1);
      target = stim.key_at(1, offset);
      manual_page[target] = 1;
      send_strided(1, offset, 8, 16, 3, 0);
      wait_request(target, 2000);
      agent_release(target, 120 + 40 * r);
      freeze_replies();
      model.page_change(target, 40'(random.next()), 2'b11, 0, cycle);
      apb_page_invalidate(1, target[44:0]);
      model.page_commit(0, 1, target[44:0], cycle);
      send_strided(1, offset, 8, 16, 3, 1);
      wait_drained(4000, "page after a software invalidate");
      if (request_count(target) != 2)
        fail($sformatf("page requested %0d times around a software invalidate, expected 2", request_count(target)));
    end

    note("case1_lost and early_window: an element that read the bank before the fill write");
    for (int d = 0; d < 14; d++) begin
      logic [63:0] offset;
      longint unsigned target;
      offset = stim.fresh(1, 1);
      target = stim.key_at(1, offset);
      manual_page[target] = 1;
      send_strided(1, offset, 8, 2, 3, 0);
      wait_request(target, 2000);
      wait_cycles(20);
      agent_release(target, 4);
      wait_cycles(d);
      send_strided(1, offset + 64'h40, 8, 1, 3, 0);
      wait_drained(3000, $sformatf("element against the fill write, offset %0d", d));
      if (request_count(target) != 1)
        fail($sformatf("page requested %0d times for one fill (offset %0d)", request_count(target), d));
    end

    note("case1_ownership: full table, software invalidate, fault on the page that stays");
    begin
      logic [63:0] base_offset;
      longint unsigned pages[24];
      logic [31:0] indices[$];
      int held;
      int quiet;
      base_offset = stim.fresh(1, 24);
      for (int q = 0; q < 24; q++) begin
        pages[q] = stim.key_at(1, base_offset + 64'(q * 4096));
        manual_page[pages[q]] = 1;
        indices.push_back(32'((q * 4096) / 8));
      end
      model.page_preset(pages[1], 40'h0, 2'b11, 1);
      send_indexed(1, base_offset, indices, 3, 0);
      wait_request(pages[0], 3000);
      wait_request(pages[1], 3000);
      held = 0;
      quiet = 0;
      while (quiet < 100) begin
        @(posedge clk);
        quiet = agent_requests.size() == held ? quiet + 1 : 0;
        held = agent_requests.size();
      end
      note($sformatf("miss table full with %0d entries", held));
      fork
        apb_page_invalidate(1, pages[0][44:0]);
        begin
          wait_cycles(60);
          indices.delete();
          indices.push_back(32'(64 / 8));
          indices.push_back(32'((4096 + 64) / 8));
          send_indexed(1, base_offset, indices, 3, 0);
          wait_cycles(30);
          agent_release(pages[1], 0);
          wait_cycles(40);
          agent_release(pages[0], 0);
          wait_cycles(40);
          for (int q = 2; q < 24; q++)
            agent_release(pages[q], q % 8);
        end
      join
      wait_drained(8000, "full table with a software invalidate");
    end

    note("case4_hold_software: agent invalidate while a software invalidate waits for a fill");
    for (int r = 0; r < 2; r++) begin
      logic [63:0] offset;
      longint unsigned target;
      longint unsigned other;
      offset = stim.fresh(1, 2);
      target = stim.key_at(1, offset);
      other = stim.key_at(1, offset + 64'h1000);
      manual_page[target] = 1;
      send_strided(1, offset, 8, 8, 3, 0);
      send_strided(1, offset + 64'h1000, 8, 8, 3, 0);
      wait_request(target, 2000);
      fork
        apb_page_invalidate(1, target[44:0]);
        begin
          wait_cycles(40);
          model.page_change(other, 40'(random.next()), 2'b11, 0, cycle);
          agent_invalidate(r, other[53:47], other[44:0]);
          agent_release(target, 2);
        end
      join
      wait_ack(6000);
      send_on_page(other, 8);
      wait_drained(6000, "agent invalidate held behind a software invalidate");
    end

    note("miss table size");
    begin
      logic [63:0] base_offset;
      longint unsigned keys[$];
      int quiet;
      int held;
      base_offset = stim.fresh(1, 32);
      for (int q = 0; q < 24; q++) begin
        keys.push_back(stim.key_at(1, base_offset + 64'(q * 4096)));
        manual_page[keys[q]] = 1;
      end
      send_strided(1, base_offset, 4096, 24, 3, 0);
      wait_request(keys[0], 2000);
      held = 0;
      quiet = 0;
      while (quiet < 100) begin
        @(posedge clk);
        quiet = agent_requests.size() == held ? quiet + 1 : 0;
        held = agent_requests.size();
      end
      table_size = held;
      note($sformatf("miss table full with %0d entries", table_size));
      foreach (keys[q])
        agent_release(keys[q], 0);
      wait_drained(8000, "miss table size");
    end

    // The only free entry is 6 when the page's second element comes, so entry 6 waits behind the first
    note("two waiting entries for one page: re-request after an invalidate while the first request is out");
    for (int r = 0; r < 2; r++) begin
      logic [63:0] base_offset;
      longint unsigned keys[$];
      longint unsigned target;
      longint unsigned sixth;
      logic [63:0] target_offset;
      longint invalidates;
      bit found;
      apb_op op;
      base_offset = stim.fresh(1, 32);
      for (int q = 0; q < table_size; q++) begin
        keys.push_back(stim.key_at(1, base_offset + 64'(q * 4096)));
        manual_page[keys[q]] = 1;
      end
      first_request = request_entries.size();
      send_strided(1, base_offset, 4096, table_size, 3, 0);
      arm(3000, "table not filled");
      while (request_entries.size() < first_request + table_size)
        @(posedge clk);
      disarm();
      found = 0;
      foreach (agent_requests[a])
        if (agent_requests[a].entry == 6) begin
          found = 1;
          sixth = agent_requests[a].key;
        end
      if (!found)
        fail("no miss request from entry 6 with the table full");
      target = sixth == keys[0] ? keys[1] : keys[0];
      target_offset = base_offset + (sixth == keys[0] ? 64'h1000 : 64'h0);
      invalidates = model.invalidates;
      if (r == 0) begin
        agent_invalidate(0, target[53:47], target[44:0]);
      end
      else begin
        op = new(OP_PAGE_INVALIDATE);
        op.handle = 1;
        op.vpn = target[44:0];
        apb_queue.push_back(op);
      end
      arm(3000, "invalidate not accepted");
      while (model.invalidates == invalidates)
        @(posedge clk);
      disarm();
      wait_cycles(30);
      send_strided(1, target_offset + 64'h100, 8, 8, 3, 1);
      wait_cycles(40);
      agent_release(sixth, 0);
      wait_cycles(150);
      if (request_count(target) != 1)
        fail($sformatf("page requested %0d times while its first request was still out", request_count(target)));
      agent_release(target, 5);
      arm(3000, "no second request after the older entry of the page took its fill");
      while (request_count(target) < 2)
        @(posedge clk);
      disarm();
      note($sformatf("entry %0d waited behind the older entry of its page", request_entries[$]));
      foreach (keys[q])
        if (keys[q] != target && keys[q] != sixth)
          agent_release(keys[q], q % 4);
      wait_drained(4000, "entry behind its older sibling");
      if (r == 0)
        wait_ack(4000);
      else
        while (!op.done)
          @(posedge clk);
    end

    // Lanes below the probing one hit, so the page of entry 6 is probed by one lane alone
    note("fill fault for entry 6 while one lane probes its page every cycle");
    for (int lane = 0; lane < 4; lane++) begin
      longint unsigned held[$];
      longint unsigned target;
      logic [63:0] base_offset;
      bit found;
      found = 0;
      for (int p = 0; p < 24 && !found; p++) begin
        logic [63:0] offset;
        longint unsigned key;
        offset = stim.fresh(1, 4);
        key = stim.key_at(1, offset + 64'(lane * 4096));
        manual_page[key] = 1;
        send_strided(1, offset + 64'(lane * 4096), 8, 1, 3, 0);
        wait_request(key, 2000);
        if (request_entries[$] == 6) begin
          found = 1;
          target = key;
          base_offset = offset;
        end
        else begin
          held.push_back(key);
        end
      end
      if (!found)
        fail("no miss request from entry 6 with the table filled");
      foreach (held[k])
        agent_release(held[k], 0);
      if (lane > 0)
        send_strided(1, base_offset, 4096, lane, 3, 0);
      wait_cycles(150);
      model.page_preset(target, 40'h0, 2'b11, 1);
      for (int e = 0; e < 80; e++)
        send_strided(1, base_offset + 64'(8 * e), 4096, lane + 1, 3, 0);
      wait_cycles(20);
      agent_release(target, 0);
      wait_drained(4000, "fault for entry 6 against probes");
      note($sformatf("page of entry 6 probed in lane %0d: requested %0d times, last by entry %0d", lane,
                     request_count(target), request_entries[$]));
      if (request_count(target) < 2)
        fail($sformatf("faulted page of entry 6 requested %0d times, expected again after the fault",
                       request_count(target)));
    end
  endtask

  // Compare every counter with the model once the unit is idle
  task automatic check_all_counters();
    logic [31:0] value[COUNTERS];
    for (int c = 0; c < COUNTERS; c++)
      apb_counter(c, value[c]);
    note({$sformatf("counters: beats %0d elements %0d hits %0d misses %0d requests %0d fills %0d dropped %0d ",
                    value[0], value[1], value[2], value[3], value[4], value[5], value[6]),
          $sformatf("errors %0d result beats %0d replays %0d invalidates %0d conflicts %0d", value[7], value[8],
                    value[9], value[10], value[11])});
    if (value[CNT_BEATS] != 32'(model.beats))
      fail($sformatf("counter beats reads %0d, expected %0d", value[CNT_BEATS], model.beats));
    if (value[CNT_ELEMENTS] != 32'(model.elements))
      fail($sformatf("counter elements reads %0d, expected %0d", value[CNT_ELEMENTS], model.elements));
    if (value[CNT_MISS_REQUESTS] != 32'(model.miss_requests))
      fail($sformatf("counter miss requests reads %0d, expected %0d", value[CNT_MISS_REQUESTS], model.miss_requests));
    if (value[CNT_FILLS] != 32'(model.fills))
      fail($sformatf("counter fills reads %0d, expected %0d", value[CNT_FILLS], model.fills));
    if (value[CNT_FILLS_DROPPED] != 32'(model.fills_dropped))
      fail($sformatf("counter fills dropped reads %0d, expected %0d", value[CNT_FILLS_DROPPED], model.fills_dropped));
    if (value[CNT_ERROR_ELEMENTS] != 32'(model.error_elements))
      fail($sformatf("counter error elements reads %0d, expected %0d", value[CNT_ERROR_ELEMENTS],
                     model.error_elements));
    if (value[CNT_RESULT_BEATS] != 32'(model.result_beats))
      fail($sformatf("counter result beats reads %0d, expected %0d", value[CNT_RESULT_BEATS], model.result_beats));
    if (value[CNT_INVALIDATES] != 32'(model.invalidates))
      fail($sformatf("counter invalidates reads %0d, expected %0d", value[CNT_INVALIDATES], model.invalidates));
    if (value[CNT_REPLAYS] != value[CNT_MISS_ELEMENTS])
      fail($sformatf("counter replays reads %0d but miss elements %0d", value[CNT_REPLAYS], value[CNT_MISS_ELEMENTS]));
    if (value[CNT_HIT_ELEMENTS] + value[CNT_MISS_ELEMENTS] > value[CNT_ELEMENTS])
      fail($sformatf("counters hits %0d and misses %0d exceed elements %0d", value[CNT_HIT_ELEMENTS],
                     value[CNT_MISS_ELEMENTS], value[CNT_ELEMENTS]));
  endtask

  // Drain traffic and agent
  task automatic settle(string what);
    longint start;
    wait_drained(60000, what);
    start = cycle;
    while (fill_schedule.size() > 0 || fill_valid || invalidate_unacked || invalidate_scheduled) begin
      @(posedge clk);
      if (cycle - start > 20000)
        fail($sformatf("agent not idle at the %s: %0d fills queued, invalidate %s", what, fill_schedule.size(),
                       pick(invalidate_unacked, "unacknowledged", "none")));
    end
  endtask

  // Drain and report
  task automatic finish_run();
    settle("end of run");
    wait_cycles(200);
    check_all_counters();
    if (model.outstanding.size() != 0)
      fail($sformatf("elements outstanding at the end:%s", model.outstanding_text()));
    foreach (agent_requests[r])
      if (agent_requests[r].held)
        fail($sformatf("miss request for segment %0d vpn %h never answered", agent_requests[r].key[53:47],
                       agent_requests[r].key[44:0]));
    note($sformatf("%0d descriptors, %0d result elements, %0d miss requests, %0d fills, %0d invalidates",
                   descriptors_sent, model.result_elements, next_request_id, agent_fills, invalidates_sent));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs of a list given to +test with commas
  string runs[$];

  function automatic void split_runs(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_named(string name);
    case (name)
      "workload": run_workload();
      "random": run_random();
      "apb": run_apb();
      "errors": run_errors();
      "full": run_full();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "conflicts": run_conflicts();
      "invalidate_replay": run_invalidate_replay();
      "segment_write": run_segment_write();
      "miss_ready": run_miss_ready();
      "park_link_high": run_park_link_high();
      "model_cases": run_model_cases();
      "command_around_reset": run_command_around_reset();
      "apb_reset_seen": run_apb_reset_seen();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // Main sequence
  initial begin
    failed = 0;
    outputs_known = 0;
    cycle = 0;
    deadline = -1;
    deadline_text = "";
    reset_age = 0;
    rst_n = 0;
    apb_rst_n <= 0;
    req_valid <= 0;
    req_data <= '0;
    res_credit <= 0;
    miss_ready <= 0;
    fill_valid <= 0;
    fill_data <= '0;
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
    apb_paddr <= '0;
    apb_pwdata <= '0;
    apb_pstrb <= '0;
    scan_en = 0;
    scan_in = '0;
    request_beat = 0;
    descriptors_sent = 0;
    first_beat_after_reset = -1;
    beats_received = 0;
    credits_returned = 0;
    last_progress = 0;
    next_request_id = 0;
    expect_notice = 1;
    notice_pending = 1;
    notice_cycle = 0;
    answer_cycle = 0;
    invalidate_unacked = 0;
    invalidate_scheduled = 0;
    invalidate_sent = '0;
    invalidate_cycle = 0;
    ack_cycle = 0;
    acks = 0;
    invalidates_sent = 0;
    agent_fills = 0;
    fills_before_answer = 0;
    most_requests = 0;
    sustained_watch = 0;
    fill_ready_low = 0;
    answer_cycles = 0;
    answers = 0;
    old_fills_after_notice = 0;
    foreach (forbidden_segment[s])
      forbidden_segment[s] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    model = new(longint'(seed));
    random = new(longint'(seed) * 64'd7919 + 64'd17);
    stim = new(model, random);
    defaults();
    watchdog_cycles = RUN_CYCLES;

    // Apply both resets for more than three cycles of their own clocks
    repeat (5) @(negedge apb_clk);
    $display("vtu_tb: run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    apb_rst_n <= 1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    wait_notice_answer(4000);
    outputs_known = 1;
    note("both resets released");

    // Run each named run in turn
    split_runs(test_name, runs);
    foreach (runs[i]) begin
      if (i > 0) begin
        settle({"end of run ", runs[i - 1]});
        note($sformatf("run %s", runs[i]));
        watchdog_cycles = cycle + RUN_CYCLES;
      end
      run_named(runs[i]);
      defaults();
    end
    finish_run();
  end

endmodule
