-- each firing of "clock edge" is one edge of clk. A block is nibble n of
-- header line l, and each block is rebuilt by a slice of its own. Entry e
-- keeps its header line address in bank e mod 2 and record r its row in
-- bank r mod 2, as the RTL does with bit 0 of the index. A register that
-- the RTL holds but no logic uses is kept undefined, so that states differ
-- only in what matters, and the checker stops on any read of one.

const
  LINE_COUNT: 1;
  NIBBLE_COUNT: 2;
  ENTRY_COUNT: 1;
  RECORD_COUNT: 1;
  CANCEL_PLACES: 1;
  HEADER_CREDITS: 1;
  DRAIN_LIMIT: 60;
  DRAIN_CHECK: true;

  -- snoops of lines outside the model that hit in another entry or in a
  -- record of either bank, and so take the tracker's write port or a bank
  FOREIGN_SNOOPS: true;

  -- A slice reports only after the tracker has written its dispatch. A
  -- rebuild takes tens of cycles, so only that many tracker hits in a row
  -- can hold the write back. false lets a report overtake the write, which
  -- then gives way to it, and leaves the runs larger.
  REPORT_AFTER_WRITE: true;

  -- lookups and own snoops in one run, 0 for no limit
  LOOKUP_LIMIT: 0;
  SNOOP_LIMIT: 0;

  -- 0 checks the design. Faults seeded for the checker to find:
  --   1 merge not held by a snoop of its line since the snapshot
  --   2 snoop at a merge not handed the merged record
  --   3 send does not give way to a snoop of its line in stage 1
  --   4 send does not give way to a hit in stage 2
  --   5 send does not give way to a merge writing its record
  --   6 hit on a sent record leaves the block's bit
  --   7 buffer ignores the snoops ahead on the same block
  --   8 mask written back by a hit keeps the block of the hit ahead
  --   9 lookup decides beside a snoop of its block
  --   10 lookup ignores a retire of its entry
  --   11 merge into a record already sent
  --   12 retire frees an entry whose dispatch is still to be written
  --   13 commit report wins over a tracker hit at the same edge
  --   14 tracker ignores the snoop ahead on the same block
  --   15 snoop of a block in flight records no cancel
  --   16 write-out beside a hit on a buffered record
  --   17 dispatch write kept after its block's report
  FAULT: 0;

  BLOCK_COUNT: LINE_COUNT * NIBBLE_COUNT;

type
  line_index: 0..LINE_COUNT-1;
  nibble_index: 0..NIBBLE_COUNT-1;
  block_index: 0..BLOCK_COUNT-1;
  entry_index: 0..ENTRY_COUNT-1;
  record_index: 0..RECORD_COUNT-1;
  record_count: 0..RECORD_COUNT;
  bank_index: 0..1;
  place_index: 0..CANCEL_PLACES-1;
  credit_count: 0..HEADER_CREDITS;
  credit_slot: 0..HEADER_CREDITS-1;

  bits: array[nibble_index] of boolean;

  block_state: enum {idle, busy, half, quarter};
  report_kind: enum {no_report, commit, skip, drop};
  slice_state: enum {absent, loading, held};
  slice_event: enum {no_event, commit_half, commit_quarter, skip_block, drop_block};
  answer_kind: enum {answer_dispatch, answer_drop, answer_retry};
  snoop_kind: enum {no_snoop, own_snoop, foreign_entry, foreign_record};
  record_state: enum {free, buffered, waiting, sent};
  retire_phase: enum {retire_idle, retire_read, retire_hold};
  merge_phase: enum {merge_idle, merge_check, merge_read, merge_data, merge_write};
  send_phase: enum {send_idle, send_read, send_data, send_out};

  report: record
    kind: report_kind;
    quarter: boolean;
    entry: entry_index;
  end;

  slice_block: record
    state: slice_state;
    cancelled: boolean;
    entry: entry_index;
  end;

  snoop_stage: record
    kind: snoop_kind;
    block: block_index;
    bank: bank_index;
    found: boolean;
    index: entry_index;
    same: boolean;
    state: block_state;
    early_commit: boolean;
    early_quarter: boolean;
    early_report: boolean;
    dispatched: boolean;
    pending: boolean;
    record_found: boolean;
    found_record: record_index;
    same_line: boolean;
    remaining: bits;
    quarter: boolean;
    expect_hit: boolean;
    expect_quarter: boolean;
  end;

  tracker_entry: record
    valid: boolean;
    line: line_index;
    state: array[nibble_index] of block_state;
    busy_count: 0..NIBBLE_COUNT;
    overflow: boolean;
    expired: boolean;
    linked: boolean;
    link: record_index;
    address: line_index;
  end;

  cancel_place: record
    valid: boolean;
    entry: entry_index;
    nibble: nibble_index;
  end;

  lookup_view: record
    found: boolean;
    index: entry_index;
    state: block_state;
    report_stale: boolean;
    dispatch_stale: boolean;
    free: boolean;
    free_index: entry_index;
    snooped: boolean;
    record_found: boolean;
    found_record: record_index;
    pending: boolean;
    merge: boolean;
  end;

  lookup_unit: record
    ready: boolean;
    busy: boolean;
    block: block_index;
    view: lookup_view;
    snooped: boolean;
  end;

  answer: record
    valid: boolean;
    kind: answer_kind;
    block: block_index;
    entry: entry_index;
  end;

  dispatch_write: record
    valid: boolean;
    fresh: boolean;
    entry: entry_index;
    block: block_index;
  end;

  allocation: record
    valid: boolean;
    index: entry_index;
    linked: boolean;
    link: record_index;
  end;

  entry_write: record
    pending: boolean;
    index: entry_index;
    address: line_index;
  end;

  retire_unit: record
    phase: retire_phase;
    index: entry_index;
    last: entry_index;
    snapshot: array[nibble_index] of block_state;
    touched: boolean;
    line: line_index;
    linked: boolean;
    link: record_index;
  end;

  link_view: record
    occupied: boolean;
    line: line_index;
    open: boolean;
    closed: boolean;
  end;

  buffer_record: record
    state: record_state;
    line: line_index;
    pending: bits;
    address: line_index;
    quarter: bits;
  end;

  merge_unit: record
    phase: merge_phase;
    new: boolean;
    target: record_index;
    entry_row: boolean;
    read_bank: bank_index;
    read_address: line_index;
    read_quarter: bits;
    row_address: line_index;
    row_quarter: bits;
    kept: bits;
  end;

  send_unit: record
    phase: send_phase;
    target: record_index;
    spoiled: boolean;
    last: record_index;
    read_address: line_index;
    read_quarter: bits;
  end;

  header_register: record
    mask: bits;
    quarter: bits;
    address: line_index;
  end;

  ghost_block: record
    dispatched: boolean;
    must_cancel: boolean;
    pending: boolean;
    quarter: boolean;
    sent: boolean;
    owned: boolean;
    snooped: boolean;
  end;

  ghost_write: record
    line: line_index;
    mask: bits;
  end;

  machine: record
    s1: snoop_stage;
    s2: snoop_stage;
    s3: snoop_stage;
    slice_snoop_valid: boolean;
    slice_snoop: block_index;

    slices: array[block_index] of slice_block;
    reports: array[block_index] of report;
    received: array[block_index] of report;

    entries: array[entry_index] of tracker_entry;
    cancel: array[place_index] of cancel_place;
    lookup: lookup_unit;
    response: answer;
    dispatch: dispatch_write;
    allocating: allocation;
    entry_row: entry_write;
    candidates: array[entry_index] of boolean;
    retire: retire_unit;
    retire_clear: array[entry_index] of boolean;

    records: array[record_index] of buffer_record;
    link: link_view;
    free_any: boolean;
    free_index: record_index;
    cap_wanted: boolean;
    merge: merge_unit;
    data_select: record_index;
    send: send_unit;
    header: header_register;
    credits: credit_count;
    credit_in: boolean;
    sent_order: array[credit_slot] of record_index;
    sent_count: 0..HEADER_CREDITS;
    order: array[record_index] of record_index;
    order_count: record_count;
    removing: boolean;
    removing_record: record_index;

    ghost: array[block_index] of ghost_block;
    writes: array[credit_slot] of ghost_write;
    write_count: 0..HEADER_CREDITS;
    lookups_left: 0..LOOKUP_LIMIT;
    snoops_left: 0..SNOOP_LIMIT;
  end;

  stimulus: record
    snoop: snoop_kind;
    snoop_block: block_index;
    snoop_bank: bank_index;
    lookup: boolean;
    lookup_block: block_index;
    slice: array[block_index] of slice_event;
    credit: boolean;
    age: boolean;
    expire: array[entry_index] of boolean;
  end;

var
  m: machine;

-- addressing

function line_of(b: block_index): line_index;
begin
  return b / NIBBLE_COUNT;
end;

function nibble_of(b: block_index): nibble_index;
begin
  return b % NIBBLE_COUNT;
end;

function block_at(l: line_index; n: nibble_index): block_index;
begin
  return l * NIBBLE_COUNT + n;
end;

function record_bank(r: record_index): bank_index;
begin
  return r % 2;
end;

function entry_bank(e: entry_index): bank_index;
begin
  return e % 2;
end;

function committed_state(s: block_state): boolean;
begin
  return s = half | s = quarter;
end;

-- copies that keep an undefined value undefined

procedure copy_line(var target: line_index; var source: line_index);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure copy_flag(var target: boolean; var source: boolean);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure copy_record(var target: record_index; var source: record_index);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure copy_bits(var target: bits; var source: bits);
begin
  for n: nibble_index do
    copy_flag(target[n], source[n]);
  endfor;
end;

-- clearing

procedure clear_stage(var s: snoop_stage);
begin
  s.kind := no_snoop;
  undefine s.block;
  undefine s.bank;
  undefine s.found;
  undefine s.index;
  undefine s.same;
  undefine s.state;
  undefine s.early_commit;
  undefine s.early_quarter;
  undefine s.early_report;
  undefine s.dispatched;
  undefine s.pending;
  undefine s.record_found;
  undefine s.found_record;
  undefine s.same_line;
  undefine s.remaining;
  undefine s.quarter;
  undefine s.expect_hit;
  undefine s.expect_quarter;
end;

procedure clear_report(var r: report);
begin
  r.kind := no_report;
  undefine r.quarter;
  undefine r.entry;
end;

procedure clear_slice(var s: slice_block);
begin
  s.state := absent;
  undefine s.cancelled;
  undefine s.entry;
end;

procedure clear_entry(var t: tracker_entry);
begin
  t.valid := false;
  undefine t.line;
  t.busy_count := 0;
  t.overflow := false;
  t.expired := false;
  undefine t.linked;
  undefine t.link;
  undefine t.address;
end;

procedure clear_view(var v: lookup_view);
begin
  undefine v;
end;

procedure free_record(var r: buffer_record);
begin
  r.state := free;
  undefine r.line;
  undefine r.pending;
  undefine r.address;
  undefine r.quarter;
end;

procedure clear_merge(var u: merge_unit);
begin
  u.phase := merge_idle;
  undefine u.new;
  undefine u.target;
  undefine u.entry_row;
  undefine u.read_bank;
  undefine u.read_address;
  undefine u.read_quarter;
  undefine u.row_address;
  undefine u.row_quarter;
  undefine u.kept;
end;

-- lookups on a machine state

function occupied(var o: machine; r: record_index): boolean;
begin
  return o.records[r].state != free;
end;

function record_of_line(var o: machine; l: line_index): record_count;
begin
  for r: record_index do
    if o.records[r].state != free then
      if o.records[r].line = l then
        return r;
      endif;
    endif;
  endfor;
  return RECORD_COUNT;
end;

function entry_of_line(var o: machine; l: line_index): 0..ENTRY_COUNT;
begin
  for e: entry_index do
    if o.entries[e].valid then
      if o.entries[e].line = l then
        return e;
      endif;
    endif;
  endfor;
  return ENTRY_COUNT;
end;

function any_waiting(var o: machine): boolean;
begin
  return exists r: record_index do o.records[r].state = waiting endexists;
end;

function any_sent(var o: machine): boolean;
begin
  return exists r: record_index do o.records[r].state = sent endexists;
end;

function dispatch_entry(var o: machine; e: entry_index): boolean;
begin
  if !o.dispatch.valid then
    return false;
  endif;
  return o.dispatch.entry = e;
end;

function cancel_has(var o: machine; e: entry_index; n: nibble_index): boolean;
begin
  return exists p: place_index do
    o.cancel[p].valid & o.cancel[p].entry = e & o.cancel[p].nibble = n
  endexists;
end;

function outstanding_credits(var o: machine): 0..HEADER_CREDITS;
begin
  if o.credit_in then
    return o.sent_count - 1;
  endif;
  return o.sent_count;
end;

function slice_blocked(var o: machine; b: block_index): boolean;
begin
  if !o.slice_snoop_valid then
    return false;
  endif;
  return o.slice_snoop = b;
end;

function header_held(var o: machine; b: block_index): boolean;
var e: 0..ENTRY_COUNT;
    r: record_count;
begin
  if o.reports[b].kind = commit | o.received[b].kind = commit then
    return true;
  endif;
  e := entry_of_line(o, line_of(b));
  if e != ENTRY_COUNT then
    if committed_state(o.entries[e].state[nibble_of(b)]) then
      return true;
    endif;
  endif;
  r := record_of_line(o, line_of(b));
  if r != RECORD_COUNT then
    if o.records[r].state = buffered | o.records[r].state = waiting then
      return o.records[r].pending[nibble_of(b)];
    endif;
  endif;
  return false;
end;

function drained(var o: machine): boolean;
begin
  return o.s1.kind = no_snoop & o.s2.kind = no_snoop & o.s3.kind = no_snoop
       & !o.lookup.busy & !o.response.valid & !o.dispatch.valid & !o.allocating.valid
       & !o.entry_row.pending & o.retire.phase = retire_idle & o.merge.phase = merge_idle
       & o.send.phase = send_idle & o.credits = HEADER_CREDITS & !o.credit_in
       & o.order_count = 0 & !o.removing
       & (forall e: entry_index do !o.entries[e].valid endforall)
       & (forall p: place_index do !o.cancel[p].valid endforall)
       & (forall r: record_index do o.records[r].state = free endforall)
       & (forall b: block_index do
            o.slices[b].state = absent & o.reports[b].kind = no_report
            & o.received[b].kind = no_report & !o.ghost[b].pending & !o.ghost[b].dispatched
          endforall);
end;

-- one clock edge: o holds the flip-flops before the edge, m after it

procedure edge(input: stimulus);
var o: machine;
    b: block_index;
    l: line_index;
    n: nibble_index;
    e: entry_index;
    r: record_index;
    found_record: record_count;
    found_entry: 0..ENTRY_COUNT;
    count: 0..2;
    busy_total: -BLOCK_COUNT..BLOCK_COUNT;

    received_kind: array[entry_index] of array[nibble_index] of report_kind;
    received_quarter: array[entry_index] of array[nibble_index] of boolean;
    commit_entry: array[entry_index] of boolean;
    report_count: array[entry_index] of 0..BLOCK_COUNT;
    dispatching: array[entry_index] of boolean;
    candidate: array[entry_index] of boolean;
    next_state: array[entry_index] of array[nibble_index] of block_state;

    late: report_kind;
    tracker_hit: boolean;
    tracker_quarter: boolean;
    block_busy: boolean;
    snoop_hit: boolean;
    snoop_quarter: boolean;

    clearing: boolean;
    snoop_removes: boolean;
    clear_found: boolean;
    clear_record: record_index;
    emptied: boolean;
    clear_leave: boolean;
    clear_free: boolean;

    write_waiting: boolean;
    dispatch_reported: boolean;
    write_valid: boolean;
    write_foreign: boolean;
    write_entry: entry_index;
    write_nibble: nibble_index;
    write_busy: boolean;

    snoop_use: array[bank_index] of boolean;
    merge_want: array[bank_index] of boolean;
    entry_want: array[bank_index] of boolean;
    send_want: array[bank_index] of boolean;
    merge_use: array[bank_index] of boolean;
    entry_use: array[bank_index] of boolean;
    send_use: array[bank_index] of boolean;
    merge_bank: bank_index;
    merge_go: boolean;
    merge_read_go: boolean;
    entry_go: boolean;
    send_read_go: boolean;

    retire_committed: boolean;
    retire_clean: boolean;
    merge_valid: boolean;
    merge_checking: boolean;
    link_current: boolean;
    link_live: boolean;
    link_sent: boolean;
    merge_refuse: boolean;
    target_live: boolean;
    merge_try: boolean;
    merge_fit: boolean;
    merge_done: boolean;
    merge_abort: boolean;
    merge_pending: bits;
    committed_mask: bits;
    create: boolean;

    retire_start: boolean;
    retire_done: boolean;
    retire_end: boolean;
    retire_snooped: boolean;

    send_live: boolean;
    send_blocked: boolean;
    send_write: boolean;
    send_pick: record_count;

    credit_returns: boolean;
    credit_record: record_index;

    head_buffered: boolean;
    head_record: record_index;
    cap_needed: boolean;
    writeout: boolean;
    remove_valid: boolean;
    remove_record: record_index;
    kept: record_count;
    shift: boolean;

    accept: boolean;
    search: block_index;
    lookup_snooped: boolean;
    lookup_stale: boolean;
    lookup_committed: boolean;
    lookup_in_flight: boolean;
    lookup_cancelled: boolean;
    lookup_drop: boolean;
    lookup_dispatch: boolean;
    lookup_room: boolean;
    decide: boolean;
    fire: boolean;
    allocate: boolean;

    insert: boolean;
    present: boolean;
    full: boolean;
    placed: boolean;
    buffered_next: boolean;
    waiting_next: boolean;
    sent_next: boolean;
    keep_row: boolean;
begin
  o := m;

  -- receive registers

  for x: entry_index do
    commit_entry[x] := false;
    report_count[x] := 0;
    dispatching[x] := dispatch_entry(o, x);
  endfor;
  for x: entry_index do
    for y: nibble_index do
      received_kind[x][y] := no_report;
      received_quarter[x][y] := false;
    endfor;
  endfor;
  dispatch_reported := false;
  for x: block_index do
    if o.received[x].kind != no_report then
      e := o.received[x].entry;
      received_kind[e][nibble_of(x)] := o.received[x].kind;
      if o.received[x].kind = commit then
        received_quarter[e][nibble_of(x)] := o.received[x].quarter;
      endif;
      assert o.entries[e].valid "report for an entry that is not valid";
      assert o.entries[e].line = line_of(x) "report for a block of another line";
      write_waiting := false;
      if dispatch_entry(o, e) then
        if nibble_of(o.dispatch.block) = nibble_of(x) then
          write_waiting := true;
          dispatch_reported := FAULT != 17;
          cover "report ahead of its dispatch write" true;
        endif;
      endif;
      assert o.entries[e].state[nibble_of(x)] = busy | write_waiting "report for a block not in flight";
      report_count[e] := report_count[e] + 1;
      if o.received[x].kind = commit then
        commit_entry[e] := true;
      endif;
    endif;
  endfor;

  -- snoop stage 3 in the tracker

  tracker_hit := false;
  tracker_quarter := false;
  block_busy := false;
  if o.s3.kind = foreign_entry then
    tracker_hit := true;
  elsif o.s3.kind = own_snoop then
    if o.s3.found then
      n := nibble_of(o.s3.block);
      late := received_kind[o.s3.index][n];
      tracker_hit := (!(o.s3.same & FAULT != 14) & (committed_state(o.s3.state) | o.s3.early_commit))
                   | late = commit;
      if late = commit then
        tracker_quarter := received_quarter[o.s3.index][n];
      elsif o.s3.early_commit then
        tracker_quarter := o.s3.early_quarter;
      else
        tracker_quarter := o.s3.state = quarter;
      endif;
      block_busy := FAULT != 15 & (o.s3.state = busy | o.s3.dispatched) & !o.s3.early_report & late = no_report;
    endif;
  endif;

  -- snoop stage 3 in the buffer

  clearing := false;
  snoop_removes := false;
  clear_found := false;
  clear_leave := false;
  clear_free := false;
  if o.s3.kind = foreign_record then
    clearing := true;
    snoop_removes := true;
  elsif o.s3.kind = own_snoop then
    if o.s3.pending & o.s3.record_found then
      r := o.s3.found_record;
      if occupied(o, r) then
        clearing := true;
        clear_found := true;
        clear_record := r;
        emptied := forall x: nibble_index do !o.s3.remaining[x] endforall;
        clear_leave := o.records[r].state = buffered;
        clear_free := emptied & (o.records[r].state = buffered | o.records[r].state = waiting);
        snoop_removes := clear_leave;
        if o.records[r].state = sent & FAULT = 6 then
          clearing := false;
          clear_found := false;
        endif;
      endif;
    endif;
  endif;

  -- answer at edge 4

  if o.s3.kind = own_snoop then
    snoop_hit := tracker_hit | o.s3.pending;
    if tracker_hit then
      snoop_quarter := tracker_quarter;
    elsif o.s3.pending then
      snoop_quarter := o.s3.quarter;
    endif;
    assert snoop_hit = o.s3.expect_hit "snoop answer differs from the ordering point";
    if snoop_hit then
      assert snoop_quarter = o.s3.expect_quarter "snoop answers with the wrong header code";
    endif;
    if tracker_hit then
      cover "hit in the tracker" true;
    endif;
    if o.s3.pending & o.records[o.s3.found_record].state = sent then
      cover "hit on a header already sent" true;
    endif;
  endif;

  -- tracker write port: a snoop's clear goes ahead of a dispatch, and a
  -- dispatch whose report has arrived is not written

  write_valid := false;
  write_foreign := false;
  if tracker_hit then
    write_valid := true;
    if o.s3.kind = foreign_entry then
      write_foreign := true;
    else
      write_entry := o.s3.index;
      write_nibble := nibble_of(o.s3.block);
      write_busy := false;
    endif;
    if o.dispatch.valid then
      cover "dispatch write held by a tracker hit" true;
    endif;
  elsif o.dispatch.valid & !dispatch_reported then
    write_valid := true;
    write_entry := o.dispatch.entry;
    write_nibble := nibble_of(o.dispatch.block);
    write_busy := true;
  endif;

  -- block states after this edge

  for x: entry_index do
    for y: nibble_index do
      late := received_kind[x][y];
      if o.retire_clear[x] then
        next_state[x][y] := idle;
      elsif write_valid & !write_foreign & write_entry = x & write_nibble = y
            & !(FAULT = 13 & late = commit) then
        if write_busy then
          next_state[x][y] := busy;
        else
          next_state[x][y] := idle;
          if late = commit then
            cover "hit and commit report at the same edge" true;
          endif;
        endif;
      elsif late = commit then
        if received_quarter[x][y] then
          next_state[x][y] := quarter;
        else
          next_state[x][y] := half;
        endif;
      elsif late != no_report then
        next_state[x][y] := idle;
      else
        next_state[x][y] := o.entries[x].state[y];
      endif;
    endfor;
  endfor;

  -- retire snapshot and the merge's permission

  retire_committed := false;
  retire_clean := false;
  if o.retire.phase = retire_hold then
    for x: nibble_index do
      committed_mask[x] := committed_state(o.retire.snapshot[x]);
      if committed_mask[x] then
        retire_committed := true;
      endif;
    endfor;
    e := o.retire.index;
    retire_clean := o.candidates[e] & !dispatching[e] & !(o.retire.touched & FAULT != 1);
    if o.lookup.busy & o.lookup.view.found then
      if o.lookup.view.index = e then
        retire_clean := false;
      endif;
    endif;
    if dispatching[e] & FAULT = 12 then
      retire_clean := o.candidates[e] & !o.retire.touched;
    endif;
  endif;

  -- bank users after the snoop, in order: merge, entry write, send

  for k: bank_index do
    snoop_use[k] := false;
    merge_want[k] := false;
    entry_want[k] := false;
    send_want[k] := false;
  endfor;
  if o.s2.kind = own_snoop then
    if o.s2.pending then
      snoop_use[record_bank(o.s2.found_record)] := true;
    endif;
  elsif o.s2.kind = foreign_record then
    snoop_use[o.s2.bank] := true;
  endif;
  if o.merge.phase = merge_read | o.merge.phase = merge_write then
    if o.merge.phase = merge_write then
      merge_bank := record_bank(o.merge.target);
    else
      merge_bank := o.merge.read_bank;
    endif;
    merge_want[merge_bank] := true;
  endif;
  if o.entry_row.pending then
    entry_want[entry_bank(o.entry_row.index)] := true;
  endif;
  if o.send.phase = send_read then
    send_want[record_bank(o.send.target)] := true;
  endif;
  merge_go := false;
  entry_go := false;
  for k: bank_index do
    merge_use[k] := merge_want[k] & !snoop_use[k];
    entry_use[k] := entry_want[k] & !snoop_use[k] & !merge_want[k];
    if merge_use[k] then
      merge_go := true;
    endif;
    if entry_use[k] then
      entry_go := true;
    endif;
  endfor;
  merge_read_go := o.merge.phase = merge_read & merge_go;
  send_read_go := false;
  for k: bank_index do
    send_use[k] := send_want[k] & !snoop_use[k] & !merge_want[k] & !entry_want[k] & !merge_read_go;
    if send_use[k] then
      send_read_go := true;
    endif;
  endfor;

  -- merge of the retiring entry

  merge_valid := o.retire.phase = retire_hold & retire_committed;
  merge_checking := o.merge.phase = merge_check & merge_valid;
  link_current := false;
  link_live := false;
  link_sent := false;
  merge_refuse := false;
  if merge_checking then
    if o.link.occupied then
      link_current := o.link.line = o.retire.line;
    endif;
    link_live := link_current & o.link.open;
    link_sent := link_current & o.link.closed & FAULT != 11;
    merge_refuse := link_sent | (!link_live & !o.free_any);
    if merge_refuse then
      cover "merge refused for want of a record" !link_sent;
    endif;
  endif;
  merge_try := o.merge.phase = merge_write & merge_valid & merge_go & !clearing;
  merge_fit := false;
  if merge_try then
    target_live := o.records[o.merge.target].state = buffered | o.records[o.merge.target].state = waiting;
    merge_fit := retire_clean & (o.merge.new | target_live);
    if !merge_fit then
      cover "merge given up at its write" true;
    endif;
  endif;
  merge_done := merge_try & merge_fit;
  merge_abort := (merge_checking & merge_refuse) | (merge_try & !merge_fit);
  create := merge_done & o.merge.new;
  if merge_done then
    for x: nibble_index do
      if o.merge.new then
        merge_pending[x] := committed_mask[x];
      else
        assert !(o.merge.kept[x] & committed_mask[x]) "merge meets a pending header of the same block";
        merge_pending[x] := o.merge.kept[x] | committed_mask[x];
      endif;
    endfor;
    if o.merge.new then
      cover "merge creates a record" true;
    else
      cover "merge joins a record" o.records[o.merge.target].state = waiting;
    endif;
  endif;

  -- send and credits

  send_live := false;
  send_write := false;
  if o.send.phase != send_idle then
    send_live := o.records[o.send.target].state = waiting;
  endif;
  if o.send.phase = send_out then
    send_blocked := o.send.spoiled & FAULT != 5;
    if clear_found then
      if clear_record = o.send.target then
        send_blocked := true;
      endif;
    endif;
    if o.s1.kind = own_snoop & FAULT != 3 then
      if o.records[o.send.target].state != free then
        if o.records[o.send.target].line = line_of(o.s1.block) then
          send_blocked := true;
        endif;
      endif;
    endif;
    if o.s2.kind = own_snoop & FAULT != 4 then
      if o.s2.pending & o.s2.found_record = o.send.target then
        send_blocked := true;
      endif;
    endif;
    send_write := send_live & !send_blocked
                & exists x: nibble_index do o.header.mask[x] endexists;
    if send_live & send_blocked then
      cover "send gives way" true;
    endif;
  endif;
  credit_returns := o.credit_in & o.credits != HEADER_CREDITS;
  if credit_returns then
    credit_record := o.sent_order[0];
  endif;

  -- write-out of the oldest buffered line

  cap_needed := o.cap_wanted & !any_waiting(o) & !any_sent(o);
  head_buffered := false;
  if o.order_count > 0 then
    head_record := o.order[0];
    head_buffered := o.records[head_record].state = buffered;
  endif;
  writeout := head_buffered & !(snoop_removes & FAULT != 16) & (input.age | cap_needed);
  if writeout & cap_needed then
    cover "write-out for want of a record" true;
  endif;

  -- retire

  for x: entry_index do
    candidate[x] := o.entries[x].valid & o.entries[x].busy_count = 0 & o.entries[x].expired
                  & !commit_entry[x] & (!dispatching[x] | FAULT = 12);
  endfor;
  retire_start := o.retire.phase = retire_idle & !o.entry_row.pending & !o.allocating.valid
                & exists x: entry_index do o.candidates[x] endexists;
  retire_done := o.retire.phase = retire_hold & ((retire_clean & !retire_committed) | merge_done);
  retire_end := o.retire.phase = retire_hold & (retire_done | merge_abort | !retire_clean);

  -- lookup decision

  accept := input.lookup & o.lookup.ready;
  decide := false;
  fire := false;
  allocate := false;
  if o.lookup.busy then
    b := o.lookup.block;
    n := nibble_of(b);
    lookup_snooped := o.lookup.view.snooped;
    if o.s1.kind = own_snoop then
      if o.s1.block = b then
        lookup_snooped := true;
      endif;
    endif;
    if FAULT = 9 then
      lookup_snooped := false;
    endif;
    lookup_stale := o.lookup.view.report_stale | o.lookup.view.dispatch_stale | o.lookup.view.merge;
    if o.lookup.view.found & FAULT != 10 then
      if !o.entries[o.lookup.view.index].valid then
        lookup_stale := true;
      endif;
    endif;
    lookup_committed := o.lookup.view.found & committed_state(o.lookup.view.state);
    lookup_in_flight := o.lookup.view.found & o.lookup.view.state = busy;
    lookup_cancelled := false;
    if lookup_in_flight then
      lookup_cancelled := cancel_has(o, o.lookup.view.index, n) | o.entries[o.lookup.view.index].overflow;
    endif;
    lookup_drop := lookup_committed | o.lookup.view.pending | (lookup_in_flight & !lookup_cancelled);
    lookup_dispatch := !lookup_drop & !lookup_cancelled;
    lookup_room := o.lookup.view.found | (o.lookup.view.free & !o.entry_row.pending & !o.allocating.valid);
    decide := !lookup_snooped & !lookup_stale & !o.dispatch.valid & (!lookup_dispatch | lookup_room);
    fire := decide & lookup_dispatch;
    allocate := fire & !o.lookup.view.found;
    if o.lookup.busy & !decide & lookup_stale then
      cover "lookup reads again" true;
    endif;
  endif;

  -- slices: commit, skip and drop

  for x: block_index do
    clear_report(m.reports[x]);
    switch input.slice[x]
    case commit_half, commit_quarter:
      assert !o.ghost[x].must_cancel "commit after a snoop that should have cancelled it";
      m.reports[x].kind := commit;
      m.reports[x].quarter := input.slice[x] = commit_quarter;
      m.reports[x].entry := o.slices[x].entry;
      m.ghost[x].pending := true;
      m.ghost[x].quarter := input.slice[x] = commit_quarter;
      m.ghost[x].sent := false;
      m.ghost[x].owned := false;
    case skip_block:
      m.reports[x].kind := skip;
      m.reports[x].entry := o.slices[x].entry;
    case drop_block:
      assert o.ghost[x].must_cancel "drop of a block that no snoop cancelled";
      m.reports[x].kind := drop;
      m.reports[x].entry := o.slices[x].entry;
    else
    endswitch;
    if input.slice[x] != no_event then
      clear_slice(m.slices[x]);
      m.ghost[x].dispatched := false;
      m.ghost[x].must_cancel := false;
    endif;
    m.received[x] := o.reports[x];
  endfor;

  -- ordering point of the snoop in stage 1: every commit at or before this
  -- edge goes before it

  if o.s1.kind = own_snoop then
    b := o.s1.block;
    m.ghost[b].snooped := true;
    if m.ghost[b].dispatched then
      m.ghost[b].must_cancel := true;
    endif;
  endif;

  -- slices' snoop register, cancel and the dispatch reaching the slice

  m.slice_snoop_valid := o.s1.kind = own_snoop;
  if m.slice_snoop_valid then
    m.slice_snoop := o.s1.block;
  else
    undefine m.slice_snoop;
  endif;
  for x: block_index do
    if slice_blocked(o, x) & m.slices[x].state = held then
      m.slices[x].cancelled := true;
    endif;
    if o.slices[x].state = loading then
      m.slices[x].state := held;
      m.slices[x].cancelled := false;
    endif;
  endfor;
  if o.response.valid & o.response.kind = answer_dispatch then
    b := o.response.block;
    assert m.slices[b].state = absent "two rebuilds of one block";
    m.slices[b].state := loading;
    m.slices[b].entry := o.response.entry;
    undefine m.slices[b].cancelled;
    m.ghost[b].dispatched := true;
    m.ghost[b].must_cancel := false;
    m.ghost[b].snooped := false;
  endif;

  -- snoop stages

  clear_stage(m.s3);
  if o.s2.kind != no_snoop then
    m.s3.kind := o.s2.kind;
    if o.s2.kind = foreign_record then
      m.s3.bank := o.s2.bank;
    endif;
    if o.s2.kind = own_snoop then
      b := o.s2.block;
      n := nibble_of(b);
      m.s3.block := b;
      m.s3.expect_hit := o.s2.expect_hit;
      copy_flag(m.s3.expect_quarter, o.s2.expect_quarter);

      m.s3.found := o.s2.found;
      m.s3.same := o.s2.same;
      m.s3.early_commit := false;
      m.s3.early_quarter := false;
      m.s3.early_report := false;
      m.s3.dispatched := false;
      if o.s2.found then
        m.s3.index := o.s2.index;
        m.s3.state := o.s2.state;
        late := received_kind[o.s2.index][n];
        m.s3.early_commit := late = commit;
        m.s3.early_report := late != no_report;
        if late = commit then
          m.s3.early_quarter := received_quarter[o.s2.index][n];
          cover "commit report received at edge 2" true;
        endif;
        if o.dispatch.valid then
          m.s3.dispatched := o.dispatch.entry = o.s2.index & nibble_of(o.dispatch.block) = n;
        endif;
      else
        m.s3.state := idle;
      endif;

      m.s3.pending := o.s2.pending;
      m.s3.record_found := o.s2.record_found;
      if o.s2.record_found then
        r := o.s2.found_record;
        m.s3.found_record := r;
        if occupied(o, r) then
          for x: nibble_index do
            m.s3.remaining[x] := o.records[r].pending[x] & x != n;
          endfor;
          if o.s2.same_line & o.s3.kind = own_snoop & FAULT != 8 then
            if o.s3.pending then
              m.s3.remaining[nibble_of(o.s3.block)] := false;
            endif;
          endif;
        endif;
        if o.s2.pending then
          copy_flag(m.s3.quarter, o.records[r].quarter[n]);
        endif;
      endif;
    endif;
  endif;

  clear_stage(m.s2);
  if o.s1.kind != no_snoop then
    m.s2.kind := o.s1.kind;
    if o.s1.kind = foreign_record then
      m.s2.bank := o.s1.bank;
    endif;
    if o.s1.kind = own_snoop then
      b := o.s1.block;
      l := line_of(b);
      n := nibble_of(b);
      m.s2.block := b;

      found_entry := entry_of_line(o, l);
      m.s2.found := found_entry != ENTRY_COUNT;
      m.s2.same := o.s2.kind = own_snoop;
      if m.s2.same then
        m.s2.same := o.s2.block = b;
      endif;
      if m.s2.found then
        m.s2.index := found_entry;
        m.s2.state := next_state[found_entry][n];
      else
        m.s2.index := 0;
        m.s2.state := idle;
      endif;

      found_record := record_of_line(o, l);
      m.s2.record_found := found_record != RECORD_COUNT;
      m.s2.pending := false;
      if merge_done & o.retire.line = l & FAULT != 2 then
        cover "snoop in stage 1 at a merge into its line" true;
        m.s2.record_found := true;
        m.s2.found_record := o.merge.target;
        m.s2.pending := merge_pending[n];
      elsif m.s2.record_found then
        m.s2.found_record := found_record;
        m.s2.pending := o.records[found_record].pending[n];
      endif;
      if FAULT != 7 then
        if o.s3.kind = own_snoop then
          if o.s3.pending & o.s3.block = b then
            m.s2.pending := false;
          endif;
        endif;
        if o.s2.kind = own_snoop then
          if o.s2.pending & o.s2.block = b then
            m.s2.pending := false;
          endif;
        endif;
      endif;
      m.s2.same_line := o.s2.kind = own_snoop;
      if m.s2.same_line then
        m.s2.same_line := line_of(o.s2.block) = l;
      endif;

      m.s2.expect_hit := m.ghost[b].pending;
      if m.ghost[b].pending then
        m.s2.expect_quarter := m.ghost[b].quarter;
        m.ghost[b].pending := false;
        m.ghost[b].owned := true;
      endif;
    endif;
  endif;

  clear_stage(m.s1);
  m.s1.kind := input.snoop;
  if input.snoop = own_snoop then
    m.s1.block := input.snoop_block;
    if SNOOP_LIMIT != 0 then
      m.snoops_left := o.snoops_left - 1;
    endif;
  elsif input.snoop = foreign_record then
    m.s1.bank := input.snoop_bank;
  endif;

  -- cancel list

  if block_busy then
    present := cancel_has(o, o.s3.index, nibble_of(o.s3.block));
    full := forall p: place_index do o.cancel[p].valid endforall;
    insert := !present & !full;
    if full & !present then
      cover "cancel list full" true;
    endif;
  else
    insert := false;
  endif;
  placed := false;
  for p: place_index do
    if o.cancel[p].valid then
      if received_kind[o.cancel[p].entry][o.cancel[p].nibble] != no_report then
        m.cancel[p].valid := false;
        undefine m.cancel[p].entry;
        undefine m.cancel[p].nibble;
      endif;
    elsif insert & !placed then
      placed := true;
      m.cancel[p].valid := true;
      m.cancel[p].entry := o.s3.index;
      m.cancel[p].nibble := nibble_of(o.s3.block);
    endif;
  endfor;

  -- tracker entries

  for x: entry_index do
    m.candidates[x] := candidate[x];
    m.retire_clear[x] := false;
    m.entries[x].state := next_state[x];
    busy_total := o.entries[x].busy_count - report_count[x];
    if dispatching[x] & o.dispatch.fresh then
      busy_total := busy_total + 1;
    endif;
    assert busy_total >= 0 & busy_total <= NIBBLE_COUNT "busy count out of range";
    m.entries[x].busy_count := busy_total;
    m.entries[x].overflow := o.entries[x].busy_count != 0 & o.entries[x].overflow;
    if block_busy & full & !present & o.s3.index = x & o.entries[x].busy_count != 0 then
      m.entries[x].overflow := true;
    endif;
    m.entries[x].expired := (o.entries[x].expired | input.expire[x]) & !commit_entry[x] & !dispatching[x];
    if retire_done & o.retire.index = x then
      m.entries[x].valid := false;
      m.retire_clear[x] := true;
    endif;
    if o.allocating.valid & o.allocating.index = x then
      assert !o.entries[x].valid "allocation of a valid entry";
      m.entries[x].valid := true;
      m.entries[x].line := line_of(o.lookup.block);
      m.entries[x].linked := o.allocating.linked;
      if o.allocating.linked then
        m.entries[x].link := o.allocating.link;
      else
        undefine m.entries[x].link;
      endif;
      m.entries[x].overflow := false;
      m.entries[x].expired := false;
      undefine m.entries[x].address;
    endif;
    if !m.entries[x].valid then
      undefine m.entries[x].line;
      undefine m.entries[x].linked;
      undefine m.entries[x].link;
      undefine m.entries[x].address;
      m.entries[x].overflow := false;
      m.entries[x].expired := false;
    endif;
  endfor;

  -- header line address of a new entry, written when its bank is free

  if entry_go then
    m.entries[o.entry_row.index].address := o.entry_row.address;
  endif;
  m.entry_row.pending := o.allocating.valid | (o.entry_row.pending & !entry_go);
  if o.allocating.valid then
    m.entry_row.index := o.allocating.index;
    m.entry_row.address := line_of(o.lookup.block);
  elsif !m.entry_row.pending then
    undefine m.entry_row.index;
    undefine m.entry_row.address;
  endif;

  -- lookup view, read in the cycle of the acceptance and while it waits

  m.lookup.ready := !accept & !(o.lookup.busy & !decide);
  m.lookup.busy := accept | (o.lookup.busy & !decide);
  if accept then
    m.lookup.block := input.lookup_block;
    if LOOKUP_LIMIT != 0 then
      m.lookups_left := o.lookups_left - 1;
    endif;
    m.lookup.snooped := m.ghost[input.lookup_block].snooped;
  elsif !m.lookup.busy then
    undefine m.lookup.snooped;
    if !allocate then
      undefine m.lookup.block;
    endif;
  endif;
  clear_view(m.lookup.view);
  if m.lookup.busy then
    if accept then
      search := input.lookup_block;
    else
      search := o.lookup.block;
    endif;
    l := line_of(search);
    n := nibble_of(search);
    count := 0;
    m.lookup.view.found := false;
    m.lookup.view.index := 0;
    for x: entry_index do
      if o.entries[x].valid then
        if o.entries[x].line = l then
          count := count + 1;
          m.lookup.view.found := true;
          m.lookup.view.index := x;
        endif;
      endif;
      if o.allocating.valid & o.allocating.index = x then
        if line_of(o.lookup.block) = l then
          count := count + 1;
          m.lookup.view.found := true;
          m.lookup.view.index := x;
        endif;
      endif;
    endfor;
    assert count <= 1 "a line is found in two tracker entries";
    if m.lookup.view.found then
      m.lookup.view.state := o.entries[m.lookup.view.index].state[n];
    endif;
    m.lookup.view.report_stale := received_kind[m.lookup.view.index][n] != no_report;
    m.lookup.view.dispatch_stale := false;
    if o.dispatch.valid then
      m.lookup.view.dispatch_stale := o.dispatch.entry = m.lookup.view.index & nibble_of(o.dispatch.block) = n;
    endif;
    m.lookup.view.free := false;
    for x: entry_index do
      if !o.entries[x].valid & !(o.allocating.valid & o.allocating.index = x) & !m.lookup.view.free then
        m.lookup.view.free := true;
        m.lookup.view.free_index := x;
      endif;
    endfor;
    m.lookup.view.snooped := false;
    if o.s1.kind = own_snoop then
      if o.s1.block = search then
        m.lookup.view.snooped := true;
      endif;
    endif;
    if o.s2.kind = own_snoop then
      if o.s2.block = search then
        m.lookup.view.snooped := true;
      endif;
    endif;
    if o.s3.kind = own_snoop then
      if o.s3.block = search then
        m.lookup.view.snooped := true;
      endif;
    endif;
    m.lookup.view.record_found := false;
    m.lookup.view.pending := false;
    for x: record_index do
      if occupied(o, x) & !(clear_found & clear_free & clear_record = x) & !(credit_returns & credit_record = x) then
        if o.records[x].line = l then
          m.lookup.view.record_found := true;
          m.lookup.view.found_record := x;
          m.lookup.view.pending := o.records[x].pending[n];
        endif;
      endif;
    endfor;
    m.lookup.view.merge := merge_done & o.retire.line = l;
  endif;

  -- lookup answer

  m.response.valid := decide;
  if decide then
    b := o.lookup.block;
    m.response.block := b;
    if lookup_dispatch then
      m.response.kind := answer_dispatch;
      assert !m.ghost[b].dispatched "dispatch of a block already in flight";
      assert !m.ghost[b].pending "dispatch of a block whose header is pending";
      cover "dispatch joins an entry" o.lookup.view.found;
    elsif lookup_drop then
      m.response.kind := answer_drop;
      assert !o.lookup.snooped "duplicate dropped against a rebuild that missed a snooped write";
      cover "drop against a header in the buffer" o.lookup.view.pending;
      cover "drop against a rebuild in flight" lookup_in_flight;
    else
      m.response.kind := answer_retry;
      cover "retry of a cancelled block" true;
    endif;
    if o.lookup.view.found then
      m.response.entry := o.lookup.view.index;
    elsif o.lookup.view.free then
      m.response.entry := o.lookup.view.free_index;
    endif;
  else
    undefine m.response.kind;
    undefine m.response.block;
    undefine m.response.entry;
  endif;

  m.dispatch.valid := fire | (o.dispatch.valid & tracker_hit & !dispatch_reported);
  m.dispatch.fresh := fire;
  if fire then
    m.dispatch.block := o.lookup.block;
    m.dispatch.entry := m.response.entry;
  elsif !m.dispatch.valid then
    undefine m.dispatch.entry;
    undefine m.dispatch.block;
  endif;

  m.allocating.valid := allocate;
  if allocate then
    m.allocating.index := o.lookup.view.free_index;
    m.allocating.linked := o.lookup.view.record_found;
    if o.lookup.view.record_found then
      m.allocating.link := o.lookup.view.found_record;
    else
      undefine m.allocating.link;
    endif;
  else
    undefine m.allocating.index;
    undefine m.allocating.linked;
    undefine m.allocating.link;
  endif;

  -- retire: pick, snapshot, then free or merge

  if retire_start then
    m.retire.phase := retire_read;
    placed := false;
    for k: 1..ENTRY_COUNT do
      e := (o.retire.last + k) % ENTRY_COUNT;
      if o.candidates[e] & !placed then
        placed := true;
        m.retire.index := e;
      endif;
    endfor;
  elsif o.retire.phase = retire_read then
    e := o.retire.index;
    m.retire.phase := retire_hold;
    m.retire.snapshot := o.entries[e].state;
    copy_line(m.retire.line, o.entries[e].line);
    copy_flag(m.retire.linked, o.entries[e].linked);
    if o.entries[e].valid then
      if o.entries[e].linked then
        m.retire.link := o.entries[e].link;
      endif;
    else
      cover "retire picks an entry freed at the last edge" true;
    endif;
    retire_snooped := false;
    if o.s1.kind = own_snoop & o.entries[e].valid then
      retire_snooped := line_of(o.s1.block) = o.entries[e].line;
    endif;
    if o.s2.kind = own_snoop then
      if o.s2.found & o.s2.index = e then
        retire_snooped := true;
      endif;
    endif;
    if o.s3.kind = own_snoop then
      if o.s3.found & o.s3.index = e then
        retire_snooped := true;
      endif;
    endif;
    m.retire.touched := retire_snooped;
  elsif o.retire.phase = retire_hold then
    if o.s1.kind = own_snoop & !isundefined(o.retire.line) then
      if line_of(o.s1.block) = o.retire.line then
        m.retire.touched := true;
        if merge_valid then
          cover "snoop of a line while it merges" true;
        endif;
      endif;
    endif;
    if retire_end then
      m.retire.phase := retire_idle;
      m.retire.last := o.retire.index;
    endif;
  endif;
  if m.retire.phase = retire_idle then
    undefine m.retire.index;
    undefine m.retire.snapshot;
    undefine m.retire.touched;
    undefine m.retire.line;
    undefine m.retire.linked;
    undefine m.retire.link;
  endif;

  -- the record linked to the retiring entry, looked at one cycle ahead

  undefine m.link;
  if o.retire.phase = retire_hold then
    m.link.occupied := false;
    if isundefined(o.retire.linked) then
      undefine m.link;
    elsif o.retire.linked then
      r := o.retire.link;
      m.link.occupied := occupied(o, r);
      if occupied(o, r) then
        m.link.line := o.records[r].line;
      endif;
      m.link.open := o.records[r].state = buffered | o.records[r].state = waiting;
      m.link.closed := o.records[r].state = sent;
    endif;
  endif;

  -- merge unit

  if !merge_valid then
    clear_merge(m.merge);
  else
    switch o.merge.phase
    case merge_idle:
      m.merge.phase := merge_check;
    case merge_check:
      if merge_refuse then
        clear_merge(m.merge);
      else
        m.merge.phase := merge_read;
        m.merge.new := !link_live;
        m.merge.entry_row := !link_live;
        if link_live then
          m.merge.target := o.retire.link;
          m.merge.read_bank := record_bank(o.retire.link);
        else
          m.merge.target := o.free_index;
          m.merge.read_bank := entry_bank(o.retire.index);
        endif;
      endif;
    case merge_read:
      if merge_go then
        m.merge.phase := merge_data;
        if o.merge.entry_row then
          copy_line(m.merge.read_address, o.entries[o.retire.index].address);
          undefine m.merge.read_quarter;
        else
          copy_line(m.merge.read_address, o.records[o.merge.target].address);
          copy_bits(m.merge.read_quarter, o.records[o.merge.target].quarter);
        endif;
      endif;
    case merge_data:
      m.merge.phase := merge_write;
      undefine m.merge.entry_row;
      undefine m.merge.read_bank;
      undefine m.merge.read_address;
      undefine m.merge.read_quarter;
      copy_line(m.merge.row_address, o.merge.read_address);
      for x: nibble_index do
        if committed_mask[x] then
          m.merge.row_quarter[x] := o.retire.snapshot[x] = quarter;
        elsif o.merge.new then
          undefine m.merge.row_quarter[x];
        else
          copy_flag(m.merge.row_quarter[x], o.merge.read_quarter[x]);
        endif;
      endfor;
      copy_bits(m.merge.kept, o.records[o.data_select].pending);
    case merge_write:
      if merge_try then
        clear_merge(m.merge);
      endif;
    endswitch;
  endif;

  -- bank writes of the merge's row, made whenever it holds the bank

  if o.merge.phase = merge_write & merge_go then
    r := o.merge.target;
    copy_line(m.records[r].address, o.merge.row_address);
    copy_bits(m.records[r].quarter, o.merge.row_quarter);
  endif;

  -- the pending mask mux, for a merge or send in the cycle after its read

  undefine m.data_select;
  if merge_read_go then
    m.data_select := o.merge.target;
  elsif send_read_go then
    m.data_select := o.send.target;
  endif;

  -- send unit

  send_pick := RECORD_COUNT;
  switch o.send.phase
  case send_idle:
    if any_waiting(o) & o.credits != 0 then
      for k: 1..RECORD_COUNT do
        if isundefined(o.send.last) then
          r := k - 1;
        else
          r := (o.send.last + k) % RECORD_COUNT;
        endif;
        if o.records[r].state = waiting & send_pick = RECORD_COUNT then
          send_pick := r;
        endif;
      endfor;
      m.send.phase := send_read;
      m.send.target := send_pick;
    endif;
  case send_read:
    if !send_live then
      m.send.phase := send_idle;
    elsif send_read_go then
      m.send.phase := send_data;
      copy_line(m.send.read_address, o.records[o.send.target].address);
      copy_bits(m.send.read_quarter, o.records[o.send.target].quarter);
    endif;
  case send_data:
    m.send.phase := send_out;
    m.send.spoiled := o.merge.phase = merge_write & o.merge.target = o.send.target;
    copy_bits(m.header.mask, o.records[o.data_select].pending);
    copy_bits(m.header.quarter, o.send.read_quarter);
    copy_line(m.header.address, o.send.read_address);
    undefine m.send.read_address;
    undefine m.send.read_quarter;
  case send_out:
    m.send.phase := send_idle;
    if send_write then
      m.send.last := o.send.target;
    endif;
  endswitch;
  if m.send.phase = send_idle then
    undefine m.send.target;
  endif;
  if m.send.phase != send_out then
    undefine m.send.spoiled;
    undefine m.header;
  endif;

  -- header write: every block written is pending, not handed over and not
  -- written before, with its committed code and line

  if send_write then
    l := o.header.address;
    for x: nibble_index do
      if o.header.mask[x] then
        b := block_at(l, x);
        assert !m.ghost[b].owned "walker writes a header that a hit gave to the render backend";
        assert m.ghost[b].pending "header written for a block with nothing pending";
        assert !m.ghost[b].sent "header written twice";
        assert o.header.quarter[x] = m.ghost[b].quarter "header written with the wrong code";
        m.ghost[b].sent := true;
      endif;
    endfor;
    assert o.records[o.send.target].line = l "header written to another line's address";
  endif;

  -- credits: a returned credit frees the oldest line sent, whose headers
  -- L2 reads now see

  m.credit_in := input.credit;
  m.credits := o.credits;
  if credit_returns then
    m.credits := m.credits + 1;
    assert o.write_count > 0 "credit without a header write";
    assert o.records[credit_record].line = o.writes[0].line "credit frees another line than the oldest written";
    for x: nibble_index do
      if o.writes[0].mask[x] then
        b := block_at(o.writes[0].line, x);
        if m.ghost[b].sent then
          m.ghost[b].pending := false;
        endif;
      endif;
    endfor;
    for k: credit_slot do
      if k + 1 < HEADER_CREDITS then
        m.writes[k] := o.writes[k + 1];
        copy_record(m.sent_order[k], o.sent_order[k + 1]);
      endif;
    endfor;
    undefine m.writes[HEADER_CREDITS - 1];
    undefine m.sent_order[HEADER_CREDITS - 1];
    m.write_count := o.write_count - 1;
    m.sent_count := o.sent_count - 1;
  endif;
  if send_write then
    m.writes[m.write_count].line := o.header.address;
    m.writes[m.write_count].mask := o.header.mask;
    m.write_count := m.write_count + 1;
    m.sent_order[m.sent_count] := o.send.target;
    m.sent_count := m.sent_count + 1;
    m.credits := m.credits - 1;
  endif;

  -- records

  for x: record_index do
    buffered_next := (o.records[x].state = buffered & !(clear_found & clear_record = x & clear_leave)
                      & !(writeout & head_record = x))
                   | (create & o.merge.target = x);
    waiting_next := (o.records[x].state = waiting & !(clear_found & clear_record = x & clear_free)
                     & !(send_write & o.send.target = x))
                  | (clear_found & clear_record = x & clear_leave & !clear_free)
                  | (writeout & head_record = x);
    sent_next := (o.records[x].state = sent & !(credit_returns & credit_record = x))
               | (send_write & o.send.target = x);
    assert (buffered_next ? 1 : 0) + (waiting_next ? 1 : 0) + (sent_next ? 1 : 0) <= 1 "record in two states";
    if buffered_next then
      m.records[x].state := buffered;
    elsif waiting_next then
      m.records[x].state := waiting;
    elsif sent_next then
      m.records[x].state := sent;
    else
      m.records[x].state := free;
    endif;
    if clear_found & clear_record = x then
      m.records[x].pending := o.s3.remaining;
    elsif merge_done & o.merge.target = x then
      m.records[x].pending := merge_pending;
    endif;
    if create & o.merge.target = x then
      m.records[x].line := o.retire.line;
    endif;
    if m.records[x].state = free then
      undefine m.records[x].line;
      undefine m.records[x].pending;
      keep_row := false;
      if m.s2.kind = own_snoop then
        keep_row := m.s2.pending & m.s2.found_record = x;
      endif;
      if keep_row then
        cover "snoop reads the row of a record freed behind it" true;
      else
        undefine m.records[x].address;
        undefine m.records[x].quarter;
      endif;
    else
      for y: nibble_index do
        if !m.records[x].pending[y] then
          undefine m.records[x].quarter[y];
        endif;
      endfor;
    endif;
  endfor;

  m.free_any := exists x: record_index do !occupied(o, x) endexists;
  undefine m.free_index;
  for x: record_index do
    if !occupied(o, x) & isundefined(m.free_index) then
      m.free_index := x;
    endif;
  endfor;
  m.cap_wanted := !o.free_any & (o.cap_wanted | (merge_checking & !link_live));

  -- creation order of buffered records; a removal lands one edge late

  remove_valid := (snoop_removes & clear_found) | writeout;
  if snoop_removes & clear_found then
    remove_record := clear_record;
  elsif writeout then
    remove_record := head_record;
  endif;
  kept := o.order_count;
  if o.removing then
    kept := kept - 1;
  endif;
  shift := false;
  for x: record_index do
    if o.removing & x < o.order_count then
      if o.order[x] = o.removing_record then
        shift := true;
      endif;
    endif;
    if create & kept = x then
      m.order[x] := o.merge.target;
    elsif shift & x + 1 < RECORD_COUNT then
      copy_record(m.order[x], o.order[x + 1]);
    endif;
  endfor;
  m.order_count := kept;
  if create then
    m.order_count := kept + 1;
  endif;
  for x: record_index do
    if x >= m.order_count then
      undefine m.order[x];
    endif;
  endfor;
  m.removing := remove_valid;
  if remove_valid then
    m.removing_record := remove_record;
  else
    undefine m.removing_record;
  endif;
end;

startstate
begin
  undefine m;
  clear_stage(m.s1);
  clear_stage(m.s2);
  clear_stage(m.s3);
  m.slice_snoop_valid := false;
  for b: block_index do
    clear_slice(m.slices[b]);
    clear_report(m.reports[b]);
    clear_report(m.received[b]);
    m.ghost[b].dispatched := false;
    m.ghost[b].must_cancel := false;
    m.ghost[b].pending := false;
    m.ghost[b].quarter := false;
    m.ghost[b].sent := false;
    m.ghost[b].owned := false;
    -- a block never dispatched may have been written, so no lookup may
    -- drop it before its first dispatch
    m.ghost[b].snooped := true;
  endfor;
  for e: entry_index do
    clear_entry(m.entries[e]);
    for n: nibble_index do
      m.entries[e].state[n] := idle;
    endfor;
    m.candidates[e] := false;
    m.retire_clear[e] := false;
  endfor;
  for p: place_index do
    m.cancel[p].valid := false;
  endfor;
  m.lookup.ready := true;
  m.lookup.busy := false;
  m.response.valid := false;
  m.dispatch.valid := false;
  m.dispatch.fresh := false;
  m.allocating.valid := false;
  m.entry_row.pending := false;
  m.retire.phase := retire_idle;
  m.retire.last := ENTRY_COUNT - 1;
  for r: record_index do
    free_record(m.records[r]);
  endfor;
  m.free_any := true;
  m.free_index := 0;
  m.cap_wanted := false;
  clear_merge(m.merge);
  m.send.phase := send_idle;
  m.credits := HEADER_CREDITS;
  m.credit_in := false;
  m.sent_count := 0;
  m.order_count := 0;
  m.removing := false;
  m.write_count := 0;
  m.lookups_left := LOOKUP_LIMIT;
  m.snoops_left := SNOOP_LIMIT;
end;

-- stimulus of one edge: a snoop, a lookup, at most one slice report and
-- one of credit, age and timer

const
  SNOOP_CHOICES: 1 + BLOCK_COUNT + 3;
  LOOKUP_CHOICES: 1 + BLOCK_COUNT;
  SLICE_CHOICES: 1 + 4 * BLOCK_COUNT;
  OTHER_CHOICES: 3 + ENTRY_COUNT;

function make_stimulus(snoop: 0..SNOOP_CHOICES-1; lookup: 0..LOOKUP_CHOICES-1;
                       slice: 0..SLICE_CHOICES-1; other: 0..OTHER_CHOICES-1): stimulus;
var s: stimulus;
begin
  undefine s;
  s.snoop := no_snoop;
  if snoop >= 1 & snoop <= BLOCK_COUNT then
    s.snoop := own_snoop;
    s.snoop_block := snoop - 1;
  elsif snoop = BLOCK_COUNT + 1 then
    s.snoop := foreign_entry;
  elsif snoop > BLOCK_COUNT + 1 then
    s.snoop := foreign_record;
    s.snoop_bank := snoop - BLOCK_COUNT - 2;
  endif;
  s.lookup := lookup != 0;
  if lookup != 0 then
    s.lookup_block := lookup - 1;
  endif;
  for b: block_index do
    s.slice[b] := no_event;
  endfor;
  if slice != 0 then
    switch (slice - 1) % 4
    case 0: s.slice[(slice - 1) / 4] := commit_half;
    case 1: s.slice[(slice - 1) / 4] := commit_quarter;
    case 2: s.slice[(slice - 1) / 4] := skip_block;
    else s.slice[(slice - 1) / 4] := drop_block;
    endswitch;
  endif;
  s.credit := other = 1;
  s.age := other = 2;
  for e: entry_index do
    s.expire[e] := other = 3 + e;
  endfor;
  return s;
end;

function snoop_allowed(snoop: 0..SNOOP_CHOICES-1): boolean;
begin
  if snoop = 0 then
    return true;
  elsif snoop <= BLOCK_COUNT then
    return SNOOP_LIMIT = 0 | m.snoops_left != 0;
  endif;
  return FOREIGN_SNOOPS;
end;

function lookup_allowed(lookup: 0..LOOKUP_CHOICES-1): boolean;
begin
  return lookup = 0 | (m.lookup.ready & (LOOKUP_LIMIT = 0 | m.lookups_left != 0));
end;

function slice_allowed(slice: 0..SLICE_CHOICES-1): boolean;
var b: block_index;
begin
  if slice = 0 then
    return true;
  endif;
  b := (slice - 1) / 4;
  if m.slices[b].state != held then
    return false;
  endif;
  if REPORT_AFTER_WRITE & m.dispatch.valid then
    if m.dispatch.block = b then
      return false;
    endif;
  endif;
  switch (slice - 1) % 4
  case 0, 1:
    return !m.slices[b].cancelled & !slice_blocked(m, b);
  case 2:
    return true;
  else
    return m.slices[b].cancelled;
  endswitch;
end;

function other_allowed(other: 0..OTHER_CHOICES-1): boolean;
begin
  switch other
  case 0:
    return true;
  case 1:
    return outstanding_credits(m) != 0;
  case 2:
    return m.order_count != 0;
  else
    return m.entries[other - 3].valid & !m.entries[other - 3].expired;
  endswitch;
end;

ruleset snoop: 0..SNOOP_CHOICES-1; lookup: 0..LOOKUP_CHOICES-1;
        slice: 0..SLICE_CHOICES-1; other: 0..OTHER_CHOICES-1 do
  rule "clock edge"
    snoop_allowed(snoop) & lookup_allowed(lookup) & slice_allowed(slice) & other_allowed(other)
  ==>
  begin
    edge(make_stimulus(snoop, lookup, slice, other));
  endrule;
endruleset;

-- once inputs stop, slices report at the first chance, timers run out,
-- lines are written out and credits return; the drain is run from every
-- state and the state put back, so it adds no states

function drain_stimulus(): stimulus;
var s: stimulus;
begin
  undefine s;
  s.snoop := no_snoop;
  s.lookup := false;
  for b: block_index do
    s.slice[b] := no_event;
    if m.slices[b].state = held & !(m.dispatch.valid & m.dispatch.block = b) then
      if m.slices[b].cancelled then
        s.slice[b] := drop_block;
      elsif !slice_blocked(m, b) then
        s.slice[b] := commit_half;
      endif;
    endif;
  endfor;
  s.credit := outstanding_credits(m) != 0;
  s.age := true;
  for e: entry_index do
    s.expire[e] := m.entries[e].valid;
  endfor;
  return s;
end;

rule "drain check"
  DRAIN_CHECK & !drained(m)
==>
var saved: machine;
    steps: 0..DRAIN_LIMIT;
begin
  saved := m;
  steps := 0;
  while !drained(m) & steps < DRAIN_LIMIT do
    edge(drain_stimulus());
    steps := steps + 1;
  endwhile;
  assert drained(m) "pipeline does not drain once inputs stop";
  m := saved;
end;

invariant "committed header is held until written or handed over"
  forall b: block_index do
    (m.ghost[b].pending & !m.ghost[b].sent) -> header_held(m, b)
  endforall;

-- the slice cancels one edge after the ordering point
invariant "slice cancel agrees with the ordering point"
  forall b: block_index do
    m.slices[b].state = held ->
      ((m.slices[b].cancelled -> m.ghost[b].must_cancel)
       & (m.ghost[b].must_cancel -> (m.slices[b].cancelled | slice_blocked(m, b))))
  endforall;

invariant "a line has at most one record and one entry"
  forall l: line_index do
    (forall r: record_index do
       forall q: record_index do
         (r != q & m.records[r].state != free & m.records[q].state != free)
           -> (m.records[r].line != l | m.records[q].line != l)
       endforall
     endforall)
    & (forall e: entry_index do
         forall f: entry_index do
           (e != f & m.entries[e].valid & m.entries[f].valid)
             -> (m.entries[e].line != l | m.entries[f].line != l)
         endforall
       endforall)
  endforall;

invariant "a buffered or waiting record holds a pending block"
  forall r: record_index do
    (m.records[r].state = buffered | m.records[r].state = waiting)
      -> exists n: nibble_index do m.records[r].pending[n] endexists
  endforall;

function order_holds(r: record_index): 0..RECORD_COUNT;
var count: 0..RECORD_COUNT;
begin
  count := 0;
  for x: record_index do
    if x < m.order_count then
      if m.order[x] = r then
        count := count + 1;
      endif;
    endif;
  endfor;
  if m.removing then
    if m.removing_record = r then
      count := count - 1;
    endif;
  endif;
  return count;
end;

invariant "creation order holds every buffered record once"
  forall r: record_index do
    order_holds(r) = (m.records[r].state = buffered ? 1 : 0)
  endforall;
