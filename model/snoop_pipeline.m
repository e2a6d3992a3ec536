-- each firing of "clock edge" is one edge. Blocks 0 and 1 are two nibbles
-- of one header line, each rebuilt by its own slice. The line shares its
-- buffer row with a foreign line whose blocks are never snooped, and target
-- OTHER is a snoop to another row of the same bank.

const
  BLOCK_COUNT: 2;
  OTHER: 2;
  NO_SNOOP: 3;
  WRITEOUT_SLOTS: 2;
  HEADER_CREDITS: 1;
  DRAIN_LIMIT: 40;

  -- false checks duplicate pops and skips without the foreign line, true
  -- checks the foreign line with pops of idle blocks only and no skips
  FOREIGN_LINE: false;

  -- 0 checks the design. Faults seeded for the checker to find:
  --   1 report received at edge 1 not combined
  --   2 copy not loaded by writes
  --   3 nothing held for a snoop in flight
  --   4 no forwarding between snoops
  --   5 retire beside a join
  --   6 report written over a hit
  --   7 pop not held behind a pop
  --   8 pop not held behind a snoop
  --   9 no reserve
  --   10 commit not blocked in the match cycle
  --   11 cancel written over a skip or drop
  FAULT: 0;

type
  block: 0..BLOCK_COUNT-1;
  target: 0..OTHER;
  code: 0..2;
  wslot: 0..WRITEOUT_SLOTS-1;
  slot_index: 0..WRITEOUT_SLOTS;

  line_name: enum {our_line, foreign_line};
  row_name: enum {no_row, our_row, other_row};
  block_state: enum {idle, flight, cancelled, committed};
  report_kind: enum {no_report, commit, skip, drop};
  slot_state: enum {free, waiting, sent};
  slice_state: enum {absent, loading, held};

  header_row: array[block] of code;

  report: record
    kind: report_kind;
    ratio: code;
  end;

  snoop_register: record
    valid: boolean;
    target: target;
    tracked: block_state;
    tracked_code: code;
    slot: slot_index;
    slot_code: code;
    tag: boolean;
    copy: boolean;
    row: header_row;
    report_code: code;
    expect_hit: boolean;
  end;

  snoop_result: record
    valid: boolean;
    target: block;
    moved: slot_index;
  end;

  pop_register: record
    valid: boolean;
    target: block;
    tracked: block_state;
    slot_pending: boolean;
    tag: boolean;
    copy: boolean;
    late_snoop: boolean;
  end;

  tracker_entry: record
    valid: boolean;
    state: array[block] of block_state;
    ratio: header_row;
    retiring: boolean;
  end;

  writeout: record
    state: slot_state;
    line: line_name;
    hdr: header_row;
    answered: array[block] of boolean;
  end;

  slice_block: record
    state: slice_state;
    cancelled: boolean;
  end;

  ghost_block: record
    dispatched: boolean;
    must_cancel: boolean;
    snooped: boolean;
    pending: boolean;
    sent: boolean;
    owned: boolean;
  end;

  machine: record
    port: snoop_register;
    stage2: snoop_register;
    stage3: snoop_register;
    ahead1: snoop_result;
    ahead2: snoop_result;

    slice_snoop: target;
    slice_snoop_valid: boolean;
    slices: array[block] of slice_block;
    reports: array[block] of report;
    received: array[block] of report;

    tracker: tracker_entry;
    pop1: pop_register;
    pop2: pop_register;
    merging: boolean;
    foreign_merging: boolean;
    writeout_wanted: boolean;

    row_valid: boolean;
    row_line: line_name;
    sram: header_row;
    copy_row: row_name;
    copy: header_row;
    read_last: row_name;

    slots: array[wslot] of writeout;
    header_credits: 0..HEADER_CREDITS;

    ghost: array[block] of ghost_block;
  end;

var
  m: machine;

-- each block always encodes to the same ratio, so a code that reaches the
-- wrong block shows up as a wrong answer
function ratio_of(b: block): code;
begin
  return b + 1;
end;

-- clearing

procedure clear_snoop(var s: snoop_register);
begin
  s.valid := false;
  undefine s.target;
  undefine s.tracked;
  undefine s.tracked_code;
  undefine s.slot;
  undefine s.slot_code;
  undefine s.tag;
  undefine s.copy;
  undefine s.row;
  undefine s.report_code;
  undefine s.expect_hit;
end;

procedure clear_result(var r: snoop_result);
begin
  r.valid := false;
  undefine r.target;
  undefine r.moved;
end;

procedure clear_pop(var p: pop_register);
begin
  p.valid := false;
  undefine p.target;
  undefine p.tracked;
  undefine p.slot_pending;
  undefine p.tag;
  undefine p.copy;
  undefine p.late_snoop;
end;

procedure clear_report(var r: report);
begin
  r.kind := no_report;
  undefine r.ratio;
end;

procedure clear_entry(var t: tracker_entry);
begin
  t.valid := false;
  undefine t.state;
  undefine t.ratio;
  t.retiring := false;
end;

procedure clear_slot(var s: writeout);
begin
  s.state := free;
  undefine s.line;
  undefine s.hdr;
  undefine s.answered;
end;

-- lookups on a machine state

function tracked_state(o: machine; b: block): block_state;
begin
  if !o.tracker.valid then
    return idle;
  endif;
  return o.tracker.state[b];
end;

function slot_holds(o: machine; s: wslot; b: block): boolean;
begin
  if o.slots[s].state = free then
    return false;
  endif;
  if o.slots[s].line != our_line then
    return false;
  endif;
  if o.slots[s].hdr[b] = 0 then
    return false;
  endif;
  return o.slots[s].state = waiting | !o.slots[s].answered[b];
end;

function slot_of(o: machine; b: block): slot_index;
begin
  for s: wslot do
    if slot_holds(o, s, b) then
      return s;
    endif;
  endfor;
  return WRITEOUT_SLOTS;
end;

function occupied(o: machine): 0..WRITEOUT_SLOTS;
var count: 0..WRITEOUT_SLOTS;
begin
  count := 0;
  for s: wslot do
    if o.slots[s].state != free then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function free_slot(o: machine): wslot;
begin
  for s: wslot do
    if o.slots[s].state = free then
      return s;
    endif;
  endfor;
  error "reserve broken: no free write-out slot";
end;

function our_tag(o: machine): boolean;
begin
  return o.row_valid & o.row_line = our_line;
end;

-- the copy holds a row in the next cycle if a read of it was sampled at the
-- last edge, or if it holds it now and no other read is on its way
function copy_next(o: machine): row_name;
begin
  if o.read_last != no_row then
    return o.read_last;
  endif;
  return o.copy_row;
end;

-- the row as the bank presents it in this cycle, if it does
function row_now_known(o: machine): boolean;
begin
  return o.read_last = our_row | (o.read_last = no_row & o.copy_row = our_row);
end;

function row_now(o: machine): header_row;
begin
  if o.read_last = our_row then
    return o.sram;
  endif;
  return o.copy;
end;

function snoop_in_flight(o: machine): boolean;
begin
  if FAULT = 3 then
    return false;
  endif;
  return (o.port.valid & o.port.target != OTHER) | o.stage2.valid | o.stage3.valid;
end;

function snoop_on_block(o: machine; b: block): boolean;
begin
  return (o.port.valid & o.port.target = b)
       | (o.stage2.valid & o.stage2.target = b)
       | (o.stage3.valid & o.stage3.target = b);
end;

function header_held(o: machine; b: block): boolean;
begin
  if o.reports[b].kind = commit | o.received[b].kind = commit then
    return true;
  endif;
  if o.tracker.valid then
    if o.tracker.state[b] = committed then
      return true;
    endif;
  endif;
  if our_tag(o) then
    if o.sram[b] != 0 then
      return true;
    endif;
  endif;
  return exists s: wslot do
    o.slots[s].state != free & o.slots[s].line = our_line & o.slots[s].hdr[b] != 0
  endexists;
end;

function drained(o: machine): boolean;
begin
  return !o.port.valid & !o.stage2.valid & !o.stage3.valid & !o.pop1.valid & !o.pop2.valid
       & !o.tracker.valid & !o.merging & !o.foreign_merging & !o.row_valid & occupied(o) = 0
       & (forall b: block do
            o.slices[b].state = absent & o.reports[b].kind = no_report
            & o.received[b].kind = no_report & !o.ghost[b].pending & !o.ghost[b].dispatched
          endforall);
end;

-- input events besides the snoop

const
  EVENT_NONE: 0;
  EVENT_POP: 1;
  EVENT_COMMIT: 3;
  EVENT_SKIP: 5;
  EVENT_DROP: 7;
  EVENT_RETIRE: 9;
  EVENT_FOREIGN: 10;
  EVENT_AGE: 11;
  EVENT_CREDIT: 12;
  EVENT_COUNT: 13;

type
  event: 0..EVENT_COUNT-1;

function event_block(ev: event): block;
begin
  if ev < EVENT_COMMIT then
    return ev - EVENT_POP;
  elsif ev < EVENT_SKIP then
    return ev - EVENT_COMMIT;
  elsif ev < EVENT_DROP then
    return ev - EVENT_SKIP;
  endif;
  return ev - EVENT_DROP;
end;

function slice_event(ev: event): boolean;
begin
  return ev >= EVENT_COMMIT & ev < EVENT_RETIRE;
end;

-- the commit decision sees the slice's snoop register in the same cycle
function commit_blocked(o: machine; b: block): boolean;
begin
  return FAULT != 10 & o.slice_snoop_valid & o.slice_snoop = b;
end;

function enabled(o: machine; ev: event): boolean;
var b: block;
begin
  if ev = EVENT_NONE then
    return true;
  elsif ev < EVENT_COMMIT then
    b := event_block(ev);
    return !o.pop1.valid
         & (!FOREIGN_LINE | (!o.pop2.valid & !o.ghost[b].dispatched & !o.ghost[b].pending));
  elsif ev < EVENT_RETIRE then
    b := event_block(ev);
    if o.slices[b].state != held | o.reports[b].kind != no_report then
      return false;
    endif;
    if ev < EVENT_SKIP then
      return !o.slices[b].cancelled & !commit_blocked(o, b);
    elsif ev < EVENT_DROP then
      return !FOREIGN_LINE;
    endif;
    return o.slices[b].cancelled;
  elsif ev = EVENT_RETIRE then
    return o.tracker.valid & !o.tracker.retiring
         & !(FAULT != 5 & o.pop2.valid)
         & forall x: block do o.tracker.state[x] = idle | o.tracker.state[x] = committed endforall;
  elsif ev = EVENT_FOREIGN then
    return FOREIGN_LINE & !o.foreign_merging;
  elsif ev = EVENT_AGE then
    return o.row_valid & !o.writeout_wanted;
  endif;
  return exists s: wslot do o.slots[s].state = sent endexists;
end;

-- once inputs stop, the slices finish, entries retire, lines are written
-- out and credits return at the first chance
function drain_event(o: machine): event;
begin
  for b: block do
    if enabled(o, EVENT_DROP + b) then
      return EVENT_DROP + b;
    endif;
  endfor;
  for b: block do
    if enabled(o, EVENT_COMMIT + b) then
      return EVENT_COMMIT + b;
    endif;
  endfor;
  if enabled(o, EVENT_RETIRE) then
    return EVENT_RETIRE;
  endif;
  if enabled(o, EVENT_CREDIT) then
    return EVENT_CREDIT;
  endif;
  if enabled(o, EVENT_AGE) then
    return EVENT_AGE;
  endif;
  return EVENT_NONE;
end;

-- one clock edge: o holds the flops before the edge, m after it

procedure edge(snoop: 0..NO_SNOOP; ev: event);
var o: machine;
    b: block;
    s: slot_index;
    k: wslot;
    port_taken: boolean;
    wrote_row: boolean;
    hit: boolean;
    hit_code: code;
    sources: 0..4;
    forwarded: boolean;
    row: header_row;
    pending_anywhere: boolean;
    committed_now: array[block] of boolean;
    tracker_hit: array[block] of boolean;
    tracker_cancel: array[block] of boolean;
begin
  o := m;
  port_taken := false;
  wrote_row := false;
  for x: block do
    committed_now[x] := false;
    tracker_hit[x] := false;
    tracker_cancel[x] := false;
  endfor;

  -- slice commit, skip and drop
  if slice_event(ev) then
    b := event_block(ev);
    if ev < EVENT_SKIP then
      assert !o.ghost[b].must_cancel "commit after a snoop that should have cancelled it";
      m.reports[b].kind := commit;
      m.reports[b].ratio := ratio_of(b);
      committed_now[b] := true;
      m.ghost[b].pending := true;
      m.ghost[b].sent := false;
      m.ghost[b].owned := false;
    elsif ev < EVENT_DROP then
      m.reports[b].kind := skip;
    else
      assert o.ghost[b].must_cancel "drop of a block that no snoop cancelled";
      m.reports[b].kind := drop;
    endif;
    m.slices[b].state := absent;
    undefine m.slices[b].cancelled;
    m.ghost[b].dispatched := false;
    m.ghost[b].must_cancel := false;
  endif;

  -- report registers to the tracker's receive registers
  for x: block do
    if !(slice_event(ev) & event_block(ev) = x) then
      clear_report(m.reports[x]);
    endif;
    m.received[x] := o.reports[x];
  endfor;

  -- snoop stage 3 combines, answers and acts at edge 4
  clear_result(m.ahead1);
  m.ahead2 := o.ahead1;
  if o.stage3.valid then
    b := o.stage3.target;
    hit := false;
    hit_code := 0;
    sources := 0;
    forwarded := FAULT != 4
      & ((o.ahead1.valid & o.ahead1.target = b) | (o.ahead2.valid & o.ahead2.target = b));

    if forwarded then
      cover "snoop follows a hit on its block one or two cycles earlier" true;
    else
      if o.stage3.tracked = committed then
        hit := true;
        hit_code := o.stage3.tracked_code;
        sources := sources + 1;
        tracker_hit[b] := true;
        cover "hit in the tracker" true;
      endif;

      if o.stage3.report_code != 0 | o.received[b].kind = commit then
        hit := true;
        if o.received[b].kind = commit then
          hit_code := o.received[b].ratio;
          cover "commit report received at edge 3" true;
        else
          hit_code := o.stage3.report_code;
        endif;
        sources := sources + 1;
        tracker_hit[b] := true;
      endif;

      if o.stage3.slot != WRITEOUT_SLOTS then
        hit := true;
        hit_code := o.stage3.slot_code;
        sources := sources + 1;
        k := o.stage3.slot;
        if m.slots[k].state = waiting & m.slots[k].line = our_line then
          cover "hit on a waiting write-out" true;
          m.slots[k].hdr[b] := 0;
          if forall x: block do m.slots[k].hdr[x] = 0 endforall then
            clear_slot(m.slots[k]);
          endif;
        elsif m.slots[k].state = sent & m.slots[k].line = our_line then
          cover "hit on a header already sent" true;
          m.slots[k].answered[b] := true;
        endif;
      endif;

      if o.stage3.tag & o.stage3.row[b] != 0 then
        hit := true;
        hit_code := o.stage3.row[b];
        sources := sources + 1;
        s := WRITEOUT_SLOTS;
        if FAULT != 4 & o.ahead1.valid & o.ahead1.moved != WRITEOUT_SLOTS then
          s := o.ahead1.moved;
        elsif FAULT != 4 & o.ahead2.valid & o.ahead2.moved != WRITEOUT_SLOTS then
          s := o.ahead2.moved;
        endif;
        if s != WRITEOUT_SLOTS then
          -- the snoop ahead moved this line out after the tag compare
          cover "buffer hit follows the line into the slot it moved to" true;
          assert m.slots[s].state = waiting & m.slots[s].line = our_line "moved line is gone";
          m.slots[s].hdr[b] := 0;
          if forall x: block do m.slots[s].hdr[x] = 0 endforall then
            clear_slot(m.slots[s]);
          endif;
        else
          assert our_tag(o) "buffer hit on a line that left the buffer";
          cover "hit in the buffer moves the line out" true;
          row := o.stage3.row;
          row[b] := 0;
          if exists x: block do row[x] != 0 endexists then
            k := free_slot(m);
            m.slots[k].state := waiting;
            m.slots[k].line := our_line;
            m.slots[k].hdr := row;
            for x: block do
              m.slots[k].answered[x] := false;
            endfor;
            m.ahead1.moved := k;
          endif;
          m.row_valid := false;
          undefine m.row_line;
        endif;
      endif;

      assert sources <= 1 "pending header found in two places";
      if !hit & (o.stage3.tracked = flight | o.stage3.tracked = cancelled) then
        tracker_cancel[b] := true;
      endif;
    endif;

    if hit then
      m.ahead1.valid := true;
      m.ahead1.target := b;
      if isundefined(m.ahead1.moved) then
        m.ahead1.moved := WRITEOUT_SLOTS;
      endif;
    else
      clear_result(m.ahead1);
    endif;
    assert hit = o.stage3.expect_hit "snoop answer differs from the ordering point";
    if hit then
      assert hit_code = ratio_of(b) "snoop answers with the wrong header code";
    endif;
  endif;

  -- tracker table takes the reports received at the last edge, then the snoop
  for x: block do
    if o.received[x].kind != no_report then
      assert o.tracker.valid "report for an untracked block";
    endif;
    switch o.received[x].kind
    case commit:
      assert o.tracker.state[x] = flight "commit report for a block not in flight";
      if tracker_hit[x] & FAULT != 6 then
        m.tracker.state[x] := idle;
      else
        m.tracker.state[x] := committed;
        m.tracker.ratio[x] := o.received[x].ratio;
      endif;
    case skip:
      assert o.tracker.state[x] = flight | o.tracker.state[x] = cancelled "skip report for a block not in flight";
      m.tracker.state[x] := idle;
    case drop:
      assert o.tracker.state[x] = cancelled "drop report for a block not cancelled";
      m.tracker.state[x] := idle;
    else
      if tracker_hit[x] then
        assert o.tracker.valid "tracker hit on a freed entry";
        m.tracker.state[x] := idle;
        undefine m.tracker.ratio[x];
      elsif tracker_cancel[x] & o.tracker.valid then
        if o.tracker.state[x] = flight | FAULT = 11 then
          m.tracker.state[x] := cancelled;
        endif;
      endif;
    endswitch;
  endfor;

  -- snoop stage 2 buffer answer
  clear_snoop(m.stage3);
  if o.stage2.valid then
    m.stage3 := o.stage2;
    b := o.stage2.target;
    if o.stage2.tag then
      if o.stage2.copy then
        m.stage3.row := o.copy;
      else
        m.stage3.row := o.sram;
      endif;
    endif;
    if o.received[b].kind = commit then
      m.stage3.report_code := o.received[b].ratio;
      cover "commit report received at edge 2" true;
    endif;
  endif;

  -- snoop stage 1 tag compare, searches and bank read
  clear_snoop(m.stage2);
  if o.port.valid & o.port.target = OTHER then
    if copy_next(o) != other_row then
      port_taken := true;
      m.read_last := other_row;
    endif;
  elsif o.port.valid then
    b := o.port.target;
    m.stage2.valid := true;
    m.stage2.target := b;
    m.stage2.tracked := tracked_state(o, b);
    if m.stage2.tracked = committed then
      m.stage2.tracked_code := o.tracker.ratio[b];
    endif;
    m.stage2.slot := slot_of(o, b);
    if m.stage2.slot != WRITEOUT_SLOTS then
      m.stage2.slot_code := o.slots[m.stage2.slot].hdr[b];
    endif;
    m.stage2.tag := our_tag(o);
    if m.stage2.tag then
      if copy_next(o) = our_row then
        m.stage2.copy := true;
      else
        m.stage2.copy := false;
        port_taken := true;
        m.read_last := our_row;
      endif;
    endif;
    m.stage2.report_code := 0;
    if FAULT != 1 & o.received[b].kind = commit then
      m.stage2.report_code := o.received[b].ratio;
      cover "commit report received at edge 1" true;
    endif;

    -- every commit at or before this edge is ordered before the snoop
    m.stage2.expect_hit := o.ghost[b].pending | committed_now[b];
    if m.stage2.expect_hit then
      m.ghost[b].pending := false;
      m.ghost[b].owned := true;
    endif;
    if m.ghost[b].dispatched then
      m.ghost[b].must_cancel := true;
    endif;
  endif;

  -- snoop port register and the slices' snoop register
  clear_snoop(m.port);
  if snoop != NO_SNOOP then
    m.port.valid := true;
    m.port.target := snoop;
    if snoop != OTHER then
      if o.ghost[snoop].dispatched | o.ghost[snoop].pending then
        m.ghost[snoop].snooped := true;
      endif;
    endif;
  endif;
  m.slice_snoop_valid := o.port.valid & o.port.target != OTHER;
  if m.slice_snoop_valid then
    m.slice_snoop := o.port.target;
  else
    undefine m.slice_snoop;
  endif;
  for x: block do
    if o.slice_snoop_valid & o.slice_snoop = x & m.slices[x].state = held then
      m.slices[x].cancelled := true;
    endif;
    if o.slices[x].state = loading then
      m.slices[x].state := held;
      m.slices[x].cancelled := false;
    endif;
  endfor;

  -- pop stage 2 decision
  if o.pop2.valid then
    b := o.pop2.target;
    pending_anywhere := o.pop2.tracked = committed | o.pop2.slot_pending;
    if o.pop2.tag then
      if o.pop2.copy then
        pending_anywhere := pending_anywhere | o.copy[b] != 0;
      else
        pending_anywhere := pending_anywhere | o.sram[b] != 0;
      endif;
    endif;
    if o.pop2.tracked = cancelled then
      cover "pop sets an entry aside" true;
      clear_pop(m.pop2);
    elsif o.pop2.tracked = flight | pending_anywhere then
      assert !o.pop2.late_snoop "duplicate dropped against a rebuild that misses a later write";
      clear_pop(m.pop2);
    elsif m.tracker.valid & m.tracker.retiring then
      -- the lookup is done, only the entry is missing
      cover "pop waits for a tracker entry" true;
      m.pop2.tag := false;
      undefine m.pop2.copy;
    else
      if !m.tracker.valid then
        m.tracker.valid := true;
        m.tracker.retiring := false;
        for x: block do
          m.tracker.state[x] := idle;
        endfor;
      endif;
      assert o.slices[b].state = absent "two rebuilds of one block";
      m.tracker.state[b] := flight;
      undefine m.tracker.ratio[b];
      m.slices[b].state := loading;
      undefine m.slices[b].cancelled;
      m.ghost[b].dispatched := true;
      m.ghost[b].must_cancel := false;
      m.ghost[b].snooped := m.port.valid & m.port.target = b;
      clear_pop(m.pop2);
    endif;
  endif;

  -- pop stage 1 lookups, held behind a snoop or pop to the same block
  if o.pop1.valid & !m.pop2.valid then
    b := o.pop1.target;
    if (FAULT != 7 & o.pop2.valid & o.pop2.target = b) | (FAULT != 8 & snoop_on_block(o, b)) then
      cover "pop held behind a snoop or pop to its block" true;
    elsif our_tag(o) & copy_next(o) != our_row & port_taken then
      cover "pop lookup stalls for the bank port" true;
    else
      m.pop2.valid := true;
      m.pop2.target := b;
      m.pop2.tracked := tracked_state(o, b);
      m.pop2.slot_pending := slot_of(o, b) != WRITEOUT_SLOTS;
      m.pop2.tag := our_tag(o);
      m.pop2.late_snoop := o.ghost[b].snooped;
      if m.pop2.tag then
        m.pop2.copy := copy_next(o) = our_row;
        if !m.pop2.copy then
          port_taken := true;
          m.read_last := our_row;
        endif;
      endif;
      clear_pop(m.pop1);
    endif;
  endif;
  if ev >= EVENT_POP & ev < EVENT_COMMIT then
    m.pop1.valid := true;
    m.pop1.target := event_block(ev);
  endif;

  -- retire and merge into the header buffer
  if ev = EVENT_RETIRE then
    m.tracker.retiring := true;
    m.merging := true;
  endif;
  if o.merging then
    if !exists x: block do o.tracker.state[x] = committed endexists then
      clear_entry(m.tracker);
      m.merging := false;
    elsif snoop_in_flight(o) then
      cover "merge held by a snoop in flight" true;
    elsif o.row_valid & o.row_line != our_line then
      m.writeout_wanted := true;
    elsif !o.row_valid & FAULT != 9 & occupied(o) >= WRITEOUT_SLOTS then
      cover "merge waits for the reserve" true;
    elsif port_taken then
      cover "merge stalls for the bank port" true;
    elsif o.row_valid & !row_now_known(o) then
      port_taken := true;
      m.read_last := our_row;
    else
      if o.row_valid then
        row := row_now(o);
      else
        for x: block do
          row[x] := 0;
        endfor;
      endif;
      for x: block do
        if o.tracker.state[x] = committed then
          assert row[x] = 0 "merge meets a pending header of the same block";
          row[x] := o.tracker.ratio[x];
        endif;
      endfor;
      port_taken := true;
      wrote_row := true;
      m.sram := row;
      m.row_valid := true;
      m.row_line := our_line;
      clear_entry(m.tracker);
      m.merging := false;
    endif;
  endif;

  -- the foreign line merges into the same row
  if ev = EVENT_FOREIGN then
    m.foreign_merging := true;
  endif;
  if o.foreign_merging & !wrote_row then
    if o.row_valid & o.row_line = our_line then
      m.writeout_wanted := true;
    elsif o.row_valid then
      m.foreign_merging := false;
    elsif (FAULT = 9 | occupied(o) < WRITEOUT_SLOTS) & !port_taken then
      port_taken := true;
      wrote_row := true;
      undefine m.sram;
      m.row_valid := true;
      m.row_line := foreign_line;
      m.foreign_merging := false;
    endif;
  endif;

  -- write the buffer line out to a slot
  if ev = EVENT_AGE then
    m.writeout_wanted := true;
  endif;
  if o.writeout_wanted then
    if !o.row_valid | !m.row_valid then
      m.writeout_wanted := false;
    elsif wrote_row then
      cover "write-out waits for a merge into its row" true;
    elsif o.row_line = our_line & snoop_in_flight(o) then
      cover "write-out held by a snoop in flight" true;
    elsif o.row_line = foreign_line | row_now_known(o) then
      k := free_slot(m);
      m.slots[k].state := waiting;
      m.slots[k].line := o.row_line;
      if o.row_line = our_line then
        m.slots[k].hdr := row_now(o);
        for x: block do
          m.slots[k].answered[x] := false;
        endfor;
      endif;
      m.row_valid := false;
      undefine m.row_line;
      m.writeout_wanted := false;
    elsif !port_taken then
      port_taken := true;
      m.read_last := our_row;
    endif;
  endif;

  -- header writes and credits
  if ev = EVENT_CREDIT then
    for x: wslot do
      if o.slots[x].state = sent then
        if o.slots[x].line = our_line then
          for y: block do
            if o.slots[x].hdr[y] != 0 & !o.slots[x].answered[y] then
              m.ghost[y].pending := false;
            endif;
          endfor;
        endif;
        clear_slot(m.slots[x]);
      endif;
    endfor;
    m.header_credits := m.header_credits + 1;
  endif;
  if o.header_credits > 0 then
    s := WRITEOUT_SLOTS;
    for x: wslot do
      if s = WRITEOUT_SLOTS & o.slots[x].state = waiting & m.slots[x].state = waiting
         & (o.slots[x].line = foreign_line | !snoop_in_flight(o)) then
        s := x;
      endif;
    endfor;
    if s != WRITEOUT_SLOTS then
      if m.slots[s].line = our_line then
        for y: block do
          if m.slots[s].hdr[y] != 0 then
            assert !o.ghost[y].owned "walker writes a header that a hit gave to the render backend";
            assert !o.ghost[y].sent "header written twice";
            m.ghost[y].sent := true;
          endif;
        endfor;
      endif;
      m.slots[s].state := sent;
      m.header_credits := m.header_credits - 1;
    endif;
  endif;

  -- ghost bits that no longer matter are cleared
  for x: block do
    if !header_held(m, x) then
      m.ghost[x].sent := false;
      m.ghost[x].owned := false;
    endif;
    if !m.ghost[x].dispatched & !m.ghost[x].pending then
      m.ghost[x].snooped := false;
    endif;
  endfor;

  -- flop copy of the bank
  if o.read_last != no_row then
    m.copy_row := o.read_last;
    if o.read_last = our_row & our_tag(o) then
      m.copy := o.sram;
    else
      undefine m.copy;
    endif;
  endif;
  if wrote_row & FAULT != 2 then
    m.copy_row := our_row;
    m.copy := m.sram;
  endif;
  if !port_taken | wrote_row then
    m.read_last := no_row;
  endif;

  -- row contents that no tag can match any more are forgotten
  if !our_tag(m) & !(m.stage2.valid & m.stage2.tag) & !(m.pop2.valid & m.pop2.tag)
     & m.read_last != our_row then
    undefine m.sram;
    undefine m.copy;
    if m.copy_row = our_row then
      m.copy_row := no_row;
    endif;
  endif;
end;

startstate
begin
  clear_snoop(m.port);
  clear_snoop(m.stage2);
  clear_snoop(m.stage3);
  clear_result(m.ahead1);
  clear_result(m.ahead2);
  m.slice_snoop_valid := false;
  undefine m.slice_snoop;
  for b: block do
    m.slices[b].state := absent;
    undefine m.slices[b].cancelled;
    clear_report(m.reports[b]);
    clear_report(m.received[b]);
    m.ghost[b].dispatched := false;
    m.ghost[b].must_cancel := false;
    m.ghost[b].snooped := false;
    m.ghost[b].pending := false;
    m.ghost[b].sent := false;
    m.ghost[b].owned := false;
  endfor;
  clear_entry(m.tracker);
  clear_pop(m.pop1);
  clear_pop(m.pop2);
  m.merging := false;
  m.foreign_merging := false;
  m.writeout_wanted := false;
  m.row_valid := false;
  undefine m.row_line;
  undefine m.sram;
  m.copy_row := no_row;
  undefine m.copy;
  m.read_last := no_row;
  for s: wslot do
    clear_slot(m.slots[s]);
  endfor;
  m.header_credits := HEADER_CREDITS;
end;

-- a new snoop arrives only at edges where no event but a slice's starts
ruleset snoop: 0..NO_SNOOP; ev: event do
  rule "clock edge"
    enabled(m, ev) & (snoop = NO_SNOOP | ev = EVENT_NONE | slice_event(ev))
  ==>
  begin
    edge(snoop, ev);
  endrule;
endruleset;

-- runs the drain to its end from every state and puts the state back, so
-- it adds no states
rule "drain check"
  !drained(m)
==>
var saved: machine;
    steps: 0..DRAIN_LIMIT;
begin
  saved := m;
  steps := 0;
  while !drained(m) & steps < DRAIN_LIMIT do
    edge(NO_SNOOP, drain_event(m));
    steps := steps + 1;
  endwhile;
  assert drained(m) "pipeline does not drain once inputs stop";
  m := saved;
end;

-- each configuration covers one of these two
cover "pop about to drop a duplicate"
  FOREIGN_LINE | (m.pop2.valid & (m.pop2.tracked = flight | m.pop2.tracked = committed));

cover "merge meets another line in its row"
  !FOREIGN_LINE | (m.merging & m.row_valid & m.row_line = foreign_line);

invariant "committed header is held until written or handed over"
  forall b: block do
    (m.ghost[b].pending & !m.ghost[b].sent) -> header_held(m, b)
  endforall;

invariant "reserve covers every valid line"
  (m.row_valid ? 1 : 0) + occupied(m) <= WRITEOUT_SLOTS;

-- the slice cancels one edge after the ordering point
invariant "slice cancel agrees with the ordering point"
  forall b: block do
    m.slices[b].state = held ->
      ((m.slices[b].cancelled -> m.ghost[b].must_cancel)
       & (m.ghost[b].must_cancel -> (m.slices[b].cancelled | (m.slice_snoop_valid & m.slice_snoop = b))))
  endforall;
