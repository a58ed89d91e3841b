const
  LINES: 2;
  TAGS: 2;
  ENTRIES: 2;
  CLINES: 1;
  VALUES: 2;
  DEPTH: 2;
  RESETS: 1;
  WAITERS: TAGS + ENTRIES;

type
  line_t: scalarset(LINES);
  tag_t: scalarset(TAGS);
  entry_t: scalarset(ENTRIES);
  cline_t: scalarset(CLINES);
  value_t: scalarset(VALUES);
  epoch_t: 0..1;
  rank_t: 0..ENTRIES-1;
  slot_t: 0..DEPTH-1;
  depth_t: 0..DEPTH;
  waiter_index_t: 0..WAITERS-1;
  waiter_count_t: 0..WAITERS;

  read_state_t: enum {READ_FREE, READ_ISSUED};
  read_t: record
    state: read_state_t;
    line: line_t;
    forwarded: boolean;
    source: entry_t;
    cached: boolean;
    cline: cline_t;
    waiting: boolean;
    expect_line: value_t;
    expect_slice: value_t;
  end;

  update_t: enum {UPDATE_READY, UPDATE_WAITING, UPDATE_PROBED, UPDATE_DONE};
  entry_record_t: record
    used: boolean;
    line: line_t;
    value: value_t;
    rank: rank_t;
    held: boolean;
    sent: boolean;
    superseded: boolean;
    pins: 0..TAGS;
    update: update_t;
    cline: cline_t;
    older_reads: array [tag_t] of boolean;
  end;

  cache_state_t: enum {CACHE_FREE, CACHE_FILLING, CACHE_VALID};
  cache_line_t: record
    state: cache_state_t;
    spare: line_t;
    value: value_t;
    dirty: boolean;
    readers: 0..TAGS;
    updates: 0..ENTRIES;
    issued: boolean;
  end;

  write_back_t: record
    valid: boolean;
    spare: line_t;
    value: value_t;
  end;

  -- home queues hold reads (tag) and writes, spare queues spare reads (cline) and spare writes
  command_t: record
    write: boolean;
    tag: tag_t;
    cline: cline_t;
    value: value_t;
    epoch: epoch_t;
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

  waiter_t: record
    is_read: boolean;
    tag: tag_t;
    entry: entry_t;
  end;

var
  epoch: epoch_t;
  draining: boolean;
  resets_left: 0..RESETS;

  reads: array [tag_t] of read_t;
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
  spare_queues: array [line_t] of queue_t;
  read_returns: array [epoch_t] of array [tag_t] of return_t;
  fill_returns: array [epoch_t] of array [cline_t] of return_t;
  home_dram: array [line_t] of value_t;
  spare_dram: array [line_t] of value_t;

  expect_line: array [line_t] of value_t;
  expect_slice: array [line_t] of value_t;

-- scheduler queues

procedure push(var q: queue_t; write: boolean);
begin
  assert q.count < DEPTH "scheduler queue overflow";
  undefine q.slot[q.count];
  q.slot[q.count].write := write;
  q.slot[q.count].epoch := epoch;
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

procedure send_write(l: line_t; value: value_t);
begin
  push(home_queues[l], true);
  home_queues[l].slot[home_queues[l].count - 1].value := value;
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

function cached_line(spare: line_t): boolean;
begin
  return exists c: cline_t do cache[c].state != CACHE_FREE & cache[c].spare = spare end;
end;

function find_line(spare: line_t): cline_t;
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

function waiter_spare(w: waiter_t): line_t;
begin
  if w.is_read then
    return reads[w.tag].line;
  else
    return entries[w.entry].line;
  end;
end;

-- a request that takes a line without pins, or pins the claimed line, must be the
-- oldest waiting request, so that no request waits behind a younger one
procedure check_take(c: cline_t; w: waiter_t);
begin
  if waiters.count > 0 & !is_head(w) then
    assert pinned(c) "a line was taken ahead of a waiting request";
    assert !(claim_valid & claim = c) "the claimed line took a new pin";
  end;
end;

procedure allocate(c: cline_t; spare: line_t);
begin
  assert !pinned(c) "a pinned line was evicted";
  assert !cached_line(spare) "a spare line has two owners";
  alias line: cache[c] do
    if line.state = CACHE_VALID & line.dirty then
      cover "dirty victim" true;
      assert !write_back.valid "write-back register overwritten";
      write_back.valid := true;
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
    reads[w.tag].waiting := false;
    reads[w.tag].cached := true;
    reads[w.tag].cline := c;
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
    reads[w.tag].waiting := true;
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

-- lines that lose their last pin go to the waiting requests, oldest first
procedure serve_waiters();
var c: cline_t;
    spare: line_t;
    i: 0..WAITERS;
begin
  while waiters.count > 0 & any_free_line() do
    cover "line handed to a waiting request" true;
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

-- probe of a read or a slice update: hit, allocate, or wait
procedure probe(w: waiter_t; spare: line_t);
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

-- only the youngest entry of a line matches, because an older one can outlive it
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

function combinable(l: line_t): boolean;
begin
  return buffered(l) & entries[youngest(l)].held & entries[youngest(l)].pins = 0;
end;

function has_older_reads(e: entry_t): boolean;
begin
  return exists t: tag_t do entries[e].older_reads[t] end;
end;

function active_read(t: tag_t; line: line_t): boolean;
begin
  return reads[t].state != READ_FREE & reads[t].line = line & !reads[t].forwarded;
end;

procedure check_home_write(e: entry_t);
begin
  assert !(exists o: entry_t do older(o, e) & !entries[o].sent end) "home writes of one line out of order";
  assert !has_older_reads(e) "home write before an older read was answered";
end;

-- read answer

procedure answer(t: tag_t; line_value: value_t; slice_value: value_t);
begin
  assert line_value = reads[t].expect_line "read answered with a stale line";
  assert slice_value = reads[t].expect_slice "read answered with a stale slice";
  for e: entry_t do
    if entries[e].used then
      entries[e].older_reads[t] := false;
    end;
  end;
  undefine reads[t];
  reads[t].state := READ_FREE;
end;

procedure clear_block();
begin
  for t: tag_t do
    undefine reads[t];
    reads[t].state := READ_FREE;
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
  end;
  undefine write_back;
  write_back.valid := false;
  undefine waiters;
  waiters.count := 0;
  claim_valid := false;
  undefine claim;
end;

-- checks

function line_readers(c: cline_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if reads[t].state != READ_FREE & !reads[t].forwarded & reads[t].cached & reads[t].cline = c then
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
    if reads[t].state != READ_FREE & reads[t].forwarded & reads[t].source = e then
      n := n + 1;
    end;
  end;
  return n;
end;

-- newest copy of a slice: cache, write-back register, last queued spare write, spare region
function newest_slice(l: line_t): value_t;
var value: value_t;
begin
  for c: cline_t do
    if cache[c].state = CACHE_VALID & cache[c].spare = l then
      return cache[c].value;
    end;
  end;
  if write_back.valid & write_back.spare = l then
    return write_back.value;
  end;
  value := spare_dram[l];
  for i: slot_t do
    if i < spare_queues[l].count & spare_queues[l].slot[i].write then
      value := spare_queues[l].slot[i].value;
    end;
  end;
  return value;
end;

function quiescent(): boolean;
begin
  return !draining
    & (forall t: tag_t do reads[t].state = READ_FREE end)
    & (forall e: entry_t do !entries[e].used end)
    & !write_back.valid
    & (forall c: cline_t do cache[c].state != CACHE_FILLING end)
    & (forall l: line_t do home_queues[l].count = 0 & spare_queues[l].count = 0 end);
end;

ruleset initial: value_t do
startstate "start"
begin
  epoch := 0;
  draining := false;
  resets_left := RESETS;
  clear_block();
  for l: line_t do
    undefine home_queues[l];
    home_queues[l].count := 0;
    undefine spare_queues[l];
    spare_queues[l].count := 0;
    home_dram[l] := initial;
    spare_dram[l] := initial;
    expect_line[l] := initial;
    expect_slice[l] := initial;
  end;
  for p: epoch_t do
    for t: tag_t do
      undefine read_returns[p][t];
      read_returns[p][t].valid := false;
    end;
    for c: cline_t do
      undefine fill_returns[p][c];
      fill_returns[p][c].valid := false;
    end;
  end;
end;
end;

-- west requests

ruleset t: tag_t; l: line_t do
rule "read request"
  !draining & reads[t].state = READ_FREE & home_queues[l].count < DEPTH
==>
var w: waiter_t;
begin
  alias r: reads[t] do
    r.state := READ_ISSUED;
    r.line := l;
    r.expect_line := expect_line[l];
    r.expect_slice := expect_slice[l];
    r.cached := false;
    r.waiting := false;
    r.forwarded := buffered(l);
    if r.forwarded then
      cover "read forwarded from a held write" entries[youngest(l)].held;
      r.source := youngest(l);
      entries[r.source].pins := entries[r.source].pins + 1;
    end;
  end;
  send_read(t, l);
  if !reads[t].forwarded then
    w.is_read := true;
    w.tag := t;
    probe(w, l);
  end;
end;
end;

ruleset l: line_t; v: value_t do
rule "write request"
  !draining & home_queues[l].count < DEPTH
  & (used_entries() < ENTRIES | combinable(l))
==>
var target: entry_t;
    hold: boolean;
begin
  expect_line[l] := v;
  expect_slice[l] := v;

  if combinable(l) then
    cover "write combined" true;
    alias e: entries[youngest(l)] do
      e.value := v;
      for t: tag_t do
        if active_read(t, l) then
          e.older_reads[t] := true;
        end;
      end;
    end;
  else
    for e: entry_t do
      if !entries[e].used then
        target := e;
      end;
    end;
    if buffered(l) then
      cover "pinned held write superseded" entries[youngest(l)].held & entries[youngest(l)].pins > 0;
      entries[youngest(l)].superseded := true;
    end;
    alias e: entries[target] do
      e.used := true;
      e.line := l;
      e.value := v;
      e.rank := used_entries() - 1;
      e.superseded := false;
      e.pins := 0;
      e.update := UPDATE_READY;
      undefine e.cline;
      hold := false;
      for t: tag_t do
        e.older_reads[t] := active_read(t, l);
        if e.older_reads[t] then
          hold := true;
        end;
      end;
      for other: entry_t do
        if older(other, target) & entries[other].held then
          hold := true;
        end;
      end;
      e.held := hold;
      e.sent := !hold;
      if !hold then
        check_home_write(target);
        send_write(l, v);
      end;
    end;
  end;
end;
end;

-- buffer drain and slice updates

ruleset e: entry_t do
rule "release held write"
  entries[e].used & entries[e].held & !has_older_reads(e)
  & !(exists other: entry_t do older(other, e) & !entries[other].sent end)
  & home_queues[entries[e].line].count < DEPTH
==>
begin
  cover "held write released behind an older write" exists other: entry_t do older(other, e) end;
  check_home_write(e);
  entries[e].held := false;
  entries[e].sent := true;
  send_write(entries[e].line, entries[e].value);
end;

rule "slice update probe"
  entries[e].used & entries[e].update = UPDATE_READY & !entries[e].held
  & !(exists other: entry_t do older(other, e) & entries[other].update != UPDATE_DONE end)
==>
var w: waiter_t;
begin
  w.is_read := false;
  w.entry := e;
  probe(w, entries[e].line);
end;

rule "slice update write"
  entries[e].used & entries[e].update = UPDATE_PROBED
  & cache[entries[e].cline].state = CACHE_VALID
==>
begin
  alias entry: entries[e] do
    assert !has_older_reads(e) "slice written before an older read was answered";
    alias line: cache[entry.cline] do
      assert line.spare = entry.line "slice written into another spare line";
      line.value := entry.value;
      line.dirty := true;
      line.updates := line.updates - 1;
    end;
    entry.update := UPDATE_DONE;
    undefine entry.cline;
  end;
  serve_waiters();
end;

rule "retire entry"
  entries[e].used & entries[e].sent & entries[e].update = UPDATE_DONE & entries[e].pins = 0
==>
begin
  for other: entry_t do
    if entries[other].used & entries[other].rank > entries[e].rank then
      entries[other].rank := entries[other].rank - 1;
    end;
  end;
  undefine entries[e];
  entries[e].used := false;
end;
end;

-- cache fills and write-backs

ruleset c: cline_t do
rule "issue spare read"
  cache[c].state = CACHE_FILLING & !cache[c].issued & !write_back.valid
  & spare_queues[cache[c].spare].count < DEPTH
==>
begin
  assert !(write_back.valid & write_back.spare = cache[c].spare) "spare read issued before its write-back left";
  cache[c].issued := true;
  alias q: spare_queues[cache[c].spare] do
    push(q, false);
    q.slot[q.count - 1].cline := c;
  end;
end;
end;

rule "issue spare write"
  write_back.valid & spare_queues[write_back.spare].count < DEPTH
==>
begin
  alias q: spare_queues[write_back.spare] do
    push(q, true);
    q.slot[q.count - 1].value := write_back.value;
  end;
  undefine write_back;
  write_back.valid := false;
  serve_waiters();
end;

-- scheduler: commands to one line in order, lines in any order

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
    alias ret: read_returns[head.epoch][head.tag] do
      assert !ret.valid "two returns of one read tag";
      ret.valid := true;
      ret.line := l;
      ret.value := home_dram[l];
    end;
  end;
end;

rule "scheduler performs spare command"
  spare_queues[l].count > 0
==>
var head: command_t;
begin
  head := spare_queues[l].slot[0];
  pop(spare_queues[l]);
  if head.write then
    spare_dram[l] := head.value;
  else
    alias ret: fill_returns[head.epoch][head.cline] do
      assert !ret.valid "two returns of one spare read";
      ret.valid := true;
      ret.line := l;
      ret.value := spare_dram[l];
    end;
  end;
end;
end;

-- east returns

ruleset p: epoch_t; t: tag_t do
-- a replay is taken and issued again at once by the scheduler, so a return waits
-- for room in its line's queue
rule "read return"
  read_returns[p][t].valid & home_queues[read_returns[p][t].line].count < DEPTH
==>
var ret: return_t;
    c: cline_t;
begin
  ret := read_returns[p][t];
  undefine read_returns[p][t];
  read_returns[p][t].valid := false;
  cover "return dropped in the drain" draining;

  if !draining then
    assert p = epoch "return of an old epoch after the drain";
    alias r: reads[t] do
      assert r.state = READ_ISSUED & r.line = ret.line "unexpected read return";
      if r.forwarded then
        entries[r.source].pins := entries[r.source].pins - 1;
        answer(t, entries[r.source].value, entries[r.source].value);
      elsif r.cached & cache[r.cline].state = CACHE_VALID then
        c := r.cline;
        cache[c].readers := cache[c].readers - 1;
        answer(t, ret.value, cache[c].value);
        serve_waiters();
      else
        cover "read replayed" true;
        send_read(t, r.line);
      end;
    end;
  end;
end;
end;

ruleset p: epoch_t; c: cline_t do
rule "fill return"
  fill_returns[p][c].valid
==>
var ret: return_t;
begin
  ret := fill_returns[p][c];
  undefine fill_returns[p][c];
  fill_returns[p][c].valid := false;

  if !draining then
    assert p = epoch "fill of an old epoch after the drain";
    alias line: cache[c] do
      assert line.state = CACHE_FILLING & line.issued & line.spare = ret.line "unexpected fill";
      line.state := CACHE_VALID;
      line.value := ret.value;
      line.dirty := false;
      line.issued := false;
    end;
  end;
end;
end;

-- reset of the block alone, and the drain

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_block();
  epoch := 1 - epoch;
  draining := true;
end;

rule "drain ends"
  draining
  & (forall l: line_t do home_queues[l].count = 0 & spare_queues[l].count = 0 end)
  & (forall p: epoch_t do
       (forall t: tag_t do !read_returns[p][t].valid end)
       & (forall c: cline_t do !fill_returns[p][c].valid end)
     end)
==>
begin
  draining := false;
  for l: line_t do
    expect_line[l] := home_dram[l];
    expect_slice[l] := spare_dram[l];
  end;

  -- No command of the old epoch is left, so the epoch is renamed to 0. The states
  -- after the drain then coincide with those of a start, which are explored once.
  epoch := 0;
end;

-- properties

invariant "one owner per spare line"
  forall c: cline_t do forall d: cline_t do
    c = d | cache[c].state = CACHE_FREE | cache[d].state = CACHE_FREE | cache[c].spare != cache[d].spare
  end end;

invariant "pin counts match their holders"
  forall c: cline_t do
    cache[c].readers = line_readers(c) & cache[c].updates = line_updates(c)
  end;

invariant "forward pins match their readers"
  forall e: entry_t do
    !entries[e].used | entries[e].pins = entry_readers(e)
  end;

invariant "a waiting request has no line free to take"
  waiters.count = 0 | !any_free_line();

invariant "no dirty slice is lost"
  forall l: line_t do
    draining
    | (exists e: entry_t do entries[e].used & entries[e].line = l & entries[e].update != UPDATE_DONE end)
    | newest_slice(l) = expect_slice[l]
  end;

-- a state that can still reset has the same block state as one reached after the drain
liveness "every request completes" quiescent() | resets_left > 0;
