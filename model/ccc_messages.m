-- CUT: one set of two ways, four flows, three miss entries, at most three core resets and two
-- flushes. Events are not limited. The pipeline, the pending lists and the merger are left out.
-- A context copy carries a freshness bit instead of a version. An applied event makes every other
-- copy of its flow stale. A core reset loses the block's copy, and the newest copy at the host
-- (the last writeback in the stream, else memory) becomes the fresh one.

const
  FLOWS: 4;
  WAYS: 2;
  ENTRIES: 3;
  PARKED: 2;                          -- pending events per miss entry
  STREAM: 4;                          -- requests in transit to the host
  FILLS: 7;                           -- fills held by the host
  RESETS: 3;
  FLUSHES: 2;

type
  flow_t: scalarset(FLOWS);
  way_t: scalarset(WAYS);
  entry_t: scalarset(ENTRIES);
  stream_index_t: 0..STREAM-1;
  fill_index_t: 0..FILLS-1;

  request_op_t: enum { FETCH, WRITEBACK, SYNC };
  fill_status_t: enum { DATA, SYNC_ANSWER };
  flush_t: enum { FLUSH_IDLE, FLUSH_WAIT, FLUSH_WALK };

  line_t: record
    valid: boolean;
    flow: flow_t;
    dirty: boolean;
    fresh: boolean;
  end;

  entry_rec_t: record
    busy: boolean;
    flow: flow_t;
    parked: 1..PARKED;
  end;

  epoch_t: 0..RESETS;

  request_t: record
    op: request_op_t;
    flow: flow_t;
    fresh: boolean;
    epoch: epoch_t;                   -- SYNC only
  end;

  fill_t: record
    valid: boolean;
    status: fill_status_t;
    flow: flow_t;
    fresh: boolean;
    as_memory: boolean;               -- no writeback stored since it was read
    epoch: epoch_t;                   -- SYNC answer only
  end;

var
  -- BLOCK
  line: array [way_t] of line_t;
  entry: array [entry_t] of entry_rec_t;
  synced: boolean;
  sync_due: boolean;
  flush: flush_t;
  walked: array [way_t] of boolean;
  resets: 0..RESETS;
  epoch: epoch_t;                     -- SYNC tag, kept through a core reset
  flushes: 0..FLUSHES;

  -- REQUEST STREAM, IN ORDER
  stream: array [stream_index_t] of request_t;
  stream_count: 0..STREAM;

  -- HOST
  memory_fresh: array [flow_t] of boolean;
  fill: array [fill_index_t] of fill_t;

-- HELPERS

function line_of(f: flow_t): boolean;
begin
  for w: way_t do
    if line[w].valid & line[w].flow = f then return true; endif;
  endfor;
  return false;
end;

function entry_of(f: flow_t): boolean;
begin
  for e: entry_t do
    if entry[e].busy & entry[e].flow = f then return true; endif;
  endfor;
  return false;
end;

function host_fresh(f: flow_t): boolean;
begin
  if memory_fresh[f] then return true; endif;
  for i: stream_index_t do
    if i < stream_count & stream[i].op = WRITEBACK & stream[i].flow = f & stream[i].fresh then
      return true;
    endif;
  endfor;
  return false;
end;

function busy_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].busy then n := n + 1; endif;
  endfor;
  return n;
end;

procedure send(op: request_op_t; f: flow_t; fresh: boolean);
begin
  assert stream_count < STREAM "request stream overflow";
  stream[stream_count].op := op;
  stream[stream_count].flow := f;
  stream[stream_count].fresh := fresh;
  undefine stream[stream_count].epoch;
  stream_count := stream_count + 1;
end;

procedure send_sync();
begin
  assert stream_count < STREAM "request stream overflow";
  stream[stream_count].op := SYNC;
  undefine stream[stream_count].flow;
  undefine stream[stream_count].fresh;
  stream[stream_count].epoch := epoch;
  stream_count := stream_count + 1;
end;

procedure pop_stream();
begin
  for i: stream_index_t do
    if i + 1 < stream_count then stream[i] := stream[i + 1]; endif;
  endfor;
  stream_count := stream_count - 1;
  undefine stream[stream_count];
end;

procedure add_fill(f: flow_t; fresh: boolean);
var placed: boolean;
begin
  placed := false;
  for i: fill_index_t do
    if !placed & !fill[i].valid then
      fill[i].valid := true;
      fill[i].status := DATA;
      fill[i].flow := f;
      fill[i].fresh := fresh;
      fill[i].as_memory := true;
      undefine fill[i].epoch;
      placed := true;
    endif;
  endfor;
  assert placed "host fill store overflow";
end;

procedure add_sync_answer(tag: epoch_t);
var placed: boolean;
begin
  placed := false;
  for i: fill_index_t do
    if !placed & !fill[i].valid then
      fill[i].valid := true;
      fill[i].status := SYNC_ANSWER;
      fill[i].epoch := tag;
      placed := true;
    endif;
  endfor;
  assert placed "host fill store overflow";
end;

procedure clear_fill(i: fill_index_t);
begin
  undefine fill[i];
  fill[i].valid := false;
end;

-- An update of the owner's copy makes every other copy of the flow stale.
procedure stale_others(f: flow_t);
begin
  memory_fresh[f] := false;
  for i: stream_index_t do
    if i < stream_count & stream[i].op = WRITEBACK & stream[i].flow = f then
      stream[i].fresh := false;
    endif;
  endfor;
  for i: fill_index_t do
    if fill[i].valid & fill[i].status = DATA & fill[i].flow = f then
      fill[i].fresh := false;
    endif;
  endfor;
end;

procedure apply_event(w: way_t);
begin
  assert line[w].fresh "event applied to a stale line";
  line[w].dirty := true;
  stale_others(line[w].flow);
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].busy := false;
end;

procedure free_line(w: way_t);
begin
  undefine line[w];
  line[w].valid := false;
end;

-- STARTSTATE

startstate "power up"
begin
  for w: way_t do free_line(w); endfor;
  for e: entry_t do free_entry(e); endfor;
  for i: fill_index_t do clear_fill(i); endfor;
  for i: stream_index_t do undefine stream[i]; endfor;
  for f: flow_t do memory_fresh[f] := true; endfor;
  for w: way_t do walked[w] := false; endfor;
  stream_count := 0;
  synced := false;
  sync_due := true;
  flush := FLUSH_IDLE;
  resets := 0;
  epoch := 0;
  flushes := 0;
end;

-- BLOCK: EVENTS

ruleset f: flow_t do
  rule "event hits"
    synced & flush = FLUSH_IDLE & line_of(f)
  ==>
  begin
    for w: way_t do
      if line[w].valid & line[w].flow = f then apply_event(w); endif;
    endfor;
  end;

  rule "event joins pending list"
    synced & flush = FLUSH_IDLE & !line_of(f)
    & (exists e: entry_t do entry[e].busy & entry[e].flow = f & entry[e].parked < PARKED endexists)
  ==>
  begin
    for e: entry_t do
      if entry[e].busy & entry[e].flow = f then
        entry[e].parked := entry[e].parked + 1;
      endif;
    endfor;
  end;

  ruleset e: entry_t do
    rule "event misses and fetches"
      synced & flush = FLUSH_IDLE & !line_of(f) & !entry_of(f) & !entry[e].busy
      & stream_count < STREAM
    ==>
    begin
      entry[e].busy := true;
      entry[e].flow := f;
      entry[e].parked := 1;
      send(FETCH, f, false);
      undefine stream[stream_count - 1].fresh;
    end;
  end;
end;

-- BLOCK: FILLS

ruleset i: fill_index_t do
  rule "fill discarded before SYNC answer"
    fill[i].valid & !synced
    & (fill[i].status = DATA | sync_due | fill[i].epoch != epoch)
  ==>
  begin
    cover "answer to an earlier SYNC discarded" fill[i].status = SYNC_ANSWER & !sync_due;
    cover "fill of a fetch sent before a reset discarded" fill[i].status = DATA;
    clear_fill(i);
  end;

  rule "SYNC answered"
    fill[i].valid & fill[i].status = SYNC_ANSWER & !synced & !sync_due & fill[i].epoch = epoch
  ==>
  begin
    clear_fill(i);
    synced := true;
  end;

  rule "SYNC answer while synced"
    fill[i].valid & fill[i].status = SYNC_ANSWER & synced
  ==>
  begin
    error "SYNC answer while synced";
  end;

  ruleset w: way_t do
    rule "fill installs"
      fill[i].valid & fill[i].status = DATA & synced
      & (!line[w].valid | (forall v: way_t do line[v].valid endforall))
      & stream_count < STREAM
    ==>
    var f: flow_t;
    begin
      f := fill[i].flow;
      assert entry_of(f) "fill of a flow without a miss entry";
      assert !line_of(f) "fill of a flow that has a line";
      assert fill[i].fresh "fill installs stale data";

      -- victim
      if line[w].valid then
        if line[w].dirty then
          send(WRITEBACK, line[w].flow, line[w].fresh);
        else
          assert host_fresh(line[w].flow) "clean victim not held by the host";
        endif;
      endif;

      line[w].valid := true;
      line[w].flow := f;
      line[w].dirty := false;
      line[w].fresh := true;
      clear_fill(i);

      -- drain
      for e: entry_t do
        if entry[e].busy & entry[e].flow = f then free_entry(e); endif;
      endfor;
      apply_event(w);
    end;
  end;
end;

-- BLOCK: RESET AND FLUSH

rule "core reset"
  resets < RESETS
==>
var found: boolean;
    newest: stream_index_t;
begin
  resets := resets + 1;
  epoch := epoch + 1;

  -- The newest copy at the host becomes the flow's context.
  for f: flow_t do
    if !host_fresh(f) then
      found := false;
      for i: stream_index_t do
        if i < stream_count & stream[i].op = WRITEBACK & stream[i].flow = f then
          newest := i;
          found := true;
        endif;
      endfor;
      if found then
        stream[newest].fresh := true;
      else
        memory_fresh[f] := true;
        for i: fill_index_t do
          if fill[i].valid & fill[i].status = DATA & fill[i].flow = f & fill[i].as_memory then
            fill[i].fresh := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  for w: way_t do free_line(w); endfor;
  for e: entry_t do free_entry(e); endfor;
  for w: way_t do walked[w] := false; endfor;
  flush := FLUSH_IDLE;
  synced := false;
  sync_due := true;
end;

rule "SYNC sent"
  sync_due & stream_count < STREAM
==>
begin
  send_sync();
  sync_due := false;
end;

rule "flush requested"
  synced & flush = FLUSH_IDLE & flushes < FLUSHES
==>
begin
  flushes := flushes + 1;
  flush := FLUSH_WAIT;
end;

rule "flush walk starts"
  flush = FLUSH_WAIT & busy_entries() = 0
==>
begin
  flush := FLUSH_WALK;
end;

ruleset w: way_t do
  rule "flush walk step"
    flush = FLUSH_WALK & !walked[w] & stream_count < STREAM
  ==>
  begin
    if line[w].valid & line[w].dirty then
      cover "flush writes back a dirty line" true;
      send(WRITEBACK, line[w].flow, line[w].fresh);
      line[w].dirty := false;
    endif;
    walked[w] := true;
  end;
end;

rule "flush ends"
  flush = FLUSH_WALK & (forall w: way_t do walked[w] endforall)
==>
begin
  for f: flow_t do
    assert line_of(f) -> host_fresh(f) "flush ends with a context not sent";
  endfor;
  for w: way_t do
    assert !(line[w].valid & line[w].dirty) "flush ends with a dirty line";
    walked[w] := false;
  endfor;
  flush := FLUSH_IDLE;
end;

-- HOST

rule "host serves FETCH"
  stream_count > 0 & stream[0].op = FETCH
==>
var f: flow_t;
begin
  f := stream[0].flow;
  assert !(exists i: fill_index_t do
             fill[i].valid & fill[i].status = DATA & fill[i].flow = f endexists)
    "second FETCH of a flow while one is outstanding";
  assert !(exists i: stream_index_t do
             i > 0 & i < stream_count & stream[i].op = WRITEBACK & stream[i].flow = f endexists)
    "FETCH served ahead of a writeback of its flow";
  add_fill(f, memory_fresh[f]);
  pop_stream();
end;

rule "host stores WRITEBACK"
  stream_count > 0 & stream[0].op = WRITEBACK
==>
var f: flow_t;
begin
  f := stream[0].flow;
  assert !(exists i: fill_index_t do
             fill[i].valid & fill[i].status = DATA & fill[i].flow = f endexists)
    "WRITEBACK of a flow whose fetch is outstanding";
  cover "WRITEBACK stored ahead of a FETCH of its flow"
    exists i: stream_index_t do
      i > 0 & i < stream_count & stream[i].op = FETCH & stream[i].flow = f
    endexists;
  memory_fresh[f] := stream[0].fresh;
  for i: fill_index_t do
    if fill[i].valid & fill[i].status = DATA & fill[i].flow = f then
      fill[i].as_memory := false;
    endif;
  endfor;
  pop_stream();
end;

-- The fill stream is in order, so the answer follows every fill that the host sent before it.
rule "host answers SYNC"
  stream_count > 0 & stream[0].op = SYNC & (forall i: fill_index_t do !fill[i].valid endforall)
==>
begin
  add_sync_answer(stream[0].epoch);
  pop_stream();
end;

ruleset i: fill_index_t do
  rule "host cancels fetch behind SYNC"
    stream_count > 0 & stream[0].op = SYNC & fill[i].valid & fill[i].status = DATA
  ==>
  begin
    cover "fetch cancelled behind a SYNC" true;
    clear_fill(i);
  end;
end;

-- PROPERTIES

invariant "one owner"
  forall f: flow_t do
    (forall v: way_t do forall w: way_t do
       (v != w & line[v].valid & line[w].valid) -> line[v].flow != line[w].flow
     endforall endforall)
    & (line_of(f) -> !entry_of(f))
    & (forall w: way_t do (line[w].valid & line[w].flow = f) -> line[w].fresh endforall)
    & (!line_of(f) -> host_fresh(f))
  endforall;

liveness "quiescent reachable"
  synced & flush = FLUSH_IDLE & busy_entries() = 0 & stream_count = 0
  & (forall i: fill_index_t do !fill[i].valid endforall);
