-- blocks 0 and 1 share header line 0, block 2 is alone in line 1, and both
-- lines map to the one buffer row, so every merge of the other line conflicts

const
  BLOCK_COUNT: 3;
  WRITE_COUNT: 3;
  QUEUE_DEPTH: 2;
  RETRY_DEPTH: 1;
  TRACKER_ENTRIES: 1;
  INTAKE_SLOTS: 2;
  WRITEOUT_SLOTS: 2;
  HEADER_CREDITS: 1;
  BLOCK_CREDITS: 2;
  REPORT_DEPTH: 2;

  -- 0 checks the design. Faults seeded for the checker to find:
  --   1 claimed report sets committed
  --   2 pop drops against a claimed report
  --   3 hit on a sent header changes nothing
  --   4 committed block dispatched again
  --   5 retire before the last beat
  --   6 flush without header credits
  --   7 snoop cancels nothing
  FAULT: 0;

type
  block: 0..BLOCK_COUNT-1;
  line: 0..1;
  nibble: 0..1;
  code: 0..2;

  -- memory data holds a header code, or 3 while a 2:1 block is half written
  format: 0..3;
  version: 0..WRITE_COUNT;
  entry: 0..TRACKER_ENTRIES-1;
  wslot: 0..WRITEOUT_SLOTS-1;
  beat_count: 0..BLOCK_CREDITS;

  render_write: record
    active: boolean;
    shader: boolean;
    written: code;
    hit: boolean;
    hit_code: code;
  end;

  memory_block: record
    data: format;
    ver: version;
    hdr: code;
  end;

  rebuild_stage: enum {absent, dispatched, reading, ready, encoded};

  rebuild: record
    stage: rebuild_stage;
    cancelled: boolean;
    need: version;
    ver: version;
    header: code;
    ratio: code;
  end;

  beat_group: record
    pipe: beat_count;
    port: beat_count;
    ratio: code;
    ver: version;
    ahead: boolean;
  end;

  report_kind: enum {commit, skip, drop};

  report: record
    kind: report_kind;
    target: block;
    ratio: code;
    claimed: boolean;
  end;

  block_state: enum {idle, flight, cancelled, committed};

  tracker_entry: record
    valid: boolean;
    line: line;
    state: array[nibble] of block_state;
    ratio: array[nibble] of code;
  end;

  buffer_row: record
    valid: boolean;
    line: line;
    hdr: array[nibble] of code;
  end;

  slot_state: enum {free, waiting, sent, landed};

  writeout: record
    state: slot_state;
    line: line;
    hdr: array[nibble] of code;
    ahead: array[nibble] of boolean;
  end;

  decision: enum {take_drop, take_retry, take_dispatch};

  flush_state: enum {flush_none, flush_waiting, flush_done};

var
  writes_left: 0..WRITE_COUNT;
  render: array[block] of render_write;
  invalidations: array[block] of 0..WRITE_COUNT;
  snooped: array[block] of version;
  memory: array[block] of memory_block;
  render_owns: array[block] of boolean;
  last_read: array[block] of version;

  queue: array[0..QUEUE_DEPTH-1] of block;
  queue_count: 0..QUEUE_DEPTH;
  retry: array[0..RETRY_DEPTH-1] of block;
  retry_count: 0..RETRY_DEPTH;
  flush: flush_state;

  tracker: array[entry] of tracker_entry;
  rebuilds: array[block] of rebuild;
  output_queue: array[0..INTAKE_SLOTS-1] of block;
  output_count: 0..INTAKE_SLOTS;
  reports: array[0..REPORT_DEPTH-1] of report;
  report_count: 0..REPORT_DEPTH;
  credits: beat_count;
  beats: array[block] of beat_group;

  row: buffer_row;
  slots: array[wslot] of writeout;
  header_credits: 0..HEADER_CREDITS;

-- addressing

function line_of(b: block): line;
begin
  return b / 2;
end;

function nibble_of(b: block): nibble;
begin
  return b % 2;
end;

function has_block(l: line; n: nibble): boolean;
begin
  return l * 2 + n < BLOCK_COUNT;
end;

function block_at(l: line; n: nibble): block;
begin
  return l * 2 + n;
end;

-- two beats for 2:1 and one for 4:1, half of the real counts
function beats_of(ratio: code): beat_count;
begin
  if ratio = 1 then
    return 2;
  endif;
  return 1;
end;

-- clearing records

procedure clear_render(b: block);
begin
  render[b].active := false;
  undefine render[b].shader;
  undefine render[b].written;
  undefine render[b].hit;
  undefine render[b].hit_code;
end;

procedure clear_rebuild(b: block);
begin
  rebuilds[b].stage := absent;
  undefine rebuilds[b].cancelled;
  undefine rebuilds[b].need;
  undefine rebuilds[b].ver;
  undefine rebuilds[b].header;
  undefine rebuilds[b].ratio;
end;

procedure clear_beats(b: block);
begin
  beats[b].pipe := 0;
  beats[b].port := 0;
  undefine beats[b].ratio;
  undefine beats[b].ver;
  undefine beats[b].ahead;
end;

procedure clear_entry(e: entry);
begin
  tracker[e].valid := false;
  undefine tracker[e].line;
  for n: nibble do
    undefine tracker[e].state[n];
    undefine tracker[e].ratio[n];
  endfor;
end;

procedure clear_row();
begin
  row.valid := false;
  undefine row.line;
  for n: nibble do
    undefine row.hdr[n];
  endfor;
end;

procedure clear_slot(s: wslot);
begin
  slots[s].state := free;
  undefine slots[s].line;
  for n: nibble do
    undefine slots[s].hdr[n];
    undefine slots[s].ahead[n];
  endfor;
end;

-- lookups

function tracked(b: block): boolean;
begin
  return exists e: entry do tracker[e].valid & tracker[e].line = line_of(b) endexists;
end;

function entry_of(b: block): entry;
begin
  for e: entry do
    if tracker[e].valid & tracker[e].line = line_of(b) then
      return e;
    endif;
  endfor;
  error "block has no tracker entry";
end;

function state_of(b: block): block_state;
begin
  if tracked(b) then
    return tracker[entry_of(b)].state[nibble_of(b)];
  endif;
  return idle;
end;

function claimed(b: block): boolean;
begin
  return exists i: 0..REPORT_DEPTH-1 do
    i < report_count & reports[i].target = b & reports[i].kind = commit & reports[i].claimed
  endexists;
end;

function in_row(b: block): boolean;
begin
  return row.valid & row.line = line_of(b) & row.hdr[nibble_of(b)] != 0;
end;

-- a sent header that a snoop has answered is kept for the write but no
-- longer counts as pending
function in_slot(s: wslot; b: block): boolean;
begin
  if slots[s].state = free | slots[s].line != line_of(b) | slots[s].hdr[nibble_of(b)] = 0 then
    return false;
  endif;
  return slots[s].state = waiting | FAULT = 3 | !slots[s].ahead[nibble_of(b)];
end;

function pending_places(b: block): 0..4;
var count: 0..4;
begin
  count := 0;
  if state_of(b) = committed then
    count := count + 1;
  endif;
  if in_row(b) then
    count := count + 1;
  endif;
  for s: wslot do
    if in_slot(s, b) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function held(b: block): boolean;
begin
  return rebuilds[b].stage != absent;
end;

function intake_used(): 0..BLOCK_COUNT;
var count: 0..BLOCK_COUNT;
begin
  count := 0;
  for b: block do
    if rebuilds[b].stage = dispatched | rebuilds[b].stage = reading | rebuilds[b].stage = ready then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function occupied_slots(): 0..WRITEOUT_SLOTS;
var count: 0..WRITEOUT_SLOTS;
begin
  count := 0;
  for s: wslot do
    if slots[s].state != free then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function free_slot(): wslot;
begin
  for s: wslot do
    if slots[s].state = free then
      return s;
    endif;
  endfor;
  error "reserve broken: no free write-out slot";
end;

function beats_out(): 0..BLOCK_COUNT * BLOCK_CREDITS;
var count: 0..BLOCK_COUNT * BLOCK_CREDITS;
begin
  count := 0;
  for b: block do
    count := count + beats[b].pipe + beats[b].port;
  endfor;
  return count;
end;

function sent_headers(): 0..WRITEOUT_SLOTS;
var count: 0..WRITEOUT_SLOTS;
begin
  count := 0;
  for s: wslot do
    if slots[s].state = sent | slots[s].state = landed then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function writes_ahead(b: block): boolean;
begin
  if beats[b].pipe + beats[b].port > 0 & beats[b].ahead then
    return true;
  endif;
  return exists s: wslot do
    slots[s].state = sent & slots[s].line = line_of(b) & slots[s].ahead[nibble_of(b)]
  endexists;
end;

function decide(b: block): decision;
begin
  if state_of(b) = cancelled then
    return take_retry;
  endif;
  if FAULT != 2 & claimed(b) then
    return take_retry;
  endif;
  if FAULT = 4 & state_of(b) = committed then
    return take_dispatch;
  endif;
  if state_of(b) = flight | pending_places(b) > 0 then
    return take_drop;
  endif;
  return take_dispatch;
end;

-- the rebuild that a duplicate is dropped against must have read every
-- render write snooped so far, else the dropped write is never rebuilt
function drop_is_covered(b: block): boolean;
begin
  if rebuilds[b].stage = dispatched then
    return true;
  endif;
  if rebuilds[b].stage = reading then
    return rebuilds[b].need = snooped[b];
  endif;
  return last_read[b] = snooped[b];
end;

function memory_agrees(b: block): boolean;
begin
  return memory[b].data = memory[b].hdr & memory[b].ver = snooped[b];
end;

function quiet(b: block): boolean;
begin
  return !render[b].active & !held(b) & beats[b].pipe + beats[b].port = 0
         & pending_places(b) = 0 & state_of(b) != flight & state_of(b) != cancelled;
end;

function drained(): boolean;
begin
  return queue_count = 0 & retry_count = 0 & report_count = 0 & output_count = 0
         & !row.valid & occupied_slots() = 0 & flush != flush_waiting
         & (forall e: entry do !tracker[e].valid endforall)
         & (forall b: block do quiet(b) & invalidations[b] = 0 endforall);
end;

-- queues

procedure push_queue(b: block);
begin
  queue[queue_count] := b;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure pop_retry(i: 0..RETRY_DEPTH-1);
begin
  for k: 0..RETRY_DEPTH-1 do
    if k >= i & k + 1 < retry_count then
      retry[k] := retry[k + 1];
    endif;
  endfor;
  retry_count := retry_count - 1;
  undefine retry[retry_count];
end;

procedure push_report(kind: report_kind; b: block; ratio: code);
begin
  reports[report_count].kind := kind;
  reports[report_count].target := b;
  reports[report_count].ratio := ratio;
  reports[report_count].claimed := false;
  report_count := report_count + 1;
end;

procedure pop_report();
begin
  for i: 0..REPORT_DEPTH-1 do
    if i + 1 < report_count then
      reports[i] := reports[i + 1];
    endif;
  endfor;
  report_count := report_count - 1;
  undefine reports[report_count];
end;

procedure pop_output();
begin
  for i: 0..INTAKE_SLOTS-1 do
    if i + 1 < output_count then
      output_queue[i] := output_queue[i + 1];
    endif;
  endfor;
  output_count := output_count - 1;
  undefine output_queue[output_count];
end;

-- pop decision and dispatch

procedure dispatch(b: block);
var e: entry;
    found: boolean;
begin
  assert !held(b) "two rebuilds of one block";
  if tracked(b) then
    e := entry_of(b);
  else
    found := false;
    for k: entry do
      if !found & !tracker[k].valid then
        e := k;
        found := true;
      endif;
    endfor;
    assert found "dispatch without a tracker entry";
    tracker[e].valid := true;
    tracker[e].line := line_of(b);
    for n: nibble do
      tracker[e].state[n] := idle;
    endfor;
  endif;
  tracker[e].state[nibble_of(b)] := flight;
  undefine tracker[e].ratio[nibble_of(b)];
  rebuilds[b].stage := dispatched;
  rebuilds[b].cancelled := false;
end;

function can_dispatch(b: block): boolean;
begin
  if intake_used() >= INTAKE_SLOTS then
    return false;
  endif;
  return tracked(b) | exists e: entry do !tracker[e].valid endexists;
end;

procedure check_drop(b: block);
begin
  assert drop_is_covered(b) "duplicate dropped against a rebuild that misses a later write";
end;

-- render backend

startstate
begin
  writes_left := WRITE_COUNT;
  for b: block do
    clear_render(b);
    invalidations[b] := 0;
    snooped[b] := 0;
    memory[b].data := 0;
    memory[b].ver := 0;
    memory[b].hdr := 0;
    render_owns[b] := false;
    last_read[b] := 0;
    clear_rebuild(b);
    clear_beats(b);
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    undefine queue[i];
  endfor;
  queue_count := 0;
  for i: 0..RETRY_DEPTH-1 do
    undefine retry[i];
  endfor;
  retry_count := 0;
  flush := flush_none;
  for e: entry do
    clear_entry(e);
  endfor;
  for i: 0..INTAKE_SLOTS-1 do
    undefine output_queue[i];
  endfor;
  output_count := 0;
  for i: 0..REPORT_DEPTH-1 do
    undefine reports[i];
  endfor;
  report_count := 0;
  credits := BLOCK_CREDITS;
  clear_row();
  for s: wslot do
    clear_slot(s);
  endfor;
  header_credits := HEADER_CREDITS;
end;

-- the snoop is taken at its ordering point in one step, which the pipeline
-- model checks against the cycle-by-cycle design
ruleset b: block; shader: boolean; written: code do
  rule "render write snooped"
    writes_left > 0 & !render[b].active & (!shader | written = 0)
  ==>
  var hit: boolean;
      hit_code: code;
      sources: 0..4;
      e: entry;
      n: nibble;
      s: wslot;
      empty: boolean;
  begin
    hit := false;
    hit_code := 0;
    sources := 0;
    n := nibble_of(b);
    writes_left := writes_left - 1;
    snooped[b] := snooped[b] + 1;

    -- slice cancels an uncommitted block
    if held(b) & FAULT != 7 then
      rebuilds[b].cancelled := true;
    endif;

    -- tracker, with commit reports still on their way
    if tracked(b) then
      e := entry_of(b);
      if tracker[e].state[n] = flight & claimed(b) then
        -- an earlier snoop already answered from this report
      elsif tracker[e].state[n] = flight then
        for i: 0..REPORT_DEPTH-1 do
          if i < report_count & reports[i].target = b & reports[i].kind = commit & !reports[i].claimed then
            hit := true;
            hit_code := reports[i].ratio;
            sources := sources + 1;
            reports[i].claimed := true;
            cover "hit answered from a commit report on its way" true;
          endif;
        endfor;
        if !hit & FAULT != 7 then
          tracker[e].state[n] := cancelled;
          cover "snoop cancels a rebuild" held(b);
        endif;
      elsif tracker[e].state[n] = committed then
        hit := true;
        hit_code := tracker[e].ratio[n];
        sources := sources + 1;
        cover "hit in the tracker" true;
        tracker[e].state[n] := idle;
        undefine tracker[e].ratio[n];
      endif;
    endif;

    -- header buffer moves the rest of the line out
    if in_row(b) then
      hit := true;
      hit_code := row.hdr[n];
      sources := sources + 1;
      row.hdr[n] := 0;
      cover "hit in the buffer moves the line out" true;
      empty := forall k: nibble do row.hdr[k] = 0 endforall;
      if !empty then
        s := free_slot();
        slots[s].state := waiting;
        slots[s].line := row.line;
        for k: nibble do
          slots[s].hdr[k] := row.hdr[k];
          slots[s].ahead[k] := false;
        endfor;
      endif;
      clear_row();
    endif;

    -- write-out slots
    for k: wslot do
      if in_slot(k, b) then
        hit := true;
        hit_code := slots[k].hdr[n];
        sources := sources + 1;
        if slots[k].state = waiting then
          cover "hit on a waiting write-out" true;
          slots[k].hdr[n] := 0;
          if forall j: nibble do slots[k].hdr[j] = 0 endforall then
            clear_slot(k);
          endif;
        else
          cover "hit on a header already sent" true;
          slots[k].ahead[n] := true;
        endif;
      endif;
    endfor;

    assert sources <= 1 "pending header found in two places";

    -- walker writes already under way are ordered ahead of this write
    if beats[b].pipe + beats[b].port > 0 then
      beats[b].ahead := true;
    endif;

    render[b].active := true;
    render[b].shader := shader;
    render[b].written := written;
    render[b].hit := hit;
    render[b].hit_code := hit_code;
    if hit then
      render_owns[b] := true;
    endif;
    if shader then
      invalidations[b] := invalidations[b] + 1;
    endif;
  endrule;
endruleset;

ruleset b: block do
  rule "render write lands"
    render[b].active & !writes_ahead(b)
  ==>
  var expected: code;
  begin
    if render[b].hit then
      expected := render[b].hit_code;
    else
      expected := memory[b].hdr;
    endif;
    assert memory[b].data = expected "render backend decodes the block with the wrong header";
    assert memory[b].ver + 1 = snooped[b] "render backend finds stale data";
    memory[b].data := render[b].written;
    memory[b].hdr := render[b].written;
    memory[b].ver := snooped[b];
    clear_render(b);
  endrule;

  rule "invalidation queued"
    invalidations[b] > 0 & queue_count < QUEUE_DEPTH & flush != flush_waiting
  ==>
  begin
    invalidations[b] := invalidations[b] - 1;
    push_queue(b);
  endrule;
endruleset;

rule "flush requested"
  flush = flush_none
==>
begin
  flush := flush_waiting;
end;

rule "flush accepted"
  flush = flush_waiting & queue_count = 0 & retry_count = 0 & !row.valid
  & (forall e: entry do !tracker[e].valid endforall)
  & (forall b: block do beats[b].pipe = 0 endforall)
  & (FAULT = 6 | forall s: wslot do slots[s].state = free endforall)
==>
begin
  for b: block do
    if !render[b].active then
      assert beats[b].port = 0 & memory_agrees(b) "flush completes with memory out of step";
    endif;
  endfor;
  flush := flush_done;
  cover "flush accepted" true;
end;

-- walk sequencer

rule "pop queue"
  queue_count > 0
  & (decide(queue[0]) = take_drop
     | (decide(queue[0]) = take_retry & retry_count < RETRY_DEPTH)
     | (decide(queue[0]) = take_dispatch & can_dispatch(queue[0])))
==>
var b: block;
begin
  b := queue[0];
  pop_queue();
  switch decide(b)
  case take_drop:
    check_drop(b);
    cover "duplicate dropped" true;
  case take_retry:
    cover "entry set aside for retry" true;
    retry[retry_count] := b;
    retry_count := retry_count + 1;
  case take_dispatch:
    dispatch(b);
  endswitch;
end;

ruleset i: 0..RETRY_DEPTH-1 do
  rule "pop retry"
    i < retry_count & decide(retry[i]) != take_retry
    & (decide(retry[i]) = take_drop | can_dispatch(retry[i]))
  ==>
  var b: block;
  begin
    b := retry[i];
    pop_retry(i);
    if decide(b) = take_drop then
      check_drop(b);
    else
      dispatch(b);
    endif;
  endrule;
endruleset;

-- slice

ruleset b: block do
  rule "read issued"
    rebuilds[b].stage = dispatched
  ==>
  begin
    rebuilds[b].stage := reading;
    rebuilds[b].need := snooped[b];
  endrule;

  rule "read returns"
    rebuilds[b].stage = reading & memory[b].ver >= rebuilds[b].need
  ==>
  begin
    assert memory[b].data = memory[b].hdr "read returns data that its header does not describe";
    rebuilds[b].stage := ready;
    rebuilds[b].ver := memory[b].ver;
    rebuilds[b].header := memory[b].hdr;
    last_read[b] := memory[b].ver;
  endrule;
endruleset;

ruleset b: block; ratio: code do
  rule "encoded"
    rebuilds[b].stage = ready & (rebuilds[b].header = 0 | ratio = 0)
    & (ratio = 0 -> report_count < REPORT_DEPTH)
    & (ratio != 0 -> output_count < INTAKE_SLOTS)
  ==>
  begin
    if ratio = 0 then
      push_report(skip, b, 0);
      clear_rebuild(b);
    else
      rebuilds[b].stage := encoded;
      rebuilds[b].ratio := ratio;
      output_queue[output_count] := b;
      output_count := output_count + 1;
    endif;
  endrule;
endruleset;

rule "commit or drop"
  output_count > 0 & report_count < REPORT_DEPTH
  & (rebuilds[output_queue[0]].cancelled | credits >= beats_of(rebuilds[output_queue[0]].ratio))
==>
var b: block;
begin
  b := output_queue[0];
  pop_output();
  if rebuilds[b].cancelled then
    push_report(drop, b, 0);
  else
    assert rebuilds[b].ver = snooped[b] "commit of data older than a snooped write";
    assert beats[b].pipe + beats[b].port = 0 "second commit of a block while its beats are under way";
    credits := credits - beats_of(rebuilds[b].ratio);
    beats[b].pipe := beats_of(rebuilds[b].ratio);
    beats[b].port := 0;
    beats[b].ratio := rebuilds[b].ratio;
    beats[b].ver := rebuilds[b].ver;
    beats[b].ahead := false;
    render_owns[b] := false;
    push_report(commit, b, rebuilds[b].ratio);
  endif;
  clear_rebuild(b);
end;

-- write combiner and L2

ruleset b: block do
  rule "beat leaves east port"
    beats[b].pipe > 0
  ==>
  begin
    beats[b].pipe := beats[b].pipe - 1;
    beats[b].port := beats[b].port + 1;
  endrule;

  rule "beat lands"
    beats[b].port > 0
  ==>
  begin
    assert beats[b].ver = memory[b].ver "walker beat lands after a later render write";
    beats[b].port := beats[b].port - 1;
    credits := credits + 1;
    if beats[b].pipe + beats[b].port = 0 then
      memory[b].data := beats[b].ratio;
      clear_beats(b);
    else
      memory[b].data := 3;
      cover "2:1 block half written" true;
    endif;
  endrule;
endruleset;

ruleset s: wslot do
  rule "header sent"
    slots[s].state = waiting & header_credits > 0
  ==>
  var b: block;
  begin
    for n: nibble do
      if has_block(slots[s].line, n) & slots[s].hdr[n] != 0 then
        b := block_at(slots[s].line, n);
        assert beats[b].pipe = 0 "header sent before its block's last beat";
        assert !render_owns[b] "walker writes a header that a hit gave to the render backend";
      endif;
    endfor;
    header_credits := header_credits - 1;
    slots[s].state := sent;
  endrule;

  rule "header lands"
    slots[s].state = sent
    & forall n: nibble do
        !has_block(slots[s].line, n) | slots[s].hdr[n] = 0 | beats[block_at(slots[s].line, n)].port = 0
      endforall
  ==>
  var b: block;
  begin
    for n: nibble do
      if has_block(slots[s].line, n) & slots[s].hdr[n] != 0 then
        b := block_at(slots[s].line, n);
        assert memory[b].data = slots[s].hdr[n] "header lands on data it does not describe";
        memory[b].hdr := slots[s].hdr[n];
      endif;
    endfor;
    slots[s].state := landed;
  endrule;

  rule "header credit returns"
    slots[s].state = landed
  ==>
  begin
    clear_slot(s);
    header_credits := header_credits + 1;
  endrule;
endruleset;

-- order tracker

rule "report received"
  report_count > 0
==>
var b: block;
    e: entry;
    n: nibble;
begin
  b := reports[0].target;
  n := nibble_of(b);
  assert tracked(b) "report for an untracked block";
  e := entry_of(b);
  switch reports[0].kind
  case commit:
    assert tracker[e].state[n] = flight "commit report for a block not in flight";
    if reports[0].claimed & FAULT != 1 then
      tracker[e].state[n] := idle;
    else
      tracker[e].state[n] := committed;
      tracker[e].ratio[n] := reports[0].ratio;
    endif;
  case skip:
    assert tracker[e].state[n] = flight | tracker[e].state[n] = cancelled "skip report for a block not in flight";
    tracker[e].state[n] := idle;
  case drop:
    assert tracker[e].state[n] = cancelled "drop report for a block not cancelled";
    tracker[e].state[n] := idle;
  endswitch;
  pop_report();
end;

-- the retire waits for every committed block's last beat to pass the east
-- port, which the design gets from its 8-cycle rule
ruleset e: entry do
  rule "tracker entry retires"
    tracker[e].valid
    & (forall n: nibble do tracker[e].state[n] != flight & tracker[e].state[n] != cancelled endforall)
    & (forall n: nibble do
         FAULT = 5 | !has_block(tracker[e].line, n) | tracker[e].state[n] != committed
         | beats[block_at(tracker[e].line, n)].pipe = 0
       endforall)
    & ((forall n: nibble do tracker[e].state[n] = idle endforall)
       | (row.valid & row.line = tracker[e].line)
       | (!row.valid & occupied_slots() < WRITEOUT_SLOTS))
  ==>
  begin
    if exists n: nibble do tracker[e].state[n] = committed endexists then
      if !row.valid then
        row.valid := true;
        row.line := tracker[e].line;
        for n: nibble do
          row.hdr[n] := 0;
        endfor;
      endif;
      for n: nibble do
        if tracker[e].state[n] = committed then
          row.hdr[n] := tracker[e].ratio[n];
        endif;
      endfor;
    endif;
    clear_entry(e);
  endrule;
endruleset;

-- header buffer write-out, for a conflict, age, the reserve or a flush
rule "buffer line written out"
  row.valid
==>
var s: wslot;
begin
  s := free_slot();
  slots[s].state := waiting;
  slots[s].line := row.line;
  for n: nibble do
    slots[s].hdr[n] := row.hdr[n];
    slots[s].ahead[n] := false;
  endfor;
  clear_row();
end;

rule "at rest"
  drained() & writes_left = 0 & flush != flush_none
==>
begin
end;

-- properties

invariant "one rebuild per block, known to the tracker"
  forall b: block do
    held(b) -> ((state_of(b) = flight & !rebuilds[b].cancelled)
                | (state_of(b) = cancelled & rebuilds[b].cancelled))
  endforall;

invariant "pending header in one place"
  forall b: block do pending_places(b) <= 1 endforall;

invariant "reserve covers every valid line"
  (row.valid -> occupied_slots() < WRITEOUT_SLOTS);

invariant "block credits conserved"
  credits + beats_out() = BLOCK_CREDITS;

invariant "memory decodes to the latest write at rest"
  forall b: block do quiet(b) -> memory_agrees(b) endforall;

invariant "header credits conserved"
  header_credits + sent_headers() = HEADER_CREDITS;

cover "render write waits for walker writes ahead of it"
  exists b: block do render[b].active & writes_ahead(b) endexists;

cover "merge waits for the reserve"
  exists e: entry do
    tracker[e].valid & !row.valid & occupied_slots() = WRITEOUT_SLOTS
    & exists n: nibble do tracker[e].state[n] = committed endexists
  endexists;

cover "merge meets another line in its row"
  exists e: entry do
    tracker[e].valid & row.valid & row.line != tracker[e].line
    & exists n: nibble do tracker[e].state[n] = committed endexists
  endexists;

liveness "work drains"
  drained();

liveness "flush completes"
  flush != flush_waiting;
