-- Agent protocol model

const
  ENTRIES: 2;
  PAGES: 2;
  FILL_DEPTH: 2;
  EPOCHS: 3;
  DRAIN_LIMIT: 40;

  -- Select a rule of the plan in place of the fixed one
  PLAN_HOLD_INVALIDATE: false;
  PLAN_RESET: false;

  -- Leave out one source of invalidates
  AGENT_INVALIDATES: true;
  SOFTWARE_INVALIDATES: true;

type
  entry_t: 0..ENTRIES-1;
  page_t: 0..PAGES-1;
  epoch_t: 0..EPOCHS-1;
  fill_count_t: 0..FILL_DEPTH;
  fill_index_t: 0..FILL_DEPTH-1;
  pending_count_t: 0..ENTRIES;
  unacked_t: 0..2;

  entry_state_t: enum {FREE, QUEUED, WAITING, FILLED};

  entry_record_t: record
    state: entry_state_t;
    page: page_t;
    matchable: boolean;
    behind: boolean;
    drain: boolean;
    epoch: epoch_t;
  end;

  miss_kind_t: enum {MISS_REQUEST, MISS_INVALIDATE_ACK, MISS_RESET_NOTICE};

  miss_message_t: record
    valid: boolean;
    kind: miss_kind_t;
    page: page_t;
    epoch: epoch_t;
  end;

  fill_kind_t: enum {FILL_TRANSLATION, FILL_FAULT, FILL_PAGE_INVALIDATE, FILL_SEGMENT_INVALIDATE, FILL_NOTICE_ANSWER};

  fill_message_t: record
    kind: fill_kind_t;
    page: page_t;
    epoch: epoch_t;
  end;

  fill_channel_t: record
    length: fill_count_t;
    item: array[fill_index_t] of fill_message_t;
  end;

  pending_t: record
    page: page_t;
    epoch: epoch_t;
    old: boolean;
  end;

  pending_list_t: record
    length: pending_count_t;
    item: array[entry_t] of pending_t;
  end;

  source_t: enum {FROM_AGENT, FROM_SOFTWARE};

  invalidate_t: record
    active: boolean;
    source: source_t;
    segment: boolean;
    page: page_t;
  end;

  held_t: record
    valid: boolean;
    segment: boolean;
    page: page_t;
  end;

var
  -- Unit
  entry: array[entry_t] of entry_record_t;
  miss_out: miss_message_t;
  notice_pending: boolean;
  answer_wait: boolean;
  ack_pending: boolean;
  invalidate: invalidate_t;
  held: held_t;
  unit_epoch: epoch_t;
  fills_dropped: boolean;

  -- Channel
  fill_channel: fill_channel_t;

  -- Agent
  pending: pending_list_t;
  agent_unacked: unacked_t;
  answer_owed: boolean;

-- Helpers

procedure ClearEntry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].matchable := false;
  entry[e].drain := false;
end;

procedure ClearMissOut();
begin
  undefine miss_out;
  miss_out.valid := false;
end;

procedure ClearInvalidate();
begin
  undefine invalidate;
  invalidate.active := false;
end;

procedure ClearHeld();
begin
  undefine held;
  held.valid := false;
end;

procedure PushFill(kind: fill_kind_t; page: page_t; epoch: epoch_t);
begin
  assert fill_channel.length < FILL_DEPTH "fill channel overflow";
  fill_channel.item[fill_channel.length].kind := kind;
  fill_channel.item[fill_channel.length].page := page;
  fill_channel.item[fill_channel.length].epoch := epoch;
  fill_channel.length := fill_channel.length + 1;
end;

procedure PopFill();
begin
  if fill_channel.length = 2 then
    fill_channel.item[0] := fill_channel.item[1];
  end;
  fill_channel.length := fill_channel.length - 1;
  undefine fill_channel.item[fill_channel.length];
end;

procedure RemovePending(i: entry_t);
begin
  if i = 0 & pending.length = 2 then
    pending.item[0] := pending.item[1];
  end;
  pending.length := pending.length - 1;
  undefine pending.item[pending.length];
end;

function InScope(segment: boolean; page: page_t; p: page_t): boolean;
begin
  return segment | page = p;
end;

function Quiet(): boolean;
begin
  if miss_out.valid | notice_pending | answer_wait | ack_pending | invalidate.active | held.valid then
    return false;
  end;
  if fill_channel.length > 0 | pending.length > 0 | agent_unacked > 0 | answer_owed then
    return false;
  end;
  for e: entry_t do
    if entry[e].state != FREE then
      return false;
    end;
  end;
  return true;
end;

-- Unit: start an invalidate

procedure StartInvalidate(source: source_t; segment: boolean; page: page_t);
begin
  for e: entry_t do
    if entry[e].state != FREE & InScope(segment, page, entry[e].page) then
      entry[e].matchable := false;
      entry[e].drain := true;
    end;
  end;
  invalidate.active := true;
  invalidate.source := source;
  invalidate.segment := segment;
  invalidate.page := page;
end;

-- Unit: a miss allocates an entry

function CanMiss(page: page_t): boolean;
begin
  if answer_wait | notice_pending then
    return false;
  end;
  for e: entry_t do
    if entry[e].matchable & entry[e].page = page then
      return false;
    end;
  end;
  return exists e: entry_t do entry[e].state = FREE end;
end;

procedure DoMiss(page: page_t);
var done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & entry[e].state = FREE then
      done := true;
      entry[e].state := QUEUED;
      entry[e].page := page;
      entry[e].matchable := true;
      entry[e].drain := false;
      entry[e].epoch := unit_epoch;
      entry[e].behind := false;
      for f: entry_t do
        if f != e & (entry[f].state = QUEUED | entry[f].state = WAITING) & entry[f].page = page then
          entry[e].behind := true;
        end;
      end;
    end;
  end;
end;

-- Unit: load the miss output register, the notice first, then the acknowledgement

function CanLoadMiss(): boolean;
begin
  if miss_out.valid then
    return false;
  end;
  if notice_pending | ack_pending then
    return true;
  end;
  return exists e: entry_t do entry[e].state = QUEUED & !entry[e].behind end;
end;

procedure DoLoadMiss();
var done: boolean;
begin
  miss_out.valid := true;
  miss_out.epoch := unit_epoch;
  if notice_pending then
    miss_out.kind := MISS_RESET_NOTICE;
    notice_pending := false;
  elsif ack_pending then
    miss_out.kind := MISS_INVALIDATE_ACK;
    ack_pending := false;
  else
    assert !answer_wait "request before the notice answer";
    done := false;
    for e: entry_t do
      if !done & entry[e].state = QUEUED & !entry[e].behind then
        done := true;
        miss_out.kind := MISS_REQUEST;
        miss_out.page := entry[e].page;
        entry[e].state := WAITING;
      end;
    end;
  end;
end;

-- Unit: take the head of the fill channel

function FillReady(): boolean;
var head: fill_message_t;
begin
  if fill_channel.length = 0 then
    return false;
  end;
  head := fill_channel.item[0];
  if PLAN_HOLD_INVALIDATE & (invalidate.active | ack_pending) & !answer_wait
     & (head.kind = FILL_PAGE_INVALIDATE | head.kind = FILL_SEGMENT_INVALIDATE) then
    return false;
  end;
  return true;
end;

procedure DoTakeFill();
var head: fill_message_t;
var matched: boolean;
var chosen: entry_t;
begin
  head := fill_channel.item[0];
  PopFill();

  -- Drop everything until the notice is answered
  if answer_wait then
    if head.kind = FILL_NOTICE_ANSWER then
      answer_wait := false;
    end;
    return;
  end;

  switch head.kind
  case FILL_TRANSLATION, FILL_FAULT:
    matched := false;
    chosen := 0;
    for e: entry_t do
      if !matched & entry[e].state = WAITING & entry[e].page = head.page & !entry[e].behind then
        matched := true;
        chosen := e;
      end;
    end;
    if !matched then
      assert PLAN_RESET "unexpected fill: no waiting miss";
      fills_dropped := true;
      return;
    end;
    assert head.epoch = entry[chosen].epoch "fill from before the core reset reached a new miss";
    for f: entry_t do
      if f != chosen & (entry[f].state = QUEUED | entry[f].state = WAITING) & entry[f].page = head.page then
        entry[f].behind := false;
      end;
    end;
    entry[chosen].state := FILLED;
    if head.kind = FILL_FAULT then
      entry[chosen].matchable := false;
    end;

  case FILL_PAGE_INVALIDATE, FILL_SEGMENT_INVALIDATE:
    if invalidate.active & invalidate.source = FROM_SOFTWARE & !PLAN_HOLD_INVALIDATE then
      assert !held.valid "second agent invalidate while one is held";
      held.valid := true;
      held.segment := head.kind = FILL_SEGMENT_INVALIDATE;
      held.page := head.page;
    else
      assert !invalidate.active "unexpected invalidate: one is already in progress";
      assert !ack_pending "unexpected invalidate: its predecessor is not acknowledged";
      StartInvalidate(FROM_AGENT, head.kind = FILL_SEGMENT_INVALIDATE, head.page);
    end;

  case FILL_NOTICE_ANSWER:
    -- A second answer after back-to-back core resets matches nothing and is dropped
    fills_dropped := true;
  end;
end;

-- Unit: the elements of a filled entry leave and its window closes

procedure DoRetire(e: entry_t);
begin
  ClearEntry(e);
end;

-- Unit: the drain of the invalidate completes

function CanFinishDrain(): boolean;
begin
  if !invalidate.active then
    return false;
  end;
  if invalidate.source = FROM_AGENT & ack_pending then
    return false;
  end;
  return forall e: entry_t do !(entry[e].state != FREE & entry[e].drain) end;
end;

procedure DoFinishDrain();
begin
  if invalidate.source = FROM_AGENT then
    ack_pending := true;
  end;
  ClearInvalidate();
  if held.valid then
    StartInvalidate(FROM_AGENT, held.segment, held.page);
    ClearHeld();
  end;
end;

-- Unit: core reset

procedure DoCoreReset();
begin
  for e: entry_t do
    ClearEntry(e);
  end;
  ClearMissOut();
  ClearInvalidate();
  ClearHeld();
  ack_pending := false;
  notice_pending := true;
  answer_wait := !PLAN_RESET;
  unit_epoch := (unit_epoch + 1) % EPOCHS;
end;

-- Agent: take the miss output register while its fill output has room

function CanAgentTake(): boolean;
begin
  return miss_out.valid & fill_channel.length < FILL_DEPTH;
end;

procedure DoAgentTake();
begin
  switch miss_out.kind
  case MISS_REQUEST:
    assert pending.length < ENTRIES "agent request overflow";
    pending.item[pending.length].page := miss_out.page;
    pending.item[pending.length].epoch := miss_out.epoch;
    pending.item[pending.length].old := false;
    pending.length := pending.length + 1;
  case MISS_INVALIDATE_ACK:
    assert agent_unacked > 0 "unexpected acknowledgement";
    agent_unacked := agent_unacked - 1;
  case MISS_RESET_NOTICE:
    for i: entry_t do
      if i < pending.length then
        pending.item[i].old := true;
      end;
    end;
    agent_unacked := 0;
    answer_owed := true;
  end;
  ClearMissOut();
end;

-- Agent: answer a request, the oldest first for each page

function CanAnswer(i: entry_t): boolean;
begin
  if i >= pending.length | fill_channel.length = FILL_DEPTH then
    return false;
  end;
  return !(i = 1 & pending.item[0].page = pending.item[1].page);
end;

procedure DoAnswer(i: entry_t; fault: boolean);
begin
  if fault then
    PushFill(FILL_FAULT, pending.item[i].page, pending.item[i].epoch);
  else
    PushFill(FILL_TRANSLATION, pending.item[i].page, pending.item[i].epoch);
  end;
  RemovePending(i);
end;

-- Agent: answer the notice after the last fill for an old miss

function CanAnswerNotice(): boolean;
begin
  return answer_owed & fill_channel.length < FILL_DEPTH
         & forall i: entry_t do !(i < pending.length & pending.item[i].old) end;
end;

procedure DoAnswerNotice();
begin
  PushFill(FILL_NOTICE_ANSWER, 0, 0);
  answer_owed := false;
end;

-- Agent: send an invalidate

function CanAgentInvalidate(): boolean;
begin
  if !AGENT_INVALIDATES | fill_channel.length = FILL_DEPTH | answer_owed then
    return false;
  end;
  if PLAN_HOLD_INVALIDATE then
    return agent_unacked < 2;
  end;
  return agent_unacked = 0;
end;

procedure DoAgentInvalidate(segment: boolean);
begin
  if segment then
    PushFill(FILL_SEGMENT_INVALIDATE, 0, 0);
  else
    PushFill(FILL_PAGE_INVALIDATE, 0, 0);
  end;
  agent_unacked := agent_unacked + 1;
end;

-- Drain with no new work: apply the first possible step until quiet

procedure Drain();
var steps: 0..DRAIN_LIMIT;
var moved: boolean;
begin
  steps := 0;
  while !Quiet() do
    assert steps < DRAIN_LIMIT "liveness: no quiet state within the step limit";
    moved := true;
    if CanAgentTake() then
      DoAgentTake();
    elsif CanAnswer(0) & !pending.item[0].old then
      DoAnswer(0, false);
    elsif CanAnswer(1) & !pending.item[1].old then
      DoAnswer(1, false);
    elsif pending.length > 0 & pending.item[0].old then
      RemovePending(0);
    elsif CanAnswerNotice() then
      DoAnswerNotice();
    elsif FillReady() then
      DoTakeFill();
    elsif CanLoadMiss() then
      DoLoadMiss();
    elsif CanFinishDrain() then
      DoFinishDrain();
    elsif exists e: entry_t do entry[e].state = FILLED end then
      for e: entry_t do
        if entry[e].state = FILLED then
          DoRetire(e);
        end;
      end;
    else
      moved := false;
    end;
    assert moved "deadlock: no message can move";
    steps := steps + 1;
  end;
end;

-- Start

startstate "reset"
begin
  for e: entry_t do
    ClearEntry(e);
  end;
  ClearMissOut();
  notice_pending := true;
  answer_wait := !PLAN_RESET;
  ack_pending := false;
  ClearInvalidate();
  ClearHeld();
  unit_epoch := 0;
  fills_dropped := false;
  undefine fill_channel;
  fill_channel.length := 0;
  undefine pending;
  pending.length := 0;
  agent_unacked := 0;
  answer_owed := false;
end;

-- Unit rules

ruleset page: page_t do
  rule "miss"
    CanMiss(page)
  ==>
  begin
    DoMiss(page);
  end;
end;

rule "load miss register"
  CanLoadMiss()
==>
begin
  DoLoadMiss();
end;

rule "take fill"
  FillReady()
==>
begin
  DoTakeFill();
end;

ruleset e: entry_t do
  rule "elements leave"
    entry[e].state = FILLED
  ==>
  begin
    DoRetire(e);
  end;
end;

rule "finish drain"
  CanFinishDrain()
==>
begin
  DoFinishDrain();
end;

ruleset segment: boolean do
  rule "software invalidate"
    SOFTWARE_INVALIDATES & !invalidate.active & !held.valid & !answer_wait & !notice_pending
  ==>
  begin
    StartInvalidate(FROM_SOFTWARE, segment, 0);
  end;
end;

-- The unit cannot tell the answer to an earlier notice from the answer to its
-- latest one, so a core reset is not repeated before the answer is taken.

rule "core reset"
  !notice_pending & !answer_wait
==>
begin
  DoCoreReset();
end;

-- Agent rules

rule "agent takes miss message"
  CanAgentTake()
==>
begin
  DoAgentTake();
end;

ruleset i: entry_t; fault: boolean do
  rule "agent answers"
    CanAnswer(i) & !pending.item[i].old
  ==>
  begin
    DoAnswer(i, fault);
  end;
end;

ruleset i: entry_t; fault: boolean do
  rule "agent answers an old miss"
    CanAnswer(i) & pending.item[i].old
  ==>
  begin
    DoAnswer(i, fault);
  end;
end;

rule "agent drops an old miss"
  pending.length > 0 & pending.item[0].old
==>
begin
  RemovePending(0);
end;

rule "agent answers the notice"
  CanAnswerNotice()
==>
begin
  DoAnswerNotice();
end;

ruleset segment: boolean do
  rule "agent invalidates"
    CanAgentInvalidate()
  ==>
  begin
    DoAgentInvalidate(segment);
  end;
end;

-- Bounded liveness from every state

rule "drain"
  !Quiet()
==>
begin
  Drain();
end;

-- Properties

invariant "one unacknowledged agent invalidate"
  PLAN_HOLD_INVALIDATE | agent_unacked <= 1;

invariant "no request is sent before the notice is answered"
  !(miss_out.valid & miss_out.kind = MISS_REQUEST & (answer_wait | notice_pending));
