const
  LINES: 2;
  SPARES: 2;
  TAGS: 2;
  ENTRIES: 2;
  CLINES: 1;
  VALUES: 2;
  DEPTH: 2;
  REQUESTS: 3;
  PACKETS: 2;
  CLEAR_CYCLES: 2;
  WAITERS: TAGS + ENTRIES;

type
  line_t: scalarset(LINES);
  spare_t: scalarset(SPARES);
  tag_t: scalarset(TAGS);
  entry_t: scalarset(ENTRIES);
  cline_t: scalarset(CLINES);
  value_t: scalarset(VALUES);
  rank_t: 0..ENTRIES-1;
  slot_t: 0..DEPTH-1;
  depth_t: 0..DEPTH;
  waiter_index_t: 0..WAITERS-1;
  waiter_count_t: 0..WAITERS;

  -- request beat in rows 1 to 3; a beat with neither slot is a bubble
  beat_t: record
    config: boolean;
    read_valid: boolean;
    tag: tag_t;
    write_valid: boolean;
    entry: entry_t;
    spare_read: boolean;
    cline: cline_t;
    spare_write: boolean;
  end;

  -- one remap entry per page, each page holding one modelled line
  table_entry_t: record
    valid: boolean;
    spare: spare_t;
  end;

  context_state_t: enum {CONTEXT_FREE, CONTEXT_PIPE, CONTEXT_ISSUED};
  context_t: record
    state: context_state_t;
    line: line_t;
    forwarded: boolean;
    source: entry_t;
    remapped: boolean;
    spare: spare_t;
    cached: boolean;
    cline: cline_t;
    waiting: boolean;
    expect_line: value_t;
    expect_slice: value_t;
    expect_remapped: boolean;
  end;

  -- home write of an entry: held, travelling in a write slot, waiting for a free
  -- write slot (released or displaced), or gone east
  home_t: enum {HOME_HELD, HOME_PIPE, HOME_PENDING, HOME_LEFT};
  update_t: enum {UPDATE_LOOKUP, UPDATE_READY, UPDATE_WAITING, UPDATE_PROBED, UPDATE_DONE};
  entry_record_t: record
    used: boolean;
    line: line_t;
    value: value_t;
    rank: rank_t;
    decided: boolean;
    before_config: boolean;
    home: home_t;
    superseded: boolean;
    pins: 0..TAGS;
    update: update_t;
    spare: spare_t;
    cline: cline_t;
    older: entry_t;
    wait_slice: boolean;
    older_reads: array [tag_t] of boolean;
    expect_remapped: boolean;
    expect_spare: spare_t;
  end;

  cache_state_t: enum {CACHE_FREE, CACHE_FILLING, CACHE_VALID};
  cache_line_t: record
    state: cache_state_t;
    spare: spare_t;
    value: value_t;
    dirty: boolean;
    readers: 0..TAGS;
    updates: 0..ENTRIES;
    issued: boolean;
  end;

  write_back_t: record
    valid: boolean;
    slotted: boolean;
    spare: spare_t;
    value: value_t;
  end;

  waiter_t: record
    is_read: boolean;
    tag: tag_t;
    entry: entry_t;
  end;

  return_kind_t: enum {RETURN_NONE, RETURN_FORWARD, RETURN_SLICE, RETURN_PLAIN, RETURN_REPLAY, RETURN_FILL};
  return_stage_t: record
    kind: return_kind_t;
    tag: tag_t;
    cline: cline_t;
    value: value_t;
    slice: value_t;
  end;

  command_t: record
    write: boolean;
    tag: tag_t;
    cline: cline_t;
    value: value_t;
  end;
  queue_t: record
    count: depth_t;
    slot: array [slot_t] of command_t;
  end;

  return_t: record
    valid: boolean;
    line: line_t;
    value: value_t;
  end;

  fill_t: record
    valid: boolean;
    spare: spare_t;
    value: value_t;
  end;

  -- what the front end and the scheduler offer in one cycle
  input_t: record
    read_valid: boolean;
    read_tag: tag_t;
    read_line: line_t;
    write_valid: boolean;
    write_line: line_t;
    write_value: value_t;
    config: boolean;
    table_clear: boolean;
    config_line: line_t;
    config_valid: boolean;
    config_spare: spare_t;
    return_read: boolean;
    return_tag: tag_t;
    return_fill: boolean;
    return_cline: cline_t;
  end;

var
  input: input_t;
  rows: array [1..3] of beat_t;
  config_pending: boolean;
  config_clear: boolean;
  clear_left: 0..CLEAR_CYCLES;
  returns_row: array [1..2] of return_stage_t;
  pause: boolean;

  table: array [line_t] of table_entry_t;
  contexts: array [tag_t] of context_t;
  entries: array [entry_t] of entry_record_t;
  cache: array [cline_t] of cache_line_t;
  write_back: write_back_t;
  waiters: record
    count: waiter_count_t;
    slot: array [waiter_index_t] of waiter_t;
  end;
  claim_valid: boolean;
  claim: cline_t;

  home_queues: array [line_t] of queue_t;
  spare_queues: array [spare_t] of queue_t;
  read_returns: array [tag_t] of return_t;
  fill_returns: array [cline_t] of fill_t;
  home_dram: array [line_t] of value_t;
  spare_dram: array [spare_t] of value_t;

  requests_left: 0..REQUESTS;
  config_left: 0..PACKETS;
  view: array [line_t] of table_entry_t;
  expect_line: array [line_t] of value_t;
  expect_spare: array [spare_t] of value_t;

-- scheduler queues

procedure push(var q: queue_t; write: boolean);
begin
  assert q.count < DEPTH "scheduler queue overflow";
  undefine q.slot[q.count];
  q.slot[q.count].write := write;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: slot_t do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure send_read(t: tag_t; l: line_t);
begin
  push(home_queues[l], false);
  home_queues[l].slot[home_queues[l].count - 1].tag := t;
end;

-- cache lines, pins and the claim

function pinned(c: cline_t): boolean;
begin
  return cache[c].readers > 0 | cache[c].updates > 0;
end;

function can_allocate(c: cline_t): boolean;
begin
  return !pinned(c) & !(cache[c].state = CACHE_VALID & cache[c].dirty & write_back.valid);
end;

function any_free_line(): boolean;
begin
  return exists c: cline_t do can_allocate(c) end;
end;

function free_line(): cline_t;
var found: cline_t;
begin
  for c: cline_t do
    if can_allocate(c) then
      found := c;
    end;
  end;
  return found;
end;

function cached_line(spare: spare_t): boolean;
begin
  return exists c: cline_t do cache[c].state != CACHE_FREE & cache[c].spare = spare end;
end;

function find_line(spare: spare_t): cline_t;
var found: cline_t;
begin
  for c: cline_t do
    if cache[c].state != CACHE_FREE & cache[c].spare = spare then
      found := c;
    end;
  end;
  return found;
end;

function same_waiter(a: waiter_t; b: waiter_t): boolean;
begin
  if a.is_read != b.is_read then
    return false;
  elsif a.is_read then
    return a.tag = b.tag;
  else
    return a.entry = b.entry;
  end;
end;

function is_head(w: waiter_t): boolean;
begin
  return waiters.count > 0 & same_waiter(waiters.slot[0], w);
end;

function waiter_spare(w: waiter_t): spare_t;
begin
  if w.is_read then
    return contexts[w.tag].spare;
  else
    return entries[w.entry].spare;
  end;
end;

procedure check_take(c: cline_t; w: waiter_t);
begin
  if waiters.count > 0 & !is_head(w) then
    assert pinned(c) "a line was taken ahead of a waiting request";
    assert !(claim_valid & claim = c) "the claimed line took a new pin";
  end;
end;

-- a dirty victim's two reads into the write-back register are taken as done here,
-- because the line is filling and no one reads or writes it until its fill
procedure allocate(c: cline_t; spare: spare_t);
begin
  assert !pinned(c) "a pinned line was evicted";
  assert !cached_line(spare) "a spare line has two owners";
  alias line: cache[c] do
    if line.state = CACHE_VALID & line.dirty then
      cover "dirty victim" true;
      assert !write_back.valid "write-back register overwritten";
      write_back.valid := true;
      write_back.slotted := false;
      write_back.spare := line.spare;
      write_back.value := line.value;
    end;
    line.state := CACHE_FILLING;
    line.spare := spare;
    undefine line.value;
    line.dirty := false;
    line.issued := false;
  end;
end;

procedure give_line(w: waiter_t; c: cline_t);
begin
  if w.is_read then
    contexts[w.tag].waiting := false;
    contexts[w.tag].cached := true;
    contexts[w.tag].cline := c;
    cache[c].readers := cache[c].readers + 1;
  else
    entries[w.entry].update := UPDATE_PROBED;
    entries[w.entry].cline := c;
    cache[c].updates := cache[c].updates + 1;
  end;
end;

procedure choose_claim();
begin
  claim_valid := false;
  undefine claim;
  if waiters.count > 0 then
    claim_valid := true;
    for c: cline_t do
      if isundefined(claim) | !pinned(c) then
        claim := c;
      end;
    end;
  end;
end;

procedure push_waiter(w: waiter_t);
begin
  cover "read waits for a line" w.is_read;
  cover "slice update waits for a line" !w.is_read;
  if w.is_read then
    contexts[w.tag].waiting := true;
  else
    entries[w.entry].update := UPDATE_WAITING;
  end;
  waiters.slot[waiters.count] := w;
  waiters.count := waiters.count + 1;
  if waiters.count = 1 then
    choose_claim();
  end;
end;

procedure pop_waiter(index: waiter_index_t);
begin
  for i: waiter_index_t do
    if i >= index & i + 1 < waiters.count then
      waiters.slot[i] := waiters.slot[i + 1];
    end;
  end;
  waiters.count := waiters.count - 1;
  undefine waiters.slot[waiters.count];
end;

procedure serve_waiters();
var c: cline_t;
    spare: spare_t;
    i: 0..WAITERS;
begin
  while waiters.count > 0 & any_free_line() do
    c := free_line();
    spare := waiter_spare(waiters.slot[0]);
    allocate(c, spare);
    give_line(waiters.slot[0], c);
    pop_waiter(0);
    i := 0;
    while i < waiters.count do
      if waiter_spare(waiters.slot[i]) = spare then
        give_line(waiters.slot[i], c);
        pop_waiter(i);
      else
        i := i + 1;
      end;
    end;
  end;
  choose_claim();
end;

procedure probe(w: waiter_t; spare: spare_t);
var c: cline_t;
begin
  if cached_line(spare) then
    c := find_line(spare);
  end;
  if cached_line(spare) & !(claim_valid & claim = c) & (waiters.count = 0 | pinned(c)) then
    check_take(c, w);
    give_line(w, c);
  elsif waiters.count = 0 & any_free_line() then
    c := free_line();
    check_take(c, w);
    allocate(c, spare);
    give_line(w, c);
  else
    push_waiter(w);
  end;
end;

-- buffer entries

function older(a: entry_t; b: entry_t): boolean;
begin
  return entries[a].used & entries[b].used & entries[a].line = entries[b].line & entries[a].rank < entries[b].rank;
end;

function used_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function buffered(l: line_t): boolean;
begin
  return exists e: entry_t do entries[e].used & entries[e].line = l & !entries[e].superseded end;
end;

function youngest(l: line_t): entry_t;
var found: entry_t;
begin
  for e: entry_t do
    if entries[e].used & entries[e].line = l & !entries[e].superseded then
      found := e;
    end;
  end;
  return found;
end;

-- a write combines only into an entry whose ordering decision has been made, and
-- never into one taken before a configuration packet that the write follows
function combinable(l: line_t): boolean;
begin
  return buffered(l) & entries[youngest(l)].decided & entries[youngest(l)].home = HOME_HELD
    & entries[youngest(l)].pins = 0 & !entries[youngest(l)].before_config;
end;

function has_older_reads(e: entry_t): boolean;
begin
  return exists t: tag_t do entries[e].older_reads[t] end;
end;

-- a free entry counts as done, since it is freed only once done
function slice_done(e: entry_t): boolean;
begin
  return !entries[e].used | (entries[e].update = UPDATE_DONE & !entries[e].wait_slice);
end;

-- an older write of the line that has not left and is not ahead in the pipeline
function behind_older_write(e: entry_t): boolean;
begin
  return exists o: entry_t do
    older(o, e) & (entries[o].home = HOME_HELD | entries[o].home = HOME_PENDING)
  end;
end;

function oldest_pending(): entry_t;
var found: entry_t;
begin
  for e: entry_t do
    if entries[e].used & entries[e].home = HOME_PENDING then
      if isundefined(found) then
        found := e;
      elsif entries[e].rank < entries[found].rank then
        found := e;
      end;
    end;
  end;
  return found;
end;

function any_pending(): boolean;
begin
  return exists e: entry_t do entries[e].used & entries[e].home = HOME_PENDING end;
end;

function pending_fill(): boolean;
begin
  return exists c: cline_t do cache[c].state = CACHE_FILLING & !cache[c].issued end;
end;

function pending_work(): boolean;
begin
  return any_pending() | (write_back.valid & !write_back.slotted) | pending_fill();
end;

function is_bubble(b: beat_t): boolean;
begin
  return !b.config & !b.read_valid & !b.write_valid;
end;

-- traffic that a configuration packet waits for

function station_remapped(): boolean;
begin
  return rows[2].read_valid & contexts[rows[2].tag].remapped;
end;

function remapped_idle(): boolean;
begin
  return forall t: tag_t do
    contexts[t].state = CONTEXT_FREE | !contexts[t].remapped | (rows[2].read_valid & rows[2].tag = t)
  end;
end;

function slices_idle(): boolean;
begin
  return forall e: entry_t do
    !entries[e].used | entries[e].update = UPDATE_LOOKUP | entries[e].update = UPDATE_DONE
  end;
end;

function lookup_owed(): boolean;
begin
  return exists e: entry_t do entries[e].used & entries[e].update = UPDATE_LOOKUP end;
end;

function reads_of_spare(l: line_t; s: spare_t): boolean;
begin
  return exists t: tag_t do
    contexts[t].state != CONTEXT_FREE & contexts[t].line = l & !contexts[t].forwarded
    & contexts[t].remapped & contexts[t].spare = s
  end;
end;

function updates_of_spare(s: spare_t): boolean;
begin
  return exists e: entry_t do
    entries[e].used & entries[e].expect_remapped & entries[e].expect_spare = s & entries[e].update != UPDATE_DONE
  end;
end;

-- answers

procedure answer(t: tag_t; line_value: value_t; has_slice: boolean; slice_value: value_t);
begin
  alias x: contexts[t] do
    assert line_value = x.expect_line "read answered with a stale line";
    assert has_slice = x.expect_remapped "read answered with the wrong slice status";
    if has_slice then
      assert slice_value = x.expect_slice "read answered with a stale slice";
    end;
  end;
  for e: entry_t do
    if entries[e].used then
      entries[e].older_reads[t] := false;
    end;
  end;
  undefine contexts[t];
  contexts[t].state := CONTEXT_FREE;
end;

function line_busy(l: line_t): boolean;
begin
  return home_queues[l].count >= DEPTH;
end;

-- one clock cycle of the block: the oldest row of each pipeline first, each row
-- working on the state left by the rows after it
procedure cycle();
var forward_port: boolean;
    cache_port: boolean;
    valid_before: array [cline_t] of boolean;
    contexts_before: array [tag_t] of context_t;
    table_before: array [line_t] of table_entry_t;
    done_before: array [entry_t] of boolean;
    traffic_idle: boolean;
    station: boolean;
    lookup_free: boolean;
    lookups: 0..2;
    beat: beat_t;
    stage: return_stage_t;
    w: waiter_t;
    e: entry_t;
    hold: boolean;
    matched: entry_t;
    moved: boolean;
    updated: boolean;
    blocked: boolean;
    clearing: boolean;
begin
  forward_port := false;
  cache_port := false;
  -- a clear runs from its packet to its last set, and its wait sees the last
  -- remapped traffic
  clearing := clear_left > 0 | config_pending & config_clear;
  for c: cline_t do
    valid_before[c] := cache[c].state = CACHE_VALID;
  end;
  table_before := table;
  contexts_before := contexts;
  for o: entry_t do
    done_before[o] := slice_done(o);
  end;

  -- idle flags as registered at the last edge, and the lookup result that they
  -- do not see yet
  traffic_idle := remapped_idle() & slices_idle();
  station := station_remapped();

  -- return row 2: response or replay
  alias stage2: returns_row[2] do
    switch stage2.kind
    case RETURN_FORWARD:
      entries[contexts[stage2.tag].source].pins := entries[contexts[stage2.tag].source].pins - 1;
      answer(stage2.tag, stage2.value, contexts[stage2.tag].remapped, stage2.slice);
    case RETURN_SLICE:
      cover "slice answer during a clear" clearing;
      cache[contexts[stage2.tag].cline].readers := cache[contexts[stage2.tag].cline].readers - 1;
      answer(stage2.tag, stage2.value, true, stage2.slice);
      serve_waiters();
    case RETURN_PLAIN:
      answer(stage2.tag, stage2.value, false, stage2.value);
    case RETURN_REPLAY:
      cover "read replayed" true;
      cover "replay during a clear" clearing;
      contexts[stage2.tag].state := CONTEXT_ISSUED;
      send_read(stage2.tag, contexts[stage2.tag].line);
    else
    end;
    undefine stage2;
    stage2.kind := RETURN_NONE;
  end;

  -- return row 1: cache word, forward read, fill write
  stage := returns_row[1];
  switch stage.kind
  case RETURN_FORWARD:
    forward_port := true;
    stage.value := entries[contexts[stage.tag].source].value;
    stage.slice := stage.value;
  case RETURN_SLICE:
    cache_port := true;
    stage.slice := cache[contexts[stage.tag].cline].value;
  case RETURN_FILL:
    cover "fill during a clear" clearing;
    cache_port := true;
    alias line: cache[stage.cline] do
      line.state := CACHE_VALID;
      line.value := stage.value;
      line.dirty := false;
      line.issued := false;
    end;
    undefine stage;
    stage.kind := RETURN_NONE;
  else
  end;
  returns_row[2] := stage;

  -- return row 0: context by tag, as it stood at the start of the cycle
  undefine stage;
  stage.kind := RETURN_NONE;
  if input.return_read then
    cover "return taken during a clear" clearing;
    alias ret: read_returns[input.return_tag] do
      alias x: contexts_before[input.return_tag] do
        assert x.state = CONTEXT_ISSUED & x.line = ret.line "unexpected read return";
        stage.tag := input.return_tag;
        stage.value := ret.value;
        if x.forwarded then
          stage.kind := RETURN_FORWARD;
        elsif !x.remapped then
          stage.kind := RETURN_PLAIN;
        elsif x.cached & valid_before[x.cline] then
          stage.kind := RETURN_SLICE;
        else
          stage.kind := RETURN_REPLAY;
        end;
      end;
      undefine ret;
      ret.valid := false;
    end;
  elsif input.return_fill then
    alias ret: fill_returns[input.return_cline] do
      alias line: cache[input.return_cline] do
        assert line.state = CACHE_FILLING & line.issued & line.spare = ret.spare "unexpected fill";
      end;
      stage.kind := RETURN_FILL;
      stage.cline := input.return_cline;
      stage.value := ret.value;
      undefine ret;
      ret.valid := false;
    end;
  end;
  returns_row[1] := stage;

  -- request row 3: both command slots go east
  alias beat3: rows[3] do
    if beat3.read_valid then
      contexts[beat3.tag].state := CONTEXT_ISSUED;
      send_read(beat3.tag, contexts[beat3.tag].line);
    elsif beat3.spare_read then
      alias q: spare_queues[cache[beat3.cline].spare] do
        push(q, false);
        q.slot[q.count - 1].cline := beat3.cline;
      end;
    end;
    if beat3.write_valid then
      alias entry: entries[beat3.entry] do
        assert !(exists o: entry_t do older(o, beat3.entry) & entries[o].home != HOME_LEFT end)
          "home writes of one line out of order";
        assert !has_older_reads(beat3.entry) "home write before an older read was answered";
        entry.home := HOME_LEFT;
        push(home_queues[entry.line], true);
        home_queues[entry.line].slot[home_queues[entry.line].count - 1].value := entry.value;
      end;
    elsif beat3.spare_write then
      alias q: spare_queues[write_back.spare] do
        push(q, true);
        q.slot[q.count - 1].value := write_back.value;
      end;
      undefine write_back;
      write_back.valid := false;
      serve_waiters();
    end;
  end;

  -- request row 2: cache probe of the read, ordering decision of the write, drain
  -- read, and spare work put into free slots
  beat := rows[2];
  if beat.read_valid then
    alias x: contexts[beat.tag] do
      if x.remapped & !x.forwarded then
        w.is_read := true;
        w.tag := beat.tag;
        probe(w, x.spare);
      end;
    end;
  end;
  if beat.write_valid then
    e := beat.entry;
    alias entry: entries[e] do
      hold := has_older_reads(e) | behind_older_write(e);
      entry.decided := true;
      if hold then
        cover "write held" true;
        entry.home := HOME_HELD;
        beat.write_valid := false;
      elsif forward_port then
        cover "drain displaced by a forward" true;
        entry.home := HOME_PENDING;
        beat.write_valid := false;
      end;
    end;
  end;
  if !beat.read_valid & !beat.config & pending_fill() & !write_back.valid then
    for c: cline_t do
      if !beat.spare_read & cache[c].state = CACHE_FILLING & !cache[c].issued then
        cache[c].issued := true;
        beat.spare_read := true;
        beat.cline := c;
      end;
    end;
  end;
  if !beat.write_valid & !beat.config then
    if write_back.valid & !write_back.slotted then
      cover "write-back during a clear" clearing;
      write_back.slotted := true;
      beat.spare_write := true;
    elsif any_pending() & !forward_port then
      e := oldest_pending();
      cover "released write drains in a free slot" true;
      cover "released write drains during a clear" clearing;
      entries[e].home := HOME_PIPE;
      beat.write_valid := true;
      beat.entry := e;
    end;
  end;
  rows[3] := beat;

  -- request row 1: remap lookup of the read, deferred lookups on free macros, and
  -- the configuration write or table clear once every earlier lookup is done
  beat := rows[1];
  lookup_free := true;
  -- The walk over 256 sets is cut to CLEAR_CYCLES cycles. A longer walk only adds
  -- cycles without a beat, and those are explored anyway.
  if clear_left > 0 then
    assert !beat.read_valid & !(exists o: entry_t do entries[o].used & entries[o].update = UPDATE_LOOKUP end)
      "lookup while the table clear runs";
    clear_left := clear_left - 1;
    lookup_free := false;
  end;
  if beat.read_valid then
    alias x: contexts[beat.tag] do
      x.remapped := table_before[x.line].valid;
      if x.remapped then
        x.spare := table_before[x.line].spare;
        lookup_free := false;
      end;
      assert x.remapped = view[x.line].valid & (!x.remapped | x.spare = view[x.line].spare)
        "read lookup saw the wrong table";
    end;
  end;
  -- The packet also waits until earlier remapped reads are answered and earlier
  -- slice updates are written, because a new pointer can give their spare lines to
  -- another page. The port stays closed meanwhile, so the view is the table that
  -- the packet leaves. The clear takes every page out at its first cycle.
  if config_pending & !lookup_owed() then
    cover "packet waits on the last lookup station" traffic_idle & station;
    if traffic_idle & !station then
      cover "read in flight across two packets"
        exists t: tag_t do contexts[t].state != CONTEXT_FREE & contexts[t].remapped != table[contexts[t].line].valid end;
      if config_clear then
        cover "table clear of a remapped page" exists l: line_t do table[l].valid end;
        clear_left := CLEAR_CYCLES;
      end;
      table := view;
      config_pending := false;
      config_clear := false;
      lookup_free := false;
    end;
  end;
  lookups := 0;
  while lookup_free & lookups < 2
        & (exists o: entry_t do entries[o].used & entries[o].update = UPDATE_LOOKUP end) do
    for o: entry_t do
      if entries[o].used & entries[o].update = UPDATE_LOOKUP
         & !(exists p: entry_t do entries[p].used & entries[p].update = UPDATE_LOOKUP & entries[p].rank < entries[o].rank end) then
        e := o;
      end;
    end;
    alias entry: entries[e] do
      assert table_before[entry.line].valid = entry.expect_remapped
        & (!entry.expect_remapped | table_before[entry.line].spare = entry.expect_spare)
        "deferred lookup saw the wrong table";
      cover "deferred lookup" true;
      cover "deferred lookup before a clear" config_pending & config_clear;
      if entry.expect_remapped then
        entry.update := UPDATE_READY;
        entry.spare := table_before[entry.line].spare;
      else
        entry.update := UPDATE_DONE;
      end;
    end;
    lookups := lookups + 1;
  end;
  rows[2] := beat;

  -- request row 0: decode, CAM compares, entry chosen, context written
  undefine beat;
  beat.config := false;
  beat.read_valid := false;
  beat.write_valid := false;
  beat.spare_read := false;
  beat.spare_write := false;
  if input.config then
    cover "configuration packet" true;
    beat.config := true;
    config_pending := true;
    config_clear := input.table_clear;
    if input.table_clear then
      cover "table clear" true;
      cover "table clear behind another packet" config_left < PACKETS;
      cover "remapped read in flight at a clear"
        exists t: tag_t do contexts[t].state != CONTEXT_FREE & !contexts[t].forwarded & contexts[t].remapped end;
      cover "slice update owed at a clear"
        exists o: entry_t do entries[o].used & entries[o].update != UPDATE_DONE end;
      for l: line_t do
        undefine view[l];
        view[l].valid := false;
      end;
    else
      -- an entry write that takes the pointer of another page overwrites that page's way
      for l: line_t do
        if view[l].valid then
          if l = input.config_line then
            moved := !input.config_valid | view[l].spare != input.config_spare;
          else
            moved := input.config_valid & view[l].spare = input.config_spare;
            cover "pointer handed over with a read in flight" moved & reads_of_spare(l, view[l].spare);
            cover "pointer handed over with a slice update owed" moved & updates_of_spare(view[l].spare);
          end;
          if moved then
            cover "page taken out with a read in flight" reads_of_spare(l, view[l].spare);
            undefine view[l];
            view[l].valid := false;
          end;
        end;
      end;
      if input.config_valid then
        view[input.config_line].valid := true;
        view[input.config_line].spare := input.config_spare;
      end;
    end;
    config_left := config_left - 1;
    for o: entry_t do
      if entries[o].used then
        entries[o].before_config := true;
      end;
    end;
  end;
  if input.read_valid then
    requests_left := requests_left - 1;
    beat.read_valid := true;
    beat.tag := input.read_tag;
    alias x: contexts[input.read_tag] do
      x.state := CONTEXT_PIPE;
      x.line := input.read_line;
      x.remapped := false;
      x.expect_line := expect_line[input.read_line];
      x.expect_remapped := view[input.read_line].valid;
      x.cached := false;
      x.waiting := false;
      x.forwarded := buffered(input.read_line);
      if x.forwarded then
        cover "read forwarded from a held write" entries[youngest(input.read_line)].home = HOME_HELD;
        x.source := youngest(input.read_line);
        entries[x.source].pins := entries[x.source].pins + 1;
      end;
      -- a forward carries the slice of its write, whatever pointer the lookup finds
      if x.expect_remapped then
        if x.forwarded then
          x.expect_slice := x.expect_line;
        else
          x.expect_slice := expect_spare[view[input.read_line].spare];
        end;
      end;
    end;
  end;
  if input.write_valid then
    requests_left := requests_left - 1;
    expect_line[input.write_line] := input.write_value;
    if view[input.write_line].valid then
      expect_spare[view[input.write_line].spare] := input.write_value;
    end;
    if combinable(input.write_line) then
      cover "write combined" true;
      alias entry: entries[youngest(input.write_line)] do
        assert entry.expect_remapped = view[input.write_line].valid
          & (!entry.expect_remapped | entry.expect_spare = view[input.write_line].spare)
          "write combined into an entry of another table";
        entry.value := input.write_value;
        for t: tag_t do
          if contexts[t].state != CONTEXT_FREE & contexts[t].line = input.write_line & !contexts[t].forwarded then
            entry.older_reads[t] := true;
          end;
        end;
      end;
    else
      for o: entry_t do
        if !entries[o].used then
          e := o;
        end;
      end;
      undefine matched;
      if buffered(input.write_line) then
        cover "superseded" true;
        cover "write kept from an entry of the old table"
          entries[youngest(input.write_line)].decided & entries[youngest(input.write_line)].home = HOME_HELD
          & entries[youngest(input.write_line)].pins = 0;
        matched := youngest(input.write_line);
        entries[matched].superseded := true;
      end;
      alias entry: entries[e] do
        entry.used := true;
        entry.line := input.write_line;
        entry.value := input.write_value;
        entry.rank := used_entries() - 1;
        entry.decided := false;
        entry.before_config := false;
        entry.home := HOME_PIPE;
        entry.superseded := false;
        entry.pins := 0;
        entry.expect_remapped := view[input.write_line].valid;
        if entry.expect_remapped then
          entry.expect_spare := view[input.write_line].spare;
        end;
        undefine entry.cline;
        -- the newest older entry of the line, whose done state it reads
        entry.wait_slice := false;
        if !isundefined(matched) then
          if !done_before[matched] then
            entry.wait_slice := true;
            entry.older := matched;
          end;
        end;
        for t: tag_t do
          entry.older_reads[t] := contexts[t].state != CONTEXT_FREE & contexts[t].line = input.write_line & !contexts[t].forwarded;
        end;
        if table_before[input.write_line].valid then
          entry.update := UPDATE_LOOKUP;
        else
          assert !entry.expect_remapped "write lookup saw the wrong table";
          entry.update := UPDATE_DONE;
        end;
      end;
      beat.write_valid := true;
      beat.entry := e;
    end;
  end;
  rows[1] := beat;

  -- release of held writes whose older reads and writes are done
  for o: entry_t do
    if entries[o].used & entries[o].decided & entries[o].home = HOME_HELD
       & !has_older_reads(o) & !behind_older_write(o) then
      entries[o].home := HOME_PENDING;
    end;
  end;

  -- slice updates: one write when the cache port is free, then one probe after the
  -- read's. An update that found the port busy pauses the next return. A deferred
  -- lookup can end before the write's ordering decision in row 2, so the probe
  -- waits for that decision as well. A probe also waits until the older entry of
  -- its line is done, so slices of one line are written in the order of their
  -- writes.
  blocked := false;
  updated := false;
  for o: entry_t do
    if !updated & entries[o].used & entries[o].update = UPDATE_PROBED & valid_before[entries[o].cline]
       & cache[entries[o].cline].state = CACHE_VALID then
      if cache_port then
        blocked := true;
      else
        cover "slice update during a clear" clearing;
        alias entry: entries[o] do
          assert !has_older_reads(o) "slice written before an older read was answered";
          alias line: cache[entry.cline] do
            line.value := entry.value;
            line.dirty := true;
            line.updates := line.updates - 1;
          end;
          entry.update := UPDATE_DONE;
          undefine entry.cline;
        end;
        updated := true;
      end;
    end;
  end;
  updated := false;
  for o: entry_t do
    if !updated & entries[o].used & entries[o].update = UPDATE_READY
       & entries[o].decided & entries[o].home != HOME_HELD & !entries[o].wait_slice then
      w.is_read := false;
      w.entry := o;
      probe(w, entries[o].spare);
      updated := true;
    end;
  end;
  pause := blocked;
  serve_waiters();

  -- entries with nothing left to do are released
  for o: entry_t do
    if entries[o].used & entries[o].home = HOME_LEFT & entries[o].update = UPDATE_DONE & entries[o].pins = 0
       & !entries[o].wait_slice then
      for p: entry_t do
        if entries[p].used & entries[p].rank > entries[o].rank then
          entries[p].rank := entries[p].rank - 1;
        end;
      end;
      undefine entries[o];
      entries[o].used := false;
    end;
  end;

  -- done state of the older entry, as it stood at the start of the cycle
  for o: entry_t do
    if entries[o].used & entries[o].wait_slice then
      if done_before[entries[o].older] then
        entries[o].wait_slice := false;
        undefine entries[o].older;
      end;
    end;
  end;

  undefine input;
end;

-- checks

function line_readers(c: cline_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if contexts[t].state != CONTEXT_FREE & !contexts[t].forwarded & contexts[t].cached & contexts[t].cline = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function line_updates(c: cline_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entries[e].used & entries[e].update = UPDATE_PROBED & entries[e].cline = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function entry_readers(e: entry_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if contexts[t].state != CONTEXT_FREE & contexts[t].forwarded & contexts[t].source = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function newest_slice(s: spare_t): value_t;
var value: value_t;
begin
  for c: cline_t do
    if cache[c].state = CACHE_VALID & cache[c].spare = s then
      return cache[c].value;
    end;
  end;
  if write_back.valid & write_back.spare = s then
    return write_back.value;
  end;
  value := spare_dram[s];
  for i: slot_t do
    if i < spare_queues[s].count & spare_queues[s].slot[i].write then
      value := spare_queues[s].slot[i].value;
    end;
  end;
  return value;
end;

function quiescent(): boolean;
begin
  return (forall t: tag_t do contexts[t].state = CONTEXT_FREE end)
    & (forall e: entry_t do !entries[e].used end)
    & !write_back.valid & !config_pending & clear_left = 0
    & (forall c: cline_t do cache[c].state != CACHE_FILLING end)
    & (forall r: 1..3 do is_bubble(rows[r]) end)
    & returns_row[1].kind = RETURN_NONE & returns_row[2].kind = RETURN_NONE
    & (forall l: line_t do home_queues[l].count = 0 end)
    & (forall s: spare_t do spare_queues[s].count = 0 end);
end;

-- a command beat leaves only while its queues have room, as the east output
-- register would hold the block
function east_room(): boolean;
var home_needed: array [line_t] of 0..3;
    spare_needed: array [spare_t] of 0..2;
begin
  for l: line_t do
    home_needed[l] := 0;
  end;
  for s: spare_t do
    spare_needed[s] := 0;
  end;
  alias beat3: rows[3] do
    if beat3.read_valid then
      home_needed[contexts[beat3.tag].line] := home_needed[contexts[beat3.tag].line] + 1;
    end;
    if beat3.write_valid then
      home_needed[entries[beat3.entry].line] := home_needed[entries[beat3.entry].line] + 1;
    end;
    if beat3.spare_read then
      spare_needed[cache[beat3.cline].spare] := spare_needed[cache[beat3.cline].spare] + 1;
    end;
    if beat3.spare_write then
      spare_needed[write_back.spare] := spare_needed[write_back.spare] + 1;
    end;
  end;
  if returns_row[2].kind = RETURN_REPLAY then
    home_needed[contexts[returns_row[2].tag].line] := home_needed[contexts[returns_row[2].tag].line] + 1;
  end;
  return (forall l: line_t do home_queues[l].count + home_needed[l] <= DEPTH end)
    & (forall s: spare_t do spare_queues[s].count + spare_needed[s] <= DEPTH end);
end;

-- the request port takes no beat while a configuration packet is waiting or the
-- table clear runs, and makes a bubble when spare work waits and no free slot is
-- on its way
function port_open(): boolean;
begin
  return !config_pending & !(rows[1].config) & clear_left = 0
    & !(pending_work() & !(exists r: 1..2 do is_bubble(rows[r]) end));
end;

ruleset initial: value_t; remapped: boolean do
startstate "start"
begin
  undefine input;
  for r: 1..3 do
    undefine rows[r];
    rows[r].config := false;
    rows[r].read_valid := false;
    rows[r].write_valid := false;
    rows[r].spare_read := false;
    rows[r].spare_write := false;
  end;
  config_pending := false;
  config_clear := false;
  clear_left := 0;
  for r: 1..2 do
    undefine returns_row[r];
    returns_row[r].kind := RETURN_NONE;
  end;
  pause := false;
  for l: line_t do
    undefine table[l];
    table[l].valid := false;
  end;
  for l: line_t do
    for s: spare_t do
      if remapped & !table[l].valid & !(exists m: line_t do table[m].valid & table[m].spare = s end) then
        table[l].valid := true;
        table[l].spare := s;
      end;
    end;
  end;
  view := table;
  for t: tag_t do
    undefine contexts[t];
    contexts[t].state := CONTEXT_FREE;
    undefine read_returns[t];
    read_returns[t].valid := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].used := false;
  end;
  for c: cline_t do
    undefine cache[c];
    cache[c].state := CACHE_FREE;
    cache[c].readers := 0;
    cache[c].updates := 0;
    undefine fill_returns[c];
    fill_returns[c].valid := false;
  end;
  undefine write_back;
  write_back.valid := false;
  undefine waiters;
  waiters.count := 0;
  claim_valid := false;
  undefine claim;
  for l: line_t do
    undefine home_queues[l];
    home_queues[l].count := 0;
    home_dram[l] := initial;
    expect_line[l] := initial;
  end;
  for s: spare_t do
    undefine spare_queues[s];
    spare_queues[s].count := 0;
    spare_dram[s] := initial;
    expect_spare[s] := initial;
  end;
  requests_left := REQUESTS;
  config_left := PACKETS;
end;
end;

-- block cycles: the front end offers a beat (read slot, write slot, both, a
-- configuration packet, or nothing) and the scheduler offers a return or nothing

procedure clear_input();
begin
  undefine input;
  input.read_valid := false;
  input.write_valid := false;
  input.config := false;
  input.table_clear := false;
  input.return_read := false;
  input.return_fill := false;
end;

ruleset t: tag_t; l: line_t do
rule "cycle, read slot"
  east_room() & port_open() & requests_left > 0 & contexts[t].state = CONTEXT_FREE
==>
begin
  clear_input();
  input.read_valid := true;
  input.read_tag := t;
  input.read_line := l;
  cycle();
end;
end;

ruleset l: line_t; v: value_t do
rule "cycle, write slot"
  east_room() & port_open() & requests_left > 0 & (used_entries() < ENTRIES | combinable(l))
==>
begin
  clear_input();
  input.write_valid := true;
  input.write_line := l;
  input.write_value := v;
  cycle();
end;
end;

-- the read slot may forward from the entry that the write slot would combine into
ruleset t: tag_t; rl: line_t; wl: line_t; v: value_t do
rule "cycle, both slots"
  east_room() & port_open() & requests_left > 1 & contexts[t].state = CONTEXT_FREE
  & (used_entries() < ENTRIES | (combinable(wl) & rl != wl))
==>
begin
  clear_input();
  input.read_valid := true;
  input.read_tag := t;
  input.read_line := rl;
  input.write_valid := true;
  input.write_line := wl;
  input.write_value := v;
  cycle();
end;
end;

-- a table entry write may take the pointer of the page whose way it overwrites,
-- and two valid pages never share a pointer
ruleset l: line_t; s: spare_t do
rule "cycle, table entry write"
  east_room() & port_open() & config_left > 0 & !(view[l].valid & view[l].spare = s)
  & (!view[l].valid | !(exists m: line_t do m != l & view[m].valid & view[m].spare = s end))
==>
begin
  clear_input();
  input.config := true;
  input.config_line := l;
  input.config_valid := true;
  input.config_spare := s;
  cycle();
end;
end;

ruleset l: line_t do
rule "cycle, table entry invalid"
  east_room() & port_open() & config_left > 0
==>
begin
  clear_input();
  input.config := true;
  input.config_line := l;
  input.config_valid := false;
  cycle();
end;
end;

rule "cycle, table clear"
  east_room() & port_open() & config_left > 0
==>
begin
  clear_input();
  input.config := true;
  input.table_clear := true;
  cycle();
end;

rule "cycle, no beat"
  east_room()
==>
begin
  clear_input();
  cycle();
end;

ruleset t: tag_t do
rule "cycle, read return"
  east_room() & !pause & read_returns[t].valid
==>
begin
  clear_input();
  input.return_read := true;
  input.return_tag := t;
  cycle();
end;
end;

ruleset c: cline_t do
rule "cycle, fill return"
  east_room() & !pause & fill_returns[c].valid
==>
begin
  clear_input();
  input.return_fill := true;
  input.return_cline := c;
  cycle();
end;
end;

-- a run is a few requests, and once the block is idle the front end may start another
rule "next run"
  quiescent() & requests_left = 0
==>
begin
  requests_left := REQUESTS;
  config_left := PACKETS;
end;

-- scheduler

ruleset l: line_t do
rule "scheduler performs home command"
  home_queues[l].count > 0
==>
var head: command_t;
begin
  head := home_queues[l].slot[0];
  pop(home_queues[l]);
  if head.write then
    home_dram[l] := head.value;
  else
    alias ret: read_returns[head.tag] do
      assert !ret.valid "two returns of one read tag";
      ret.valid := true;
      ret.line := l;
      ret.value := home_dram[l];
    end;
  end;
end;
end;

ruleset s: spare_t do
rule "scheduler performs spare command"
  spare_queues[s].count > 0
==>
var head: command_t;
begin
  head := spare_queues[s].slot[0];
  pop(spare_queues[s]);
  if head.write then
    spare_dram[s] := head.value;
  else
    alias ret: fill_returns[head.cline] do
      assert !ret.valid "two returns of one spare read";
      ret.valid := true;
      ret.spare := s;
      ret.value := spare_dram[s];
    end;
  end;
end;
end;

-- properties

invariant "pin counts match their holders"
  forall c: cline_t do
    cache[c].readers = line_readers(c) & cache[c].updates = line_updates(c)
  end;

invariant "forward pins match their readers"
  forall e: entry_t do
    !entries[e].used | entries[e].pins = entry_readers(e)
  end;

invariant "a forward source is a live entry"
  forall t: tag_t do
    contexts[t].state = CONTEXT_FREE | !contexts[t].forwarded | entries[contexts[t].source].used
  end;

invariant "a waiting request has no line free to take"
  waiters.count = 0 | !any_free_line();

invariant "no dirty slice is lost"
  forall s: spare_t do
    updates_of_spare(s) | newest_slice(s) = expect_spare[s]
  end;

