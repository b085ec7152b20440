-- Agent protocol model

const
  ENTRIES: 2;
  PAGES: 2;
  FILL_DEPTH: 2;
  DRAIN_LIMIT: 40;

  -- Reset token values, two bits
  TOKENS: 4;

  -- Reset token rules and the agent's bound. The released levels have neither the
  -- token nor a core reset while the unit waits for the answer.
  RESET_TOKEN: true;
  RESET_DURING_WAIT: true;
  RESET_BOUND: true;

  -- Select a rule of the plan in place of the fixed one
  PLAN_HOLD_INVALIDATE: false;
  PLAN_RESET: false;

  -- Select a wrong rule
  ANSWER_BY_TOKEN: false;
  APB_RESET_CLEARS_TOKEN: false;
  BOTH_RESETS_KEEP_AGENT: false;

  -- Leave out one source of invalidates
  AGENT_INVALIDATES: true;
  SOFTWARE_INVALIDATES: true;

type
  entry_t: 0..ENTRIES-1;
  page_t: 0..PAGES-1;
  token_t: 0..TOKENS-1;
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
  end;

  miss_kind_t: enum {MISS_REQUEST, MISS_INVALIDATE_ACK, MISS_RESET_NOTICE};

  -- A ghost bit marks the acknowledgement of an invalidate that the agent took as done at a notice
  miss_message_t: record
    valid: boolean;
    kind: miss_kind_t;
    page: page_t;
    token: token_t;
    cancelled: boolean;
  end;

  fill_kind_t: enum {FILL_TRANSLATION, FILL_FAULT, FILL_PAGE_INVALIDATE, FILL_SEGMENT_INVALIDATE, FILL_NOTICE_ANSWER};

  -- Ghost bits mark a fill for a request from before a core reset, and an invalidate
  -- that the agent took as done at a notice
  fill_message_t: record
    kind: fill_kind_t;
    page: page_t;
    token: token_t;
    stale: boolean;
    cancelled: boolean;
  end;

  fill_channel_t: record
    length: fill_count_t;
    item: array[fill_index_t] of fill_message_t;
  end;

  pending_t: record
    page: page_t;
    old: boolean;
    stale: boolean;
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
    cancelled: boolean;
  end;

  held_t: record
    valid: boolean;
    segment: boolean;
    page: page_t;
    cancelled: boolean;
  end;

  answer_t: record
    owed: boolean;
    token: token_t;
  end;

var
  -- Unit
  entry: array[entry_t] of entry_record_t;
  miss_out: miss_message_t;
  notice_pending: boolean;
  answer_wait: boolean;
  ack_pending: boolean;
  ack_cancelled: boolean;
  invalidate: invalidate_t;
  held: held_t;
  unit_token: token_t;

  -- Channel
  fill_channel: fill_channel_t;

  -- Agent
  pending: pending_list_t;
  agent_unacked: unacked_t;
  answer: answer_t;
  earlier_answer: answer_t;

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

procedure ClearAnswer(var slot: answer_t);
begin
  undefine slot;
  slot.owed := false;
end;

procedure PushFill(kind: fill_kind_t; page: page_t; token: token_t; stale: boolean; cancelled: boolean);
begin
  assert fill_channel.length < FILL_DEPTH "fill channel overflow";
  fill_channel.item[fill_channel.length].kind := kind;
  fill_channel.item[fill_channel.length].page := page;
  fill_channel.item[fill_channel.length].token := token;
  fill_channel.item[fill_channel.length].stale := stale;
  fill_channel.item[fill_channel.length].cancelled := cancelled;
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

function IsFill(kind: fill_kind_t): boolean;
begin
  return kind = FILL_TRANSLATION | kind = FILL_FAULT;
end;

function IsInvalidate(kind: fill_kind_t): boolean;
begin
  return kind = FILL_PAGE_INVALIDATE | kind = FILL_SEGMENT_INVALIDATE;
end;

function Quiet(): boolean;
begin
  if miss_out.valid | notice_pending | answer_wait | ack_pending | invalidate.active | held.valid then
    return false;
  end;
  if fill_channel.length > 0 | pending.length > 0 | agent_unacked > 0 | answer.owed | earlier_answer.owed then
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

procedure StartInvalidate(source: source_t; segment: boolean; page: page_t; cancelled: boolean);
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
  invalidate.cancelled := cancelled;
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
  miss_out.token := 0;
  miss_out.cancelled := false;
  if notice_pending then
    miss_out.kind := MISS_RESET_NOTICE;
    miss_out.token := unit_token;
    notice_pending := false;
  elsif ack_pending then
    miss_out.kind := MISS_INVALIDATE_ACK;
    miss_out.cancelled := ack_cancelled;
    ack_pending := false;
    ack_cancelled := false;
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
  if PLAN_HOLD_INVALIDATE & (invalidate.active | ack_pending) & !answer_wait & IsInvalidate(head.kind) then
    return false;
  end;
  return true;
end;

-- A fault with both permission bits set is an answer whatever its token. Decoding
-- it by its token as well would make an earlier notice's answer a fill fault.

function IsAnswer(head: fill_message_t): boolean;
begin
  if head.kind != FILL_NOTICE_ANSWER then
    return false;
  end;
  return !(ANSWER_BY_TOKEN & head.token != unit_token);
end;

procedure DoTakeFill();
var head: fill_message_t;
var matched: boolean;
var chosen: entry_t;
begin
  head := fill_channel.item[0];
  PopFill();

  -- End the wait on the answer with the current token, drop any other answer
  if IsAnswer(head) then
    if answer_wait & (!RESET_TOKEN | head.token = unit_token) then
      answer_wait := false;
    end;
    return;
  end;

  -- Drop everything else until the notice is answered
  if answer_wait then
    return;
  end;

  switch head.kind
  case FILL_TRANSLATION, FILL_FAULT, FILL_NOTICE_ANSWER:
    assert head.kind != FILL_NOTICE_ANSWER "ownership: a notice answer was taken as a fill";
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
      return;
    end;
    assert !head.stale "fill from before the core reset reached a new miss";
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
      held.cancelled := head.cancelled;
    else
      assert !invalidate.active "unexpected invalidate: one is already in progress";
      assert !ack_pending "unexpected invalidate: its predecessor is not acknowledged";
      StartInvalidate(FROM_AGENT, head.kind = FILL_SEGMENT_INVALIDATE, head.page, head.cancelled);
    end;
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
    ack_cancelled := invalidate.cancelled;
  end;
  ClearInvalidate();
  if held.valid then
    StartInvalidate(FROM_AGENT, held.segment, held.page, held.cancelled);
    ClearHeld();
  end;
end;

-- Unit: core reset, with the APB reset for a chip reset

procedure ResetUnit(apb: boolean);
begin
  for e: entry_t do
    ClearEntry(e);
  end;
  ClearMissOut();
  ClearInvalidate();
  ClearHeld();
  ack_pending := false;
  ack_cancelled := false;
  notice_pending := true;
  answer_wait := !PLAN_RESET;

  -- Mark the fills and requests that the reset made stale
  for i: fill_index_t do
    if i < fill_channel.length & IsFill(fill_channel.item[i].kind) then
      fill_channel.item[i].stale := true;
    end;
  end;
  for i: entry_t do
    if i < pending.length then
      pending.item[i].stale := true;
    end;
  end;

  -- Clear the token with both resets, advance it with the core reset alone
  if apb then
    unit_token := 0;
  elsif RESET_TOKEN then
    unit_token := (unit_token + 1) % TOKENS;
  end;
end;

-- Unit: APB reset alone

-- The core finishes a command that it took, and nothing of the miss protocol is in
-- the APB domain, so an APB reset alone changes no state of the model.

procedure ResetApb();
begin
  if APB_RESET_CLEARS_TOKEN then
    unit_token := 0;
  end;
end;

-- Bound the agent: fewer than TOKENS core resets between a notice and its answer

function AnswerOutstanding(token: token_t): boolean;
begin
  if answer.owed & answer.token = token | earlier_answer.owed & earlier_answer.token = token then
    return true;
  end;
  return exists i: fill_index_t do
    i < fill_channel.length & fill_channel.item[i].kind = FILL_NOTICE_ANSWER
    & fill_channel.item[i].token = token
  end;
end;

function CanCoreReset(): boolean;
begin
  if !RESET_DURING_WAIT & (notice_pending | answer_wait) then
    return false;
  end;
  return !(RESET_TOKEN & RESET_BOUND & AnswerOutstanding((unit_token + 1) % TOKENS));
end;

-- Agent: reset with the chip

procedure ResetAgent();
begin
  undefine fill_channel;
  fill_channel.length := 0;
  undefine pending;
  pending.length := 0;
  agent_unacked := 0;
  ClearAnswer(answer);
  ClearAnswer(earlier_answer);
end;

-- Agent: take every unacknowledged invalidate as done

procedure CancelAgentInvalidates();
begin
  for i: fill_index_t do
    if i < fill_channel.length & IsInvalidate(fill_channel.item[i].kind) then
      fill_channel.item[i].cancelled := true;
    end;
  end;
  if invalidate.active & invalidate.source = FROM_AGENT then
    invalidate.cancelled := true;
  end;
  if held.valid then
    held.cancelled := true;
  end;
  if ack_pending then
    ack_cancelled := true;
  end;
  agent_unacked := 0;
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
    pending.item[pending.length].old := false;
    pending.item[pending.length].stale := false;
    pending.length := pending.length + 1;
  case MISS_INVALIDATE_ACK:
    assert !miss_out.cancelled "data: acknowledgement of an invalidate taken as done at a notice";
    assert agent_unacked > 0 "unexpected acknowledgement";
    agent_unacked := agent_unacked - 1;
  case MISS_RESET_NOTICE:
    for i: entry_t do
      if i < pending.length then
        pending.item[i].old := true;
      end;
    end;
    CancelAgentInvalidates();
    if answer.owed then
      earlier_answer := answer;
    end;
    answer.owed := true;
    answer.token := miss_out.token;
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
    PushFill(FILL_FAULT, pending.item[i].page, 0, pending.item[i].stale, false);
  else
    PushFill(FILL_TRANSLATION, pending.item[i].page, 0, pending.item[i].stale, false);
  end;
  RemovePending(i);
end;

-- Agent: answer the notice after the last fill for an old miss

function CanAnswerNotice(): boolean;
begin
  return answer.owed & fill_channel.length < FILL_DEPTH
         & forall i: entry_t do !(i < pending.length & pending.item[i].old) end;
end;

-- The answer echoes the token in the low bits of its page number.

procedure SendAnswer(var slot: answer_t);
begin
  PushFill(FILL_NOTICE_ANSWER, slot.token % PAGES, slot.token, false, false);
  ClearAnswer(slot);
end;

-- Agent: send an invalidate

function CanAgentInvalidate(): boolean;
begin
  if !AGENT_INVALIDATES | fill_channel.length = FILL_DEPTH | answer.owed then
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
    PushFill(FILL_SEGMENT_INVALIDATE, 0, 0, false, false);
  else
    PushFill(FILL_PAGE_INVALIDATE, 0, 0, false, false);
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
    elsif earlier_answer.owed then
      ClearAnswer(earlier_answer);
    elsif CanAnswerNotice() then
      SendAnswer(answer);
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

startstate "chip reset"
begin
  ResetAgent();
  ResetUnit(true);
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
    SOFTWARE_INVALIDATES & !invalidate.active & !held.valid
  ==>
  begin
    StartInvalidate(FROM_SOFTWARE, segment, 0, false);
  end;
end;

-- Resets

rule "core reset"
  CanCoreReset()
==>
begin
  ResetUnit(false);
end;

rule "APB reset"
  true
==>
begin
  ResetApb();
end;

-- The chip asserts both resets together only with the agent and its channel in reset.

rule "chip reset"
  true
==>
begin
  if !BOTH_RESETS_KEEP_AGENT then
    ResetAgent();
  end;
  ResetUnit(true);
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
  SendAnswer(answer);
end;

rule "agent answers an earlier notice"
  earlier_answer.owed & fill_channel.length < FILL_DEPTH
==>
begin
  SendAnswer(earlier_answer);
end;

rule "agent drops an earlier notice"
  earlier_answer.owed
==>
begin
  ClearAnswer(earlier_answer);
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
