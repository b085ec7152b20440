-- Miss pipeline model

const
  LANES: 2;
  ENTRIES: 2;
  PAGES: 2;
  SIZES: 2;
  PARK_SLOTS: 4;
  QUEUE_SLOTS: 4;
  MAINT_SLOTS: 2;
  MAX_VERSION: 1;
  LOOKUP_DRAIN: 0;
  DRAIN_LIMIT: 40;
  DRAIN_CHECK: true;

  -- Select a rule of the plan, or a wrong rule, in place of the fixed one
  PLAN_FREE_RULE: false;
  PLAN_SEGMENT_WRITE: false;
  EARLY_WINDOW: false;
  LATE_INVALIDATE: false;
  WRITE_UNMATCHABLE_FILL: false;

  -- Cycles an entry stays matchable after its fill write
  WINDOW_EXTRA: 0;

  NO_PAGE: PAGES;

type
  lane_t: 0..LANES-1;
  entry_t: 0..ENTRIES-1;
  page_t: 0..PAGES-1;
  page_choice_t: 0..PAGES;
  size_t: 0..SIZES-1;
  version_t: 0..MAX_VERSION;
  park_count_t: 0..PARK_SLOTS;
  park_index_t: 0..PARK_SLOTS-1;
  queue_count_t: 0..QUEUE_SLOTS;
  queue_index_t: 0..QUEUE_SLOTS-1;
  maint_count_t: 0..MAINT_SLOTS;
  maint_index_t: 0..MAINT_SLOTS-1;
  request_count_t: 0..ENTRIES;
  drain_t: 0..LOOKUP_DRAIN;
  window_t: 0..WINDOW_EXTRA;
  versions_t: array[page_t] of version_t;

  translation_t: record
    page: page_t;
    size: size_t;
    version: version_t;
    fault: boolean;
  end;

  -- Ghost record of an element: its page and the invalidate epoch of its bank read
  element_t: record
    page: page_t;
    size: size_t;
    epoch: version_t;
  end;

  lane_state_t: record
    valid: boolean;
    element: element_t;
    hit: boolean;
    translation: translation_t;
  end;

  stage_t: array[lane_t] of lane_state_t;

  way_t: record
    valid: boolean;
    translation: translation_t;
  end;

  entry_state_t: enum {FREE, WAITING, FILLED, FAULTED};

  entry_record_t: record
    state: entry_state_t;
    page: page_t;
    size: size_t;
    matchable: boolean;
    write_pending: boolean;
    window: window_t;
    behind: boolean;
    drain: boolean;
    count: park_count_t;
    translation: translation_t;
  end;

  list_t: record
    length: park_count_t;
    element: array[park_index_t] of element_t;
  end;

  target_t: enum {TO_ENTRY, TO_UNASSIGNED};

  queued_t: record
    target: target_t;
    entry: entry_t;
    element: element_t;
  end;

  queue_t: record
    length: queue_count_t;
    item: array[queue_index_t] of queued_t;
  end;

  request_t: record
    page: page_t;
    size: size_t;
    floor: version_t;
  end;

  requests_t: record
    length: request_count_t;
    item: array[entry_t] of request_t;
  end;

  message_kind_t: enum {FILL_TRANSLATION, FILL_FAULT, PAGE_INVALIDATE, SEGMENT_INVALIDATE};

  message_t: record
    valid: boolean;
    kind: message_kind_t;
    page: page_t;
    translation: translation_t;
    target: versions_t;
  end;

  maint_kind_t: enum {MAINT_FILL, MAINT_PAGE_CLEAR, MAINT_SEGMENT_CLEAR};

  maint_t: record
    kind: maint_kind_t;
    entry: entry_t;
    page: page_t;
    size: size_t;
    translation: translation_t;
  end;

  maint_queue_t: record
    length: maint_count_t;
    item: array[maint_index_t] of maint_t;
  end;

  maint_stage_t: record
    valid: boolean;
    op: maint_t;
  end;

  source_t: enum {FROM_AGENT, FROM_SOFTWARE};
  phase_t: enum {CLEAR_WAIT, DRAIN_WAIT};

  invalidate_t: record
    active: boolean;
    source: source_t;
    segment: boolean;
    page: page_t;
    phase: phase_t;
    wait: drain_t;
    target: versions_t;
  end;

  write_phase_t: enum {WRITE_IDLE, WRITE_QUIESCE, WRITE_INVALIDATE};

  agent_action_t: 0..8;
  software_action_t: 0..2;

var
  front: stage_t;
  forward: stage_t;
  read: stage_t;
  compare: stage_t;
  cache: array[page_t] of array[size_t] of way_t;
  entry: array[entry_t] of entry_record_t;
  park_list: array[entry_t] of list_t;
  unassigned: list_t;
  queue: queue_t;
  requests: requests_t;
  fill: message_t;
  held: message_t;
  agent_unacked: boolean;
  agent_version: versions_t;
  unit_epoch: versions_t;
  maint_queue: maint_queue_t;
  maint_read: maint_stage_t;
  maint_write: maint_stage_t;
  invalidate: invalidate_t;
  segment_size: size_t;
  segment_write: write_phase_t;

-- Clear helpers

procedure ClearLane(var lane: lane_state_t);
begin
  undefine lane;
  lane.valid := false;
end;

procedure ClearStage(var stage: stage_t);
begin
  for l: lane_t do
    ClearLane(stage[l]);
  end;
end;

procedure ClearEntry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].matchable := false;
  entry[e].write_pending := false;
  entry[e].window := 0;
  entry[e].drain := false;
  entry[e].count := 0;
end;

procedure ClearMessage(var message: message_t);
begin
  undefine message;
  message.valid := false;
end;

procedure ClearInvalidate();
begin
  undefine invalidate;
  invalidate.active := false;
end;

-- List helpers

procedure Append(var list: list_t; element: element_t);
begin
  assert list.length < PARK_SLOTS "park list overflow";
  list.element[list.length] := element;
  list.length := list.length + 1;
end;

procedure RemoveHead(var list: list_t);
begin
  for i: park_index_t do
    if i + 1 < list.length then
      list.element[i] := list.element[i + 1];
    end;
  end;
  list.length := list.length - 1;
  undefine list.element[list.length];
end;

procedure Enqueue(target: target_t; e: entry_t; element: element_t);
begin
  assert queue.length < QUEUE_SLOTS "park write queue overflow";
  queue.item[queue.length].target := target;
  if target = TO_ENTRY then
    queue.item[queue.length].entry := e;
  end;
  queue.item[queue.length].element := element;
  queue.length := queue.length + 1;
end;

procedure PushMaint(op: maint_t);
begin
  assert maint_queue.length < MAINT_SLOTS "maintenance queue overflow";
  maint_queue.item[maint_queue.length] := op;
  maint_queue.length := maint_queue.length + 1;
end;

-- Counts

function StageCount(stage: stage_t): park_count_t;
var n: park_count_t;
begin
  n := 0;
  for l: lane_t do
    if stage[l].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function BeforeQueue(): 0..PARK_SLOTS * 2;
begin
  return StageCount(front) + StageCount(forward) + StageCount(read) + StageCount(compare) + queue.length;
end;

function InFlight(): 0..PARK_SLOTS * 4;
var n: 0..PARK_SLOTS * 4;
begin
  n := BeforeQueue() + unassigned.length;
  for e: entry_t do
    n := n + park_list[e].length;
  end;
  return n;
end;

function UnassignedPending(): boolean;
begin
  if unassigned.length > 0 then
    return true;
  end;
  for i: queue_index_t do
    if i < queue.length & queue.item[i].target = TO_UNASSIGNED then
      return true;
    end;
  end;
  return false;
end;

function InScope(segment: boolean; page: page_t; p: page_t): boolean;
begin
  return segment | page = p;
end;

function MaintUsesBank(op: maint_t; bank: page_t): boolean;
begin
  return op.kind = MAINT_SEGMENT_CLEAR | op.page = bank;
end;

function Idle(): boolean;
begin
  if InFlight() > 0 | requests.length > 0 | fill.valid | held.valid | invalidate.active then
    return false;
  end;
  if maint_queue.length > 0 | maint_read.valid | maint_write.valid | segment_write = WRITE_INVALIDATE then
    return false;
  end;
  for e: entry_t do
    if entry[e].state != FREE then
      return false;
    end;
  end;
  return true;
end;

-- Take a translation: ownership and data checks

procedure Take(element: element_t; translation: translation_t);
begin
  assert translation.page = element.page & translation.size = element.size
    "ownership: element took another page's translation";
  assert translation.version >= element.epoch
    "data: element took a translation older than an invalidate it read after";
end;

-- Invalidate accept: matching entries stop matching and join the drain

procedure AcceptInvalidate(source: source_t; segment: boolean; page: page_t; target: versions_t);
var op: maint_t;
begin
  assert !invalidate.active "second invalidate accepted";
  for e: entry_t do
    if entry[e].state != FREE & InScope(segment, page, entry[e].page) then
      if !LATE_INVALIDATE then
        entry[e].matchable := false;
      end;
      entry[e].drain := true;
    end;
  end;
  undefine op;
  if segment then
    op.kind := MAINT_SEGMENT_CLEAR;
  else
    op.kind := MAINT_PAGE_CLEAR;
    op.page := page;
  end;
  PushMaint(op);
  invalidate.active := true;
  invalidate.source := source;
  invalidate.segment := segment;
  invalidate.page := page;
  invalidate.phase := CLEAR_WAIT;
  invalidate.target := target;
end;

-- Close the window of a filled entry

procedure CloseWindow(e: entry_t);
begin
  for l: lane_t do
    if read[l].valid & !read[l].hit & read[l].element.page = entry[e].page & read[l].element.size = entry[e].size then
      assert false "window: a lookup that read before the fill write has not probed yet";
    end;
    if compare[l].valid & !compare[l].hit & compare[l].element.page = entry[e].page
       & compare[l].element.size = entry[e].size then
      assert false "window: a lookup that read before the fill write has not probed yet";
    end;
  end;
  entry[e].matchable := false;
end;

-- Invalidated entries that stay matchable until the lookup drain

procedure StartLateClose(segment: boolean; page: page_t);
begin
  if LATE_INVALIDATE then
    for e: entry_t do
      if entry[e].state != FREE & entry[e].matchable & InScope(segment, page, entry[e].page) then
        if WINDOW_EXTRA = 0 then
          entry[e].matchable := false;
        else
          entry[e].window := WINDOW_EXTRA;
        end;
      end;
    end;
  end;
end;

-- Probe one missed element

procedure Probe(element: element_t; reprobe: boolean);
var found: boolean;
var chosen: entry_t;
begin
  found := false;
  chosen := 0;
  for e: entry_t do
    if !found & entry[e].matchable & entry[e].page = element.page & entry[e].size = element.size then
      found := true;
      chosen := e;
    end;
  end;

  -- Merge
  if found then
    entry[chosen].count := entry[chosen].count + 1;
    if reprobe then
      Append(park_list[chosen], element);
    else
      Enqueue(TO_ENTRY, chosen, element);
    end;
    return;
  end;

  -- Keep order behind unassigned elements
  if !reprobe & UnassignedPending() then
    Enqueue(TO_UNASSIGNED, 0, element);
    return;
  end;

  for e: entry_t do
    if !found & entry[e].state = FREE then
      found := true;
      chosen := e;
    end;
  end;
  if !found then
    assert !reprobe "re-probe without a free entry";
    Enqueue(TO_UNASSIGNED, 0, element);
    return;
  end;

  -- Allocate
  entry[chosen].state := WAITING;
  entry[chosen].page := element.page;
  entry[chosen].size := element.size;
  entry[chosen].matchable := true;
  entry[chosen].write_pending := false;
  entry[chosen].window := 0;
  entry[chosen].drain := false;
  entry[chosen].count := 1;
  undefine entry[chosen].translation;
  entry[chosen].behind := false;
  for e: entry_t do
    if e != chosen & entry[e].state = WAITING & entry[e].page = element.page then
      entry[chosen].behind := true;
    end;
  end;
  assert requests.length < ENTRIES "request overflow";
  requests.item[requests.length].page := element.page;
  requests.item[requests.length].size := element.size;
  requests.item[requests.length].floor := agent_version[element.page];
  requests.length := requests.length + 1;
  if reprobe then
    Append(park_list[chosen], element);
  else
    Enqueue(TO_ENTRY, chosen, element);
  end;
end;

-- Agent side

function OldestForPage(i: request_count_t): boolean;
begin
  if i >= requests.length then
    return false;
  end;
  for j: entry_t do
    if j < i & requests.item[j].page = requests.item[i].page then
      return false;
    end;
  end;
  return true;
end;

function AgentCan(action: agent_action_t): boolean;
begin
  switch action
  case 0:
    return true;
  case 1, 2:
    return !fill.valid & OldestForPage(0);
  case 3, 4:
    return !fill.valid & OldestForPage(1);
  case 7:
    return !fill.valid & OldestForPage(0) & requests.item[0].floor < agent_version[requests.item[0].page];
  case 8:
    return !fill.valid & OldestForPage(1) & requests.item[1].floor < agent_version[requests.item[1].page];
  case 5:
    return !fill.valid & !agent_unacked & agent_version[0] < MAX_VERSION;
  case 6:
    return !fill.valid & !agent_unacked & agent_version[0] < MAX_VERSION & agent_version[1] < MAX_VERSION;
  end;
  return false;
end;

procedure AgentSend(action: agent_action_t);
var i: entry_t;
begin
  if action = 0 | fill.valid then
    return;
  end;
  if action <= 4 | action >= 7 then
    if action <= 2 | action = 7 then i := 0; else i := 1; end;
    undefine fill;
    fill.valid := true;
    if action = 1 | action = 3 | action >= 7 then
      fill.kind := FILL_TRANSLATION;
    else
      fill.kind := FILL_FAULT;
    end;
    fill.page := requests.item[i].page;
    fill.translation.page := requests.item[i].page;
    fill.translation.size := requests.item[i].size;
    if action >= 7 then
      fill.translation.version := requests.item[i].floor;
    else
      fill.translation.version := agent_version[requests.item[i].page];
    end;
    fill.translation.fault := (fill.kind = FILL_FAULT);
    if i = 0 & requests.length = 2 then
      requests.item[0] := requests.item[1];
    end;
    requests.length := requests.length - 1;
    undefine requests.item[requests.length];
    return;
  end;
  if agent_version[0] = MAX_VERSION | (action = 6 & agent_version[1] = MAX_VERSION) then
    return;
  end;
  undefine fill;
  fill.valid := true;
  agent_unacked := true;
  if action = 5 then
    fill.kind := PAGE_INVALIDATE;
    fill.page := 0;
    agent_version[0] := agent_version[0] + 1;
  else
    fill.kind := SEGMENT_INVALIDATE;
    fill.page := 0;
    agent_version[0] := agent_version[0] + 1;
    agent_version[1] := agent_version[1] + 1;
  end;
  fill.target := agent_version;
  for j: entry_t do
    if j < requests.length then
      requests.item[j].floor := agent_version[requests.item[j].page];
    end;
  end;
end;

-- Software side

function SoftwareCan(action: software_action_t): boolean;
begin
  switch action
  case 0:
    return true;
  case 1:
    return segment_write = WRITE_IDLE & !invalidate.active & !held.valid & agent_version[0] < MAX_VERSION;
  case 2:
    return segment_write = WRITE_IDLE & !invalidate.active & !held.valid
           & agent_version[0] < MAX_VERSION & agent_version[1] < MAX_VERSION;
  end;
  return false;
end;

-- Issue side

function IssueCan(lane0: page_choice_t; lane1: page_choice_t): boolean;
var n: park_count_t;
begin
  if lane0 = NO_PAGE & lane1 = NO_PAGE then
    return true;
  end;
  if segment_write = WRITE_QUIESCE then
    return false;
  end;
  n := 0;
  if lane0 != NO_PAGE then n := n + 1; end;
  if lane1 != NO_PAGE then n := n + 1; end;
  return InFlight() + n <= PARK_SLOTS & BeforeQueue() + n <= QUEUE_SLOTS;
end;

-- One clock cycle

procedure Cycle(lane0: page_choice_t; lane1: page_choice_t; agent_action: agent_action_t;
                software_action: software_action_t);
var entry_start: array[entry_t] of entry_record_t;
var list_start: array[entry_t] of park_count_t;
var unassigned_start: park_count_t;
var queue_start: queue_count_t;
var port_used: boolean;
var replay_entry: entry_t;
var found: boolean;
var matched: boolean;
var chosen: entry_t;
var op: maint_t;
var message: message_t;
var granted: maint_stage_t;
var busy: array[page_t] of boolean;
var front_empty: boolean;
var choice: page_choice_t;
var all_drained: boolean;
var ok: boolean;
begin
  entry_start := entry;
  for e: entry_t do
    list_start[e] := park_list[e].length;
  end;
  unassigned_start := unassigned.length;
  queue_start := queue.length;

  -- Replay one parked element
  port_used := false;
  found := false;
  replay_entry := 0;
  for e: entry_t do
    if !found & (entry_start[e].state = FILLED | entry_start[e].state = FAULTED) & list_start[e] > 0 then
      found := true;
      replay_entry := e;
    end;
  end;
  if found then
    Take(park_list[replay_entry].element[0], entry[replay_entry].translation);
    RemoveHead(park_list[replay_entry]);
    if entry[replay_entry].count > 0 then
      entry[replay_entry].count := entry[replay_entry].count - 1;
    end;
    port_used := true;
  end;

  -- Write the park write queue head
  if queue_start > 0 then
    if queue.item[0].target = TO_ENTRY then
      Append(park_list[queue.item[0].entry], queue.item[0].element);
    else
      Append(unassigned, queue.item[0].element);
    end;
    for i: queue_index_t do
      if i + 1 < queue.length then
        queue.item[i] := queue.item[i + 1];
      end;
    end;
    queue.length := queue.length - 1;
    undefine queue.item[queue.length];
  end;

  -- Compare the registered fill-channel message
  if fill.valid then
    message := fill;
    if message.kind = FILL_TRANSLATION | message.kind = FILL_FAULT then
      if maint_queue.length < MAINT_SLOTS then
        matched := false;
        chosen := 0;
        for e: entry_t do
          if !matched & entry[e].state = WAITING & entry[e].page = message.page & !entry[e].behind then
            matched := true;
            chosen := e;
          end;
        end;
        assert matched "fill matches no waiting entry";
        for e: entry_t do
          if e != chosen & entry[e].state = WAITING & entry[e].page = message.page then
            entry[e].behind := false;
          end;
        end;
        entry[chosen].translation := message.translation;
        if message.kind = FILL_FAULT then
          entry[chosen].state := FAULTED;
          entry[chosen].matchable := false;
        else
          entry[chosen].state := FILLED;
          if entry[chosen].matchable | WRITE_UNMATCHABLE_FILL then
            entry[chosen].write_pending := true;
            undefine op;
            op.kind := MAINT_FILL;
            op.entry := chosen;
            op.page := entry[chosen].page;
            op.size := entry[chosen].size;
            op.translation := message.translation;
            PushMaint(op);
            if EARLY_WINDOW then
              CloseWindow(chosen);
            end;
          end;
        end;
        ClearMessage(fill);
      end;
    else
      if invalidate.active then
        assert invalidate.source = FROM_SOFTWARE "second agent invalidate before the acknowledgement";
        assert !held.valid "held invalidate register overflow";
        held := message;
        ClearMessage(fill);
      elsif maint_queue.length < MAINT_SLOTS then
        AcceptInvalidate(FROM_AGENT, message.kind = SEGMENT_INVALIDATE, message.page, message.target);
        ClearMessage(fill);
      end;
    end;
  end;

  -- Start a held agent invalidate, else a software command
  if !invalidate.active & held.valid & maint_queue.length < MAINT_SLOTS then
    AcceptInvalidate(FROM_AGENT, held.kind = SEGMENT_INVALIDATE, held.page, held.target);
    ClearMessage(held);
  elsif software_action = 1 & !invalidate.active & !held.valid & maint_queue.length < MAINT_SLOTS then
    agent_version[0] := agent_version[0] + 1;
    AcceptInvalidate(FROM_SOFTWARE, false, 0, agent_version);
  elsif software_action = 2 & segment_write = WRITE_IDLE then
    if PLAN_SEGMENT_WRITE then
      if !invalidate.active & !held.valid & maint_queue.length < MAINT_SLOTS then
        segment_size := 1 - segment_size;
        agent_version[0] := agent_version[0] + 1;
        agent_version[1] := agent_version[1] + 1;
        AcceptInvalidate(FROM_SOFTWARE, true, 0, agent_version);
        segment_write := WRITE_INVALIDATE;
      end;
    else
      segment_write := WRITE_QUIESCE;
    end;
  end;

  -- Finish the quiesce of a segment write
  if segment_write = WRITE_QUIESCE & !invalidate.active & !held.valid & maint_queue.length < MAINT_SLOTS
     & InFlight() = 0 & !maint_read.valid & !maint_write.valid
     & agent_version[0] < MAX_VERSION & agent_version[1] < MAX_VERSION then
    ok := true;
    for e: entry_t do
      if entry[e].state != FREE then
        ok := false;
      end;
    end;
    if ok then
      segment_size := 1 - segment_size;
      agent_version[0] := agent_version[0] + 1;
      agent_version[1] := agent_version[1] + 1;
      AcceptInvalidate(FROM_SOFTWARE, true, 0, agent_version);
      segment_write := WRITE_INVALIDATE;
    end;
  end;

  -- Probe: the oldest unassigned element first, then the group's lanes
  if !port_used & unassigned_start > 0 then
    found := false;
    for e: entry_t do
      if entry[e].state = FREE then
        found := true;
      end;
    end;
    if found then
      Probe(unassigned.element[0], true);
      RemoveHead(unassigned);
    end;
  end;
  for l: lane_t do
    if compare[l].valid then
      if compare[l].hit then
        Take(compare[l].element, compare[l].translation);
      else
        Probe(compare[l].element, false);
      end;
    end;
  end;
  ClearStage(compare);

  -- Free entries from their state at the start of the cycle
  for e: entry_t do
    if (entry_start[e].state = FILLED | entry_start[e].state = FAULTED)
       & !entry_start[e].matchable & !entry_start[e].write_pending then
      if PLAN_FREE_RULE then
        if list_start[e] = 0 then
          ClearEntry(e);
        end;
      elsif entry_start[e].count = 0 then
        for i: queue_index_t do
          if i < queue.length then
            assert queue.item[i].target != TO_ENTRY | queue.item[i].entry != e "entry freed with a queued element";
          end;
        end;
        assert park_list[e].length = 0 "entry freed with a parked element";
        ClearEntry(e);
      end;
    end;
  end;

  -- Count down open windows
  for e: entry_t do
    if entry[e].window > 0 then
      entry[e].window := entry[e].window - 1;
      if entry[e].window = 0 & entry[e].matchable then
        entry[e].matchable := false;
      end;
    end;
  end;

  -- Write or clear the bank
  if maint_write.valid then
    op := maint_write.op;
    switch op.kind
    case MAINT_FILL:
      cache[op.page][op.size].valid := true;
      cache[op.page][op.size].translation := op.translation;
      entry[op.entry].write_pending := false;
      if entry[op.entry].matchable & !EARLY_WINDOW then
        if WINDOW_EXTRA = 0 then
          CloseWindow(op.entry);
        else
          entry[op.entry].window := WINDOW_EXTRA;
        end;
      end;
    case MAINT_PAGE_CLEAR:
      for s: size_t do
        undefine cache[op.page][s];
        cache[op.page][s].valid := false;
      end;
      unit_epoch[op.page] := unit_epoch[op.page] + 1;
      StartLateClose(false, op.page);
      invalidate.phase := DRAIN_WAIT;
      invalidate.wait := LOOKUP_DRAIN;
    case MAINT_SEGMENT_CLEAR:
      for p: page_t do
        for s: size_t do
          undefine cache[p][s];
          cache[p][s].valid := false;
        end;
        unit_epoch[p] := unit_epoch[p] + 1;
      end;
      StartLateClose(true, 0);
      invalidate.phase := DRAIN_WAIT;
      invalidate.wait := LOOKUP_DRAIN;
    end;
  end;

  -- Advance the lookups and read the bank
  compare := read;
  read := forward;
  for l: lane_t do
    if read[l].valid then
      read[l].element.epoch := unit_epoch[read[l].element.page];
      read[l].hit := cache[read[l].element.page][read[l].element.size].valid;
      if read[l].hit then
        read[l].translation := cache[read[l].element.page][read[l].element.size].translation;
      end;
    end;
  end;

  -- Arbitrate the banks, maintenance ahead of lookups
  undefine granted;
  granted.valid := false;
  if !maint_read.valid & maint_queue.length > 0 then
    granted.valid := true;
    granted.op := maint_queue.item[0];
    if maint_queue.length = 2 then
      maint_queue.item[0] := maint_queue.item[1];
    end;
    maint_queue.length := maint_queue.length - 1;
    undefine maint_queue.item[maint_queue.length];
  end;
  for b: page_t do
    busy[b] := (maint_read.valid & MaintUsesBank(maint_read.op, b)) | (granted.valid & MaintUsesBank(granted.op, b));
  end;
  ClearStage(forward);
  front_empty := true;
  for l: lane_t do
    if front[l].valid then
      if busy[front[l].element.page] then
        front_empty := false;
      else
        forward[l] := front[l];
        ClearLane(front[l]);
      end;
    end;
  end;
  maint_write := maint_read;
  maint_read := granted;

  -- Issue a group when the front register is free
  if front_empty & (lane0 != NO_PAGE | lane1 != NO_PAGE) then
    for l: lane_t do
      if l = 0 then choice := lane0; else choice := lane1; end;
      if choice != NO_PAGE then
        front[l].valid := true;
        front[l].element.page := choice;
        front[l].element.size := segment_size;
        front[l].element.epoch := 0;
      end;
    end;
  end;

  -- Finish the invalidate after its drain
  if invalidate.active & invalidate.phase = DRAIN_WAIT then
    if invalidate.wait > 0 then
      invalidate.wait := invalidate.wait - 1;
    else
      all_drained := true;
      for e: entry_t do
        if entry[e].state != FREE & entry[e].drain then
          if PLAN_FREE_RULE then
            if park_list[e].length > 0 then all_drained := false; end;
          elsif entry[e].count > 0 then
            all_drained := false;
          end;
        end;
      end;
      if all_drained then

        -- Check that nothing still holds an old translation
        for p: page_t do
          if InScope(invalidate.segment, invalidate.page, p) then
            for l: lane_t do
              if read[l].valid & read[l].hit & read[l].element.page = p then
                assert read[l].translation.version >= invalidate.target[p] "drain: acknowledged before a hit left";
              end;
              if compare[l].valid & compare[l].hit & compare[l].element.page = p then
                assert compare[l].translation.version >= invalidate.target[p] "drain: acknowledged before a hit left";
              end;
            end;
            for e: entry_t do
              if (entry[e].state = FILLED | entry[e].state = FAULTED) & entry[e].page = p
                 & entry[e].translation.version < invalidate.target[p] then
                assert park_list[e].length = 0 & entry[e].count = 0 "drain: acknowledged before a parked element left";
              end;
            end;
          end;
        end;

        if invalidate.source = FROM_AGENT then
          agent_unacked := false;
        elsif segment_write = WRITE_INVALIDATE then
          segment_write := WRITE_IDLE;
        end;
        ClearInvalidate();
      end;
    end;
  end;

  -- Agent sends its next message
  AgentSend(agent_action);

  -- Restart the version counters when everything is idle
  if Idle() then
    for p: page_t do
      assert unit_epoch[p] = agent_version[p] "epochs differ when idle";
      for s: size_t do
        if cache[p][s].valid then
          assert cache[p][s].translation.version = agent_version[p] "stale way left in the cache";
          cache[p][s].translation.version := 0;
        end;
      end;
      unit_epoch[p] := 0;
      agent_version[p] := 0;
    end;
  end;
end;

-- Start

startstate "reset"
begin
  ClearStage(front);
  ClearStage(forward);
  ClearStage(read);
  ClearStage(compare);
  for p: page_t do
    for s: size_t do
      undefine cache[p][s];
      cache[p][s].valid := false;
    end;
    agent_version[p] := 0;
    unit_epoch[p] := 0;
  end;
  for e: entry_t do
    ClearEntry(e);
    undefine park_list[e];
    park_list[e].length := 0;
  end;
  undefine unassigned;
  unassigned.length := 0;
  undefine queue;
  queue.length := 0;
  undefine requests;
  requests.length := 0;
  ClearMessage(fill);
  ClearMessage(held);
  agent_unacked := false;
  undefine maint_queue;
  maint_queue.length := 0;
  undefine maint_read;
  maint_read.valid := false;
  undefine maint_write;
  maint_write.valid := false;
  ClearInvalidate();
  segment_size := 0;
  segment_write := WRITE_IDLE;
end;

-- Cycles

ruleset lane0: page_choice_t; lane1: page_choice_t; agent_action: agent_action_t; software_action: software_action_t do
  rule "cycle"
    !(lane1 != NO_PAGE & lane0 = NO_PAGE) & AgentCan(agent_action) & SoftwareCan(software_action)
    & IssueCan(lane0, lane1)
  ==>
  begin
    Cycle(lane0, lane1, agent_action, software_action);
  end;
end;

-- Drain with no new work while the agent answers at once. The resulting state is
-- reachable through ordinary cycles, so this rule adds a bounded liveness check
-- without adding states. It starts only from states with an empty lookup pipeline,
-- which every other state reaches within a few cycles, to save run time.

rule "drain"
  DRAIN_CHECK & StageCount(front) + StageCount(forward) + StageCount(read) + StageCount(compare) = 0
  & (!Idle() | segment_write != WRITE_IDLE)
==>
var cycles: 0..DRAIN_LIMIT;
var action: agent_action_t;
begin
  cycles := 0;
  while !(Idle() & segment_write = WRITE_IDLE) do
    assert cycles < DRAIN_LIMIT "liveness: the unit did not drain within the cycle limit";
    if AgentCan(1) then action := 1; else action := 0; end;
    Cycle(NO_PAGE, NO_PAGE, action, 0);
    cycles := cycles + 1;
  end;
end;

-- Properties

invariant "at most one matchable entry for a page"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].matchable & entry[f].matchable)
      -> !(entry[e].page = entry[f].page & entry[e].size = entry[f].size)
  end end;

invariant "one unacknowledged agent invalidate"
  !(held.valid & fill.valid & fill.kind != FILL_TRANSLATION & fill.kind != FILL_FAULT);

