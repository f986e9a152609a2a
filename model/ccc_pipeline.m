-- CUT: one set of two ways with one line valid at the start, four flows, two miss entries, three
-- pending slots, and at most three events per flow and five in all. Left out: the merger window,
-- tag ECC replays and scrubs, the flush and init walks, core reset, rate port back-pressure, and
-- the write buffer depth (with one set a buffer holds at most one entry, so it never stalls).
-- A context is modelled by the sequence number of the last event applied to it and its dirty bit.

const
  FLOWS: 4;
  WAYS: 2;
  RESIDENT: 1;                        -- lines valid at the start
  ENTRIES: 2;
  SLOTS: 3;
  PUSH_DEPTH: 3;
  REPLAY_DEPTH: 4;
  REQUEST_DEPTH: 2;                   -- miss request queue
  EVENTS: 3;                          -- events per flow
  TOTAL: 5;                           -- events in all
  STAGES: 7;                          -- issue register to OUT

type
  flow_t: scalarset(FLOWS);
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..EVENTS;
  stage_t: 0..STAGES-1;
  push_index_t: 0..PUSH_DEPTH-1;
  replay_index_t: 0..REPLAY_DEPTH-1;
  request_index_t: 0..REQUEST_DEPTH-1;

  context_t: record
    seq: seq_t;                       -- last event applied
    dirty: boolean;
  end;

  event_t: record
    flow: flow_t;
    first: seq_t;
    last: seq_t;                      -- first..last after combining
    merge: boolean;                   -- type may combine
  end;

  kind_t: enum { BUBBLE, EVENT, FETCH_ONLY, FILL1, FILL2, PEND };

  op_t: record
    kind: kind_t;
    event: event_t;                   -- EVENT, PEND; flow only for FETCH_ONLY, FILL1, FILL2
    replayed: boolean;                -- EVENT, issued from the replay queue
    hit: boolean;                     -- EVENT, from TR
    way: way_t;                       -- EVENT hit, PEND, FILL2 victim
    victim_valid: boolean;            -- FILL2
    victim_flow: flow_t;              -- FILL2
    fill_data: boolean;               -- first PEND of a fill
    fill_seq: seq_t;                  -- first PEND of a fill
  end;

  tag_t: record
    valid: boolean;
    flow: flow_t;
    age: 0..1;
  end;

  entry_rec_t: record
    busy: boolean;
    draining: boolean;
    flow: flow_t;
    head: slot_t;
    tail: slot_t;                     -- free slot at the tail
    held: event_t;
  end;

  pending_word_t: record
    event: event_t;
    link: slot_t;
  end;

  push_t: record
    slot: slot_t;
    word: pending_word_t;
  end;

  wait_t: enum { NO_WAIT, WAIT_ENTRY, WAIT_SLOT };

  replay_t: record
    event: event_t;
    wait: wait_t;
  end;

  request_op_t: enum { FETCH, WRITEBACK };

  request_t: record
    op: request_op_t;
    flow: flow_t;
    seq: seq_t;                       -- WRITEBACK
  end;

  fill_phase_t: enum { FILL_IDLE, FILL_SECOND, FILL_DRAIN };

var
  -- PIPELINE
  pipe: array [stage_t] of op_t;      -- 0 issue register, 1 TR, 2 TC, 3 CR, 4 CD, 5 UP, 6 OUT
  cd_context: context_t;              -- CD register, for the op in UP
  result: context_t;                  -- result register, for the op in OUT

  -- TAGS AND BANKS
  tag: array [way_t] of tag_t;
  bank: array [way_t] of context_t;

  -- MISS ENTRIES AND PENDING LISTS
  entry: array [entry_t] of entry_rec_t;
  slot_free: array [slot_t] of boolean;
  pending: array [slot_t] of pending_word_t;
  push: array [push_index_t] of push_t;
  push_count: 0..PUSH_DEPTH;

  -- REPLAY QUEUE
  replay: array [replay_index_t] of replay_t;
  replay_count: 0..REPLAY_DEPTH;

  -- FILL SEQUENCE
  fill_phase: fill_phase_t;
  fill_entry: entry_t;
  fill_first: boolean;
  fill_seq: seq_t;
  port_valid: boolean;                -- fill port
  port_flow: flow_t;
  port_seq: seq_t;

  -- MISS REQUEST QUEUE
  request: array [request_index_t] of request_t;
  request_count: 0..REQUEST_DEPTH;

  -- HOST
  memory: array [flow_t] of seq_t;
  fetched: array [flow_t] of boolean;

  -- CHECKER
  accepted: array [flow_t] of seq_t;
  applied: array [flow_t] of seq_t;
  total: 0..TOTAL;

-- HELPERS

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := BUBBLE;
end;

-- Flow of the context that an op reads and writes, for the forwarding compares.
function has_context(op: op_t): boolean;
begin
  return (op.kind = EVENT & op.hit) | op.kind = PEND | (op.kind = FILL2 & op.victim_valid);
end;

function context_flow(op: op_t): flow_t;
begin
  if op.kind = FILL2 then return op.victim_flow; endif;
  return op.event.flow;
end;

function same_context(a: op_t; b: op_t): boolean;
begin
  return has_context(a) & has_context(b) & context_flow(a) = context_flow(b);
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slot_free[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function first_free_slot(): slot_t;
begin
  for s: slot_t do
    if slot_free[s] then return s; endif;
  endfor;
  error "no free slot";
end;

function waiting_replay(): boolean;
begin
  for i: replay_index_t do
    if i < replay_count & replay[i].wait != NO_WAIT then return true; endif;
  endfor;
  return false;
end;

function replay_has_flow(f: flow_t): boolean;
begin
  for i: replay_index_t do
    if i < replay_count & replay[i].event.flow = f then return true; endif;
  endfor;
  return false;
end;

procedure to_replay(event: event_t; wait: wait_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count].event := event;
  replay[replay_count].wait := wait;
  replay_count := replay_count + 1;
end;

-- A replay that goes back is older than every op of its flow in the queue.
procedure to_replay_head(event: event_t; wait: wait_t);
begin
  cover "replay returns ahead of its flow"
    exists i: replay_index_t do i < replay_count & replay[i].event.flow = event.flow endexists;
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  for i: replay_index_t do
    if REPLAY_DEPTH - 1 - i > 0 & REPLAY_DEPTH - 1 - i <= replay_count then
      replay[REPLAY_DEPTH - 1 - i] := replay[REPLAY_DEPTH - 2 - i];
    endif;
  endfor;
  replay[0].event := event;
  replay[0].wait := wait;
  replay_count := replay_count + 1;
end;

procedure requeue(replayed: boolean; event: event_t; wait: wait_t);
begin
  if replayed then
    to_replay_head(event, wait);
  else
    to_replay(event, wait);
  endif;
end;

procedure push_word(s: slot_t; word: pending_word_t);
begin
  assert push_count < PUSH_DEPTH "push queue overflow";
  push[push_count].slot := s;
  push[push_count].word := word;
  push_count := push_count + 1;
end;

procedure send(op: request_op_t; f: flow_t; seq: seq_t);
begin
  assert request_count < REQUEST_DEPTH "miss request queue overflow";
  request[request_count].op := op;
  request[request_count].flow := f;
  if op = WRITEBACK then
    request[request_count].seq := seq;
  else
    undefine request[request_count].seq;
  endif;
  request_count := request_count + 1;
end;

-- An op at OUT with a request to queue stalls every stage while the queue is full.
function stalled(): boolean;
var op: op_t;
begin
  op := pipe[STAGES-1];
  return request_count = REQUEST_DEPTH
         & (op.kind = FETCH_ONLY | (op.kind = FILL2 & op.victim_valid & result.dirty));
end;

-- The arbiter takes a new event only when nothing of higher priority is ready.
function event_slot(): boolean;
begin
  return fill_phase = FILL_IDLE & !(port_valid & request_count < REQUEST_DEPTH) & replay_count = 0;
end;

function quiescent(): boolean;
begin
  return (forall i: stage_t do pipe[i].kind = BUBBLE endforall)
         & (forall e: entry_t do !entry[e].busy endforall)
         & replay_count = 0 & push_count = 0 & request_count = 0 & !port_valid
         & fill_phase = FILL_IDLE
         & (forall f: flow_t do !fetched[f] endforall);
end;

-- Apply an event op to a context, checking order and freshness.
procedure apply(event: event_t; input: context_t; var output: context_t);
var f: flow_t;
begin
  f := event.flow;
  assert input.seq = applied[f] "update starts from a stale context";
  assert event.first = applied[f] + 1 "event applied out of order or twice";
  applied[f] := event.last;
  output.seq := event.last;
  output.dirty := true;
end;

-- CLOCK

procedure clock(new_event: boolean; ef: flow_t; em: boolean);
var
  old: array [stage_t] of op_t;
  issued: op_t;
  next_cd: context_t;
  input: context_t;
  captured: op_t;
  event: event_t;
  old_replay_count: 0..REPLAY_DEPTH;
  old_waiting: boolean;
  old_free_slots: 0..SLOTS;
  old_free_entries: 0..ENTRIES;
  old_entry: array [entry_t] of entry_rec_t;
  old_request_count: 0..REQUEST_DEPTH;
  old_push_count: 0..PUSH_DEPTH;
  drain_read: boolean;
  found: boolean;
  e: entry_t;
  s: slot_t;
  word: pending_word_t;
  victim: way_t;
  victim_found: boolean;
begin
  old := pipe;
  old_replay_count := replay_count;
  old_waiting := waiting_replay();
  old_free_slots := free_slots();
  old_free_entries := free_entries();
  old_entry := entry;
  old_request_count := request_count;
  old_push_count := push_count;
  drain_read := false;

  -- CD: context for the op that moves to UP
  undefine next_cd;
  if has_context(old[4]) & old[4].kind != PEND then
    if same_context(old[4], old[6]) then
      cover "victim taken from the result register" old[4].kind = FILL2;
      next_cd := result;
    else
      next_cd := bank[old[4].way];
    endif;
  endif;

  -- OUT: write buffer load and miss requests
  if old[6].kind = EVENT | old[6].kind = PEND then
    bank[old[6].way] := result;
  endif;
  if old[6].kind = FETCH_ONLY then
    cover "FETCH queued behind a writeback of its flow"
      exists i: request_index_t do
        i < request_count & request[i].op = WRITEBACK & request[i].flow = old[6].event.flow
      endexists;
    send(FETCH, old[6].event.flow, 0);
  endif;
  if old[6].kind = FILL2 & old[6].victim_valid & result.dirty then
    send(WRITEBACK, old[6].victim_flow, result.seq);
  endif;

  -- UP: loop select and update
  if has_context(old[5]) then
    if same_context(old[5], old[6]) then
      input := result;
    elsif old[5].kind = PEND & old[5].fill_data then
      input.seq := old[5].fill_seq;
      input.dirty := false;
    else
      input := cd_context;
    endif;
    if old[5].kind = FILL2 then
      -- victim context as it leaves the line
      assert input.seq = applied[old[5].victim_flow] "victim writeback misses an update";
      if !input.dirty then
        assert memory[old[5].victim_flow] = input.seq "clean victim not held by the host";
      endif;
      result := input;
    else
      if old[5].kind = PEND & old[5].fill_data then
        assert old[5].fill_seq = applied[old[5].event.flow] "fill installs stale data";
      endif;
      apply(old[5].event, input, result);
    endif;
  else
    undefine result;
  endif;
  cd_context := next_cd;

  -- TR: tag read for the op that moves to TC
  if old[1].kind = EVENT then
    old[1].hit := false;
    for w: way_t do
      if tag[w].valid & tag[w].flow = old[1].event.flow then
        old[1].hit := true;
        old[1].way := w;
      endif;
    endfor;
  endif;
  if old[1].kind = FILL1 then
    -- victim: first invalid way, else the oldest, ties to the first
    victim_found := false;
    for w: way_t do
      if !victim_found & !tag[w].valid then victim := w; victim_found := true; endif;
    endfor;
    for w: way_t do
      if !victim_found & tag[w].age = 1 then victim := w; victim_found := true; endif;
    endfor;
    if !victim_found then victim := 0; endif;
    -- hand the victim to the second fill op, now in the issue register
    assert old[0].kind = FILL2 "second fill op not behind the first";
    old[0].way := victim;
    old[0].victim_valid := tag[victim].valid;
    if tag[victim].valid then
      old[0].victim_flow := tag[victim].flow;
    endif;
  endif;

  -- TC: tag compare, miss-entry CAM, replays
  captured := old[2];
  if old[2].kind = EVENT then
    event := old[2].event;
    found := false;
    for i: entry_t do
      if old_entry[i].busy & old_entry[i].flow = event.flow then found := true; e := i; endif;
    endfor;
    if !old[2].replayed & replay_has_flow(event.flow) then
      to_replay(event, NO_WAIT);
      clear_op(captured);
    elsif old[2].hit then
      assert !found "line and miss entry of one flow";
    elsif found & old_entry[e].draining then
      cover "event of a filling flow replayed" true;
      requeue(old[2].replayed, event, NO_WAIT);
      clear_op(captured);
    elsif old_waiting then
      requeue(old[2].replayed, event, NO_WAIT);
      clear_op(captured);
    elsif found then
      if entry[e].held.merge & event.merge then
        cover "event combined into the held event" true;
        entry[e].held.last := event.last;
      elsif old_free_slots = 0 then
        cover "append waits for a slot" true;
        requeue(old[2].replayed, event, WAIT_SLOT);
      else
        s := first_free_slot();
        slot_free[s] := false;
        undefine pending[s];
        word.event := entry[e].held;
        word.link := s;
        push_word(entry[e].tail, word);
        entry[e].tail := s;
        entry[e].held := event;
      endif;
      clear_op(captured);
    elsif old_free_entries = 0 | old_free_slots = 0 then
      cover "miss waits for an entry" old_free_entries = 0;
      requeue(old[2].replayed, event, WAIT_ENTRY);
      clear_op(captured);
    else
      for i: entry_t do
        if !entry[i].busy then e := i; endif;
      endfor;
      s := first_free_slot();
      slot_free[s] := false;
      undefine pending[s];
      entry[e].busy := true;
      entry[e].draining := false;
      entry[e].flow := event.flow;
      entry[e].head := s;
      entry[e].tail := s;
      entry[e].held := event;
      clear_op(captured);
      captured.kind := FETCH_ONLY;
      captured.event.flow := event.flow;
    endif;
  elsif old[2].kind = FILL1 then
    clear_op(captured);
  elsif old[2].kind = FILL2 then
    -- tag write of the whole set
    for w: way_t do
      if w = old[2].way then
        tag[w].valid := true;
        tag[w].flow := old[2].event.flow;
        tag[w].age := 0;
      elsif tag[w].valid then
        tag[w].age := 1;
      endif;
    endfor;
  elsif old[2].kind = PEND then
    found := false;
    for w: way_t do
      if tag[w].valid & tag[w].flow = old[2].event.flow then
        captured.way := w;
        found := true;
      endif;
    endfor;
    assert found "pending event without its line";
  endif;

  -- ISSUE: arbiter
  clear_op(issued);
  if fill_phase = FILL_SECOND then
    issued.kind := FILL2;
    issued.event.flow := entry[fill_entry].flow;
    fill_phase := FILL_DRAIN;
  elsif fill_phase = FILL_DRAIN then
    -- The drain works from the list as it stood at the start of the cycle.
    e := fill_entry;
    issued.kind := PEND;
    if old_entry[e].head != old_entry[e].tail then
      s := old_entry[e].head;
      word := pending[s];
      for i: push_index_t do
        if i < old_push_count & push[i].slot = s then word := push[i].word; endif;
      endfor;
      drain_read := true;
      issued.event := word.event;
      entry[e].head := word.link;
      slot_free[s] := true;
      undefine pending[s];
    else
      issued.event := old_entry[e].held;
      slot_free[old_entry[e].tail] := true;
      undefine pending[old_entry[e].tail];
      undefine entry[e];
      entry[e].busy := false;
      fill_phase := FILL_IDLE;
      undefine fill_entry;
    endif;
    if fill_first then
      issued.fill_data := true;
      issued.fill_seq := fill_seq;
      fill_first := false;
      undefine fill_seq;
    else
      issued.fill_data := false;
    endif;
  elsif port_valid & old_request_count < REQUEST_DEPTH then
    found := false;
    for i: entry_t do
      if entry[i].busy & entry[i].flow = port_flow then found := true; e := i; endif;
    endfor;
    assert found "fill of a flow without a miss entry";
    entry[e].draining := true;
    fill_entry := e;
    fill_phase := FILL_SECOND;
    fill_first := true;
    fill_seq := port_seq;
    issued.kind := FILL1;
    issued.event.flow := port_flow;
    port_valid := false;
    undefine port_flow;
    undefine port_seq;
  elsif old_replay_count > 0 then
    -- one replay between issue and TC at a time
    if !(exists i: stage_t do i <= 2 & old[i].kind = EVENT & old[i].replayed endexists)
       & (replay[0].wait = NO_WAIT
       | (replay[0].wait = WAIT_SLOT & old_free_slots > 0)
       | (replay[0].wait = WAIT_ENTRY & old_free_slots > 0 & old_free_entries > 0)) then
      issued.kind := EVENT;
      issued.event := replay[0].event;
      issued.replayed := true;
      for i: replay_index_t do
        if i + 1 < replay_count then replay[i] := replay[i + 1]; endif;
      endfor;
      replay_count := replay_count - 1;
      undefine replay[replay_count];
    endif;
  elsif new_event then
    accepted[ef] := accepted[ef] + 1;
    total := total + 1;
    issued.kind := EVENT;
    issued.replayed := false;
    issued.event.flow := ef;
    issued.event.first := accepted[ef];
    issued.event.last := accepted[ef];
    issued.event.merge := em;
  endif;
  if new_event then
    assert issued.kind = EVENT & issued.event.flow = ef & issued.event.first = accepted[ef]
      "event offered but not issued";
  endif;

  -- push queue writes in cycles that the drain leaves free
  if !drain_read & push_count > 0 then
    if !slot_free[push[0].slot] then
      pending[push[0].slot] := push[0].word;
    endif;
    for i: push_index_t do
      if i + 1 < push_count then push[i] := push[i + 1]; endif;
    endfor;
    push_count := push_count - 1;
    undefine push[push_count];
  endif;

  -- shift
  pipe[6] := old[5];
  pipe[5] := old[4];
  pipe[4] := old[3];
  pipe[3] := captured;
  pipe[2] := old[1];
  pipe[1] := old[0];
  pipe[0] := issued;
end;

-- STARTSTATE

-- Two of the flows start resident and clean, the second one filled last.
startstate "warm cache"
var i: 0..FLOWS;
begin
  for s: stage_t do clear_op(pipe[s]); endfor;
  undefine cd_context;
  undefine result;
  i := 0;
  for f: flow_t do
    memory[f] := 0;
    fetched[f] := false;
    accepted[f] := 0;
    applied[f] := 0;
    if i < RESIDENT then
      tag[i].valid := true;
      tag[i].flow := f;
      tag[i].age := RESIDENT - 1 - i;
      bank[i].seq := 0;
      bank[i].dirty := false;
    endif;
    i := i + 1;
  endfor;
  for w: way_t do
    if w >= RESIDENT then
      undefine tag[w];
      tag[w].valid := false;
      undefine bank[w];
    endif;
  endfor;
  for e: entry_t do
    undefine entry[e];
    entry[e].busy := false;
  endfor;
  for s: slot_t do
    slot_free[s] := true;
    undefine pending[s];
  endfor;
  undefine push;
  push_count := 0;
  undefine replay;
  replay_count := 0;
  fill_phase := FILL_IDLE;
  undefine fill_entry;
  fill_first := false;
  undefine fill_seq;
  port_valid := false;
  undefine port_flow;
  undefine port_seq;
  undefine request;
  request_count := 0;
  total := 0;
end;

-- RULES

-- Way 0 is valid from the start, so its flow stands in for the unused event argument.
rule "clock"
  !stalled()
==>
begin
  clock(false, tag[0].flow, false);
end;

ruleset f: flow_t; m: boolean do
  rule "clock with event"
    !stalled() & event_slot() & accepted[f] < EVENTS & total < TOTAL
  ==>
  begin
    clock(true, f, m);
  end;
end;

rule "host takes request"
  request_count > 0
==>
var f: flow_t;
begin
  f := request[0].flow;
  if request[0].op = FETCH then
    assert !fetched[f] "second FETCH of a flow";
    assert memory[f] = applied[f] "FETCH served ahead of a writeback of its flow";
    fetched[f] := true;
  else
    assert !fetched[f] "WRITEBACK of a flow being fetched";
    memory[f] := request[0].seq;
  endif;
  for i: request_index_t do
    if i + 1 < request_count then request[i] := request[i + 1]; endif;
  endfor;
  request_count := request_count - 1;
  undefine request[request_count];
end;

ruleset f: flow_t do
  rule "host sends fill"
    fetched[f] & !port_valid
  ==>
  begin
    fetched[f] := false;
    port_valid := true;
    port_flow := f;
    port_seq := memory[f];
  end;
end;

-- PROPERTIES

invariant "events applied once and slots returned when idle"
  quiescent() ->
    ((forall f: flow_t do applied[f] = accepted[f] endforall) & free_slots() = SLOTS);

invariant "every context reaches the line or the host"
  quiescent() ->
    forall f: flow_t do
      (exists w: way_t do tag[w].valid & tag[w].flow = f & bank[w].seq = applied[f] endexists)
      | (!(exists w: way_t do tag[w].valid & tag[w].flow = f endexists) & memory[f] = applied[f])
    endforall;

liveness "quiescent reachable"
  quiescent();
