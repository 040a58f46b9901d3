-- Synonym resolver message model: one line X, L1-D and L1-I, the mesh stop and one more core

const
  REQUEST_DEPTH: 2;
  RESULT_DEPTH: 2;
  BINV_DEPTH: 2;
  CLASS1_CREDITS: 2;
  VERSIONS: 2;
  DCACHE: 0;
  ICACHE: 1;

type
  cache_t: 0..1;
  synonym_t: 0..1;
  version_t: 0..VERSIONS-1;
  opcode_t: enum { READ, OWN };
  line_state_t: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  outcome_t: enum { HIT, HIT_BINV, MISS, MERGED };
  source_t: enum { FROM_REQUEST, FROM_PROBE, FROM_EVICTION };
  probe_kind_t: enum { PROBE_INV, PROBE_SHARE };
  probe_phase_t: enum { PROBE_QUEUED, PROBE_WAIT_BINV };
  class1_kind_t: enum { EVICTION, FILL };
  entry_status_t: enum { ENTRY_FREE, ENTRY_WAITING, ENTRY_REPLAY };
  pending_t: enum { IDLE, UNSENT, SENT };
  remote_t: enum { REMOTE_NONE, REMOTE_SHARER, REMOTE_OWNER };

  request_t: record
    cache: cache_t;
    opcode: opcode_t;
    synonym: synonym_t;
  end;

  result_t: record
    cache: cache_t;
    opcode: opcode_t;
    outcome: outcome_t;
    state: line_state_t;
    binvs_ahead: 0..BINV_DEPTH;
  end;

  binv_t: record
    present: array [cache_t] of boolean;
    synonym: array [cache_t] of synonym_t;
    downgrade: boolean;
    source: source_t;
  end;

  class1_t: record
    kind: class1_kind_t;
    state: line_state_t;
  end;

  pointer_t: record
    present: boolean;
    synonym: synonym_t;
  end;

  entry_t: record
    status: entry_status_t;
    cache: cache_t;
    opcode: opcode_t;
    synonym: synonym_t;
    waiter: boolean;
    waiter_synonym: synonym_t;
    parked: boolean;
    parked_request: request_t;
  end;

  copy_t: record
    valid: boolean;
    writable: boolean;
    version: version_t;
  end;

  l1_t: record
    copy: array [synonym_t] of copy_t;
    pending: pending_t;
    opcode: opcode_t;
    synonym: synonym_t;
    answered: boolean;
    recorded: boolean;
  end;

  data_t: record
    valid: boolean;
    writable: boolean;
    version: version_t;
  end;

var
  -- block
  tag: line_state_t;
  pointer: array [cache_t] of pointer_t;
  entry: entry_t;
  request_queue: array [0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  result_queue: array [0..RESULT_DEPTH-1] of result_t;
  result_count: 0..RESULT_DEPTH;
  binv_queue: array [0..BINV_DEPTH-1] of binv_t;
  binv_count: 0..BINV_DEPTH;
  -- one probe at a time, the class 0 credit count is one
  probe_valid: boolean;
  probe_kind: probe_kind_t;
  probe_phase: probe_phase_t;
  probe_ahead: 0..BINV_DEPTH;
  class1_queue: array [0..CLASS1_CREDITS-1] of class1_t;
  class1_count: 0..CLASS1_CREDITS;
  -- class 1 messages looked up but still waiting for older back-invalidates, in arrival order
  class1_waiting: array [0..CLASS1_CREDITS-1] of 0..BINV_DEPTH;
  class1_waiting_count: 0..CLASS1_CREDITS;

  -- L1s and their data
  l1: array [cache_t] of l1_t;
  data: array [cache_t] of data_t;

  -- mesh stop, data array and the other core
  remote: remote_t;
  latest: version_t;
  array_version: version_t;
  home_miss: boolean;
  home_miss_cache: cache_t;
  home_miss_opcode: opcode_t;
  home_waiter: boolean;
  home_waiter_cache: cache_t;
  home_probe: boolean;
  home_probe_kind: probe_kind_t;
  home_view: line_state_t;

function other(c: cache_t): cache_t;
begin
  return 1 - c;
end;

function next_version(v: version_t): version_t;
begin
  return (v + 1) % VERSIONS;
end;

-- queue helpers

procedure push_request(r: request_t);
begin
  assert request_count < REQUEST_DEPTH "request queue overflow";
  request_queue[request_count] := r;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQUEST_DEPTH-2 do
    request_queue[i] := request_queue[i+1];
  endfor;
  undefine request_queue[REQUEST_DEPTH-1];
  request_count := request_count - 1;
end;

-- a result leaves only after every back-invalidate queued up to its own lookup was accepted, so that
-- no data reaches an L1 ahead of an invalidate that an older lookup sent
procedure push_result(c: cache_t; op: opcode_t; outcome: outcome_t; state: line_state_t);
var r: result_t;
begin
  assert result_count < RESULT_DEPTH "result queue overflow";
  undefine r;
  r.cache := c;
  r.opcode := op;
  r.outcome := outcome;
  if outcome = HIT | outcome = HIT_BINV then
    r.state := state;
  endif;
  r.binvs_ahead := binv_count;
  result_queue[result_count] := r;
  result_count := result_count + 1;
end;

procedure pop_result();
begin
  for i: 0..RESULT_DEPTH-2 do
    result_queue[i] := result_queue[i+1];
  endfor;
  undefine result_queue[RESULT_DEPTH-1];
  result_count := result_count - 1;
end;

procedure push_binv(b: binv_t);
begin
  assert binv_count < BINV_DEPTH "back-invalidate queue overflow";
  binv_queue[binv_count] := b;
  binv_count := binv_count + 1;
end;

procedure pop_binv();
begin
  for i: 0..BINV_DEPTH-2 do
    binv_queue[i] := binv_queue[i+1];
  endfor;
  undefine binv_queue[BINV_DEPTH-1];
  binv_count := binv_count - 1;
end;

procedure push_class1(kind: class1_kind_t; state: line_state_t);
var m: class1_t;
begin
  assert class1_count < CLASS1_CREDITS "class 1 queue overflow";
  undefine m;
  m.kind := kind;
  if kind = FILL then
    m.state := state;
  endif;
  class1_queue[class1_count] := m;
  class1_count := class1_count + 1;
end;

procedure pop_class1();
begin
  for i: 0..CLASS1_CREDITS-2 do
    class1_queue[i] := class1_queue[i+1];
  endfor;
  undefine class1_queue[CLASS1_CREDITS-1];
  class1_count := class1_count - 1;
end;

function fill_arrived(): boolean;
begin
  for i: 0..CLASS1_CREDITS-1 do
    if i < class1_count then
      if class1_queue[i].kind = FILL then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- back-invalidate building

procedure clear_binv(var b: binv_t; source: source_t; downgrade: boolean);
begin
  undefine b;
  b.present[DCACHE] := false;
  b.present[ICACHE] := false;
  b.downgrade := downgrade;
  b.source := source;
end;

procedure name_in_binv(var b: binv_t; c: cache_t; s: synonym_t);
begin
  b.present[c] := true;
  b.synonym[c] := s;
end;

function binv_names_any(b: binv_t): boolean;
begin
  return b.present[DCACHE] | b.present[ICACHE];
end;

-- every present back-pointer goes into b, and the pointers are cleared when the way is dropped
procedure binv_all_pointers(var b: binv_t; drop_way: boolean);
begin
  for c: cache_t do
    if pointer[c].present then
      name_in_binv(b, c, pointer[c].synonym);
      if drop_way then
        pointer[c].present := false;
        undefine pointer[c].synonym;
      endif;
    endif;
  endfor;
end;

-- an invalidate for this copy is on its way to the L1
function binv_queued(c: cache_t; s: synonym_t): boolean;
begin
  for i: 0..BINV_DEPTH-1 do
    if i < binv_count then
      if binv_queue[i].present[c] & !binv_queue[i].downgrade then
        if binv_queue[i].synonym[c] = s then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- tracker

procedure allocate(r: request_t);
begin
  undefine entry;
  entry.status := ENTRY_WAITING;
  entry.cache := r.cache;
  entry.opcode := r.opcode;
  entry.synonym := r.synonym;
  entry.waiter := false;
  entry.parked := false;
end;

procedure free_entry();
begin
  undefine entry;
  entry.status := ENTRY_FREE;
end;

-- a request would merge into the waiting entry
function merges(r: request_t): boolean;
begin
  return entry.status = ENTRY_WAITING & r.opcode = READ & entry.opcode = READ
         & r.cache != entry.cache & !entry.waiter;
end;

-- admission of a request head or a replay
function request_admitted(r: request_t; replay: boolean): boolean;
begin
  if result_count >= RESULT_DEPTH | binv_count >= BINV_DEPTH then
    return false;
  endif;
  if replay then
    return true;
  endif;
  if entry.status = ENTRY_WAITING then
    return merges(r) | !entry.parked;
  endif;
  return entry.status = ENTRY_FREE;
end;

-- request lookup, in the order of the lookup outcome rules
procedure request_lookup(r: request_t; replay: boolean);
var b: binv_t;
var c: cache_t;
var o: cache_t;
begin
  c := r.cache;
  o := other(c);
  clear_binv(b, FROM_REQUEST, false);

  -- merge or park on an entry waiting for its fill
  if entry.status = ENTRY_WAITING then
    assert !replay "replay matched a waiting entry";
    if merges(r) then
      entry.waiter := true;
      entry.waiter_synonym := r.synonym;
      push_result(c, r.opcode, MERGED, INVALID);
    else
      assert !entry.parked "replay slot overwritten";
      entry.parked := true;
      entry.parked_request := r;
    endif;
    return;
  endif;

  -- ownership of a shared line is a miss
  if tag = SHARED & r.opcode = OWN then
    binv_all_pointers(b, true);
    tag := INVALID;
    allocate(r);
    if binv_names_any(b) then
      push_binv(b);
    endif;
    push_result(c, r.opcode, MISS, INVALID);
    return;
  endif;

  -- hit
  if tag != INVALID then
    if r.opcode = OWN & tag = EXCLUSIVE then
      tag := MODIFIED;
    endif;
    if pointer[c].present & pointer[c].synonym != r.synonym then
      name_in_binv(b, c, pointer[c].synonym);
    endif;
    pointer[c].present := true;
    pointer[c].synonym := r.synonym;
    if r.opcode = OWN & pointer[o].present then
      name_in_binv(b, o, pointer[o].synonym);
      pointer[o].present := false;
      undefine pointer[o].synonym;
    endif;
    if replay then
      free_entry();
    endif;
    if binv_names_any(b) then
      push_binv(b);
      push_result(c, r.opcode, HIT_BINV, tag);
    else
      push_result(c, r.opcode, HIT, tag);
    endif;
    return;
  endif;

  -- miss
  allocate(r);
  push_result(c, r.opcode, MISS, INVALID);
end;

-- probe completion as seen by the mesh stop

procedure complete_probe();
begin
  assert home_probe "probe completion without a probe";
  if home_probe_kind = PROBE_INV then
    remote := REMOTE_OWNER;
  else
    remote := REMOTE_SHARER;
  endif;
  home_probe := false;
  undefine home_probe_kind;
  probe_valid := false;
  undefine probe_kind;
  undefine probe_phase;
  undefine probe_ahead;
end;

-- a class 1 credit returns once every back-invalidate up to its own lookup was accepted
procedure class1_looked_up();
begin
  if binv_count > 0 then
    class1_waiting[class1_waiting_count] := binv_count;
    class1_waiting_count := class1_waiting_count + 1;
  endif;
end;

procedure class1_release();
var kept: 0..CLASS1_CREDITS;
begin
  kept := 0;
  for i: 0..CLASS1_CREDITS-1 do
    if i < class1_waiting_count then
      if class1_waiting[i] > 1 then
        class1_waiting[kept] := class1_waiting[i] - 1;
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i: 0..CLASS1_CREDITS-1 do
    if i >= kept then
      undefine class1_waiting[i];
    endif;
  endfor;
  class1_waiting_count := kept;
end;

-- L1 side of a back-invalidate
procedure apply_binv(c: cache_t; s: synonym_t; downgrade: boolean);
begin
  if l1[c].copy[s].valid then
    if downgrade then
      l1[c].copy[s].writable := false;
    else
      l1[c].copy[s].valid := false;
      undefine l1[c].copy[s].writable;
      undefine l1[c].copy[s].version;
    endif;
  endif;
  if l1[c].pending = SENT & l1[c].synonym = s then
    l1[c].recorded := true;
  endif;
end;

procedure send_data(c: cache_t; writable: boolean; version: version_t);
begin
  assert !data[c].valid "second data delivery in flight to one L1";
  assert l1[c].pending = SENT & l1[c].answered "data for an L1 with no answered request";
  data[c].valid := true;
  data[c].writable := writable;
  data[c].version := version;
end;

-- start

startstate
begin
  tag := INVALID;
  for c: cache_t do
    pointer[c].present := false;
    undefine pointer[c].synonym;
    for s: synonym_t do
      l1[c].copy[s].valid := false;
      undefine l1[c].copy[s].writable;
      undefine l1[c].copy[s].version;
    endfor;
    l1[c].pending := IDLE;
    undefine l1[c].opcode;
    undefine l1[c].synonym;
    l1[c].answered := false;
    l1[c].recorded := false;
    data[c].valid := false;
    undefine data[c].writable;
    undefine data[c].version;
  endfor;
  free_entry();
  undefine request_queue;
  request_count := 0;
  undefine result_queue;
  result_count := 0;
  undefine binv_queue;
  binv_count := 0;
  probe_valid := false;
  undefine probe_kind;
  undefine probe_phase;
  undefine probe_ahead;
  undefine class1_queue;
  class1_count := 0;
  undefine class1_waiting;
  class1_waiting_count := 0;
  remote := REMOTE_NONE;
  latest := 0;
  array_version := 0;
  home_miss := false;
  undefine home_miss_cache;
  undefine home_miss_opcode;
  home_waiter := false;
  undefine home_waiter_cache;
  home_probe := false;
  undefine home_probe_kind;
  home_view := INVALID;
end;

-- L1 requests

ruleset c: cache_t; op: opcode_t; s: synonym_t do
  rule "L1 misses"
    l1[c].pending = IDLE & (c = DCACHE | op = READ)
    & (op = READ -> !l1[c].copy[s].valid)
    & (op = OWN -> !(l1[c].copy[s].valid & l1[c].copy[s].writable))
  ==>
  begin
    l1[c].pending := UNSENT;
    l1[c].opcode := op;
    l1[c].synonym := s;
    l1[c].answered := false;
    l1[c].recorded := false;
  end;
endruleset;

ruleset c: cache_t do
  rule "L1 sends its request"
    l1[c].pending = UNSENT & request_count < REQUEST_DEPTH
  ==>
  var r: request_t;
  begin
    r.cache := c;
    r.opcode := l1[c].opcode;
    r.synonym := l1[c].synonym;
    push_request(r);
    l1[c].pending := SENT;
  end;
endruleset;

ruleset c: cache_t; s: synonym_t do
  rule "L1 drops its copy"
    l1[c].copy[s].valid
  ==>
  begin
    l1[c].copy[s].valid := false;
    undefine l1[c].copy[s].writable;
    undefine l1[c].copy[s].version;
  end;
endruleset;

ruleset c: cache_t do
  rule "L1 takes data"
    data[c].valid
  ==>
  begin
    if l1[c].pending != SENT | !l1[c].answered then
      error "data reached an L1 that does not expect it";
    endif;
    if data[c].writable != (l1[c].opcode = OWN) then
      error "data ownership differs from the request";
    endif;
    if l1[c].recorded then
      -- discard and ask again, because a back-invalidate overtook this data
      l1[c].pending := UNSENT;
    else
      l1[c].copy[l1[c].synonym].valid := true;
      l1[c].copy[l1[c].synonym].writable := data[c].writable;
      l1[c].copy[l1[c].synonym].version := data[c].version;
      l1[c].pending := IDLE;
      undefine l1[c].opcode;
      undefine l1[c].synonym;
    endif;
    l1[c].answered := false;
    l1[c].recorded := false;
    data[c].valid := false;
    undefine data[c].writable;
    undefine data[c].version;
  end;
endruleset;

rule "L1s take a back-invalidate"
  binv_count > 0
==>
var b: binv_t;
begin
  b := binv_queue[0];
  pop_binv();
  for c: cache_t do
    if b.present[c] then
      apply_binv(c, b.synonym[c], b.downgrade);
    endif;
  endfor;

  if probe_valid & probe_phase = PROBE_WAIT_BINV then
    probe_ahead := probe_ahead - 1;
    if probe_ahead = 0 then
      complete_probe();
    endif;
  endif;

  if b.source = FROM_PROBE then
    assert !probe_valid "probe back-invalidate left its probe waiting";
  elsif b.source = FROM_EVICTION then
    assert class1_waiting_count > 0 "eviction back-invalidate without an eviction";
  endif;
  class1_release();

  for i: 0..RESULT_DEPTH-1 do
    if i < result_count then
      if result_queue[i].binvs_ahead > 0 then
        result_queue[i].binvs_ahead := result_queue[i].binvs_ahead - 1;
      endif;
    endif;
  endfor;
end;

-- block lookups

rule "request lookup"
  request_count > 0 & request_admitted(request_queue[0], false)
==>
var r: request_t;
begin
  r := request_queue[0];
  pop_request();
  request_lookup(r, false);
end;

rule "replay lookup"
  entry.status = ENTRY_REPLAY & request_admitted(entry.parked_request, true)
==>
var r: request_t;
begin
  r := entry.parked_request;
  entry.parked := false;
  undefine entry.parked_request;
  request_lookup(r, true);
end;

rule "probe lookup"
  probe_valid & probe_phase = PROBE_QUEUED & !fill_arrived() & binv_count < BINV_DEPTH
==>
var b: binv_t;
begin
  clear_binv(b, FROM_PROBE, probe_kind = PROBE_SHARE);
  if tag != INVALID then
    if probe_kind = PROBE_INV then
      binv_all_pointers(b, true);
      tag := INVALID;
    elsif tag = EXCLUSIVE | tag = MODIFIED then
      binv_all_pointers(b, false);
      tag := SHARED;
    endif;
  endif;
  if binv_names_any(b) then
    push_binv(b);
  endif;

  -- the credit also waits for older back-invalidates, or a probe that misses could overtake them
  if binv_count > 0 then
    probe_phase := PROBE_WAIT_BINV;
    probe_ahead := binv_count;
  else
    complete_probe();
  endif;
end;

rule "eviction lookup"
  class1_count > 0 & class1_queue[0].kind = EVICTION & binv_count < BINV_DEPTH
==>
var b: binv_t;
begin
  pop_class1();
  clear_binv(b, FROM_EVICTION, false);
  if tag != INVALID then
    binv_all_pointers(b, true);
    tag := INVALID;
  endif;
  if binv_names_any(b) then
    push_binv(b);
  endif;
  class1_looked_up();
end;

rule "fill lookup"
  class1_count > 0 & class1_queue[0].kind = FILL
==>
var m: class1_t;
var r: request_t;
begin
  m := class1_queue[0];
  pop_class1();
  if entry.status != ENTRY_WAITING then
    error "fill names a free entry";
  endif;
  if tag != INVALID then
    error "fill into a valid way";
  endif;
  assert !pointer[DCACHE].present & !pointer[ICACHE].present "fill finds a back-pointer";
  tag := m.state;
  pointer[entry.cache].present := true;
  pointer[entry.cache].synonym := entry.synonym;
  if entry.waiter then
    pointer[other(entry.cache)].present := true;
    pointer[other(entry.cache)].synonym := entry.waiter_synonym;
  endif;
  if entry.parked then
    r := entry.parked_request;
    undefine entry;
    entry.status := ENTRY_REPLAY;
    entry.parked := true;
    entry.parked_request := r;
  else
    free_entry();
  endif;
  class1_looked_up();
end;

-- mesh stop and data array

rule "mesh stop takes a result"
  result_count > 0 & result_queue[0].binvs_ahead = 0 & !home_probe
==>
var r: result_t;
begin
  r := result_queue[0];
  pop_result();
  if l1[r.cache].pending != SENT | l1[r.cache].answered | l1[r.cache].opcode != r.opcode then
    error "result for a request that is not outstanding";
  endif;
  l1[r.cache].answered := true;
  switch r.outcome
  case HIT, HIT_BINV:
    if r.opcode = OWN & r.state != MODIFIED then
      error "ownership hit without a modified line";
    endif;
    send_data(r.cache, r.opcode = OWN, array_version);
  case MISS:
    if home_miss then
      error "second miss while the first is being served";
    endif;
    if r.opcode = READ & home_view != INVALID & home_view != SHARED then
      error "read miss on a line the mesh stop gave this L2";
    endif;
    home_miss := true;
    home_miss_cache := r.cache;
    home_miss_opcode := r.opcode;
  case MERGED:
    if home_miss then
      assert !home_waiter "two merged waiters";
      home_waiter := true;
      home_waiter_cache := r.cache;
    else
      send_data(r.cache, false, array_version);
    endif;
  endswitch;
end;

rule "mesh stop serves the miss"
  home_miss & !home_probe & class1_count + class1_waiting_count < CLASS1_CREDITS
==>
var state: line_state_t;
begin
  if home_miss_opcode = OWN then
    remote := REMOTE_NONE;
    state := MODIFIED;
  elsif remote = REMOTE_SHARER then
    state := SHARED;
  else
    remote := REMOTE_NONE;
    state := EXCLUSIVE;
  endif;
  array_version := latest;
  home_view := state;
  push_class1(FILL, state);
  send_data(home_miss_cache, home_miss_opcode = OWN, array_version);
  if home_waiter then
    send_data(home_waiter_cache, false, array_version);
  endif;
  home_miss := false;
  undefine home_miss_cache;
  undefine home_miss_opcode;
  home_waiter := false;
  undefine home_waiter_cache;
end;

ruleset kind: probe_kind_t do
  rule "other core probes"
    !home_probe & !probe_valid & remote != REMOTE_OWNER
    & (kind = PROBE_SHARE -> remote = REMOTE_NONE)
  ==>
  begin
    home_probe := true;
    home_probe_kind := kind;
    probe_valid := true;
    probe_kind := kind;
    probe_phase := PROBE_QUEUED;
    if kind = PROBE_INV then
      home_view := INVALID;
    elsif home_view != INVALID then
      home_view := SHARED;
    endif;
  end;
endruleset;

rule "other core writes"
  remote = REMOTE_OWNER
==>
begin
  latest := next_version(latest);
end;

rule "other core drops the line"
  remote != REMOTE_NONE & !home_probe
==>
begin
  remote := REMOTE_NONE;
end;

rule "mesh stop evicts"
  home_view != INVALID & class1_count + class1_waiting_count < CLASS1_CREDITS
==>
begin
  push_class1(EVICTION, INVALID);
  home_view := INVALID;
end;

-- ownership

invariant "at most one writable copy"
  (remote = REMOTE_OWNER ? 1 : 0)
  + (l1[DCACHE].copy[0].valid & l1[DCACHE].copy[0].writable ? 1 : 0)
  + (l1[DCACHE].copy[1].valid & l1[DCACHE].copy[1].writable ? 1 : 0)
  + (l1[ICACHE].copy[0].valid & l1[ICACHE].copy[0].writable ? 1 : 0)
  + (l1[ICACHE].copy[1].valid & l1[ICACHE].copy[1].writable ? 1 : 0) <= 1;

invariant "no L1 copy while the other core shares or owns the line"
  forall c: cache_t do forall s: synonym_t do
    l1[c].copy[s].valid ->
      (remote != REMOTE_OWNER & (remote = REMOTE_SHARER -> !l1[c].copy[s].writable))
  end end;

invariant "no L1 copy without a back-pointer"
  forall c: cache_t do forall s: synonym_t do
    l1[c].copy[s].valid ->
      ((pointer[c].present & pointer[c].synonym = s)
       | (entry.status = ENTRY_WAITING & entry.cache = c & entry.synonym = s)
       | (entry.status = ENTRY_WAITING & entry.cache != c & entry.waiter & entry.waiter_synonym = s)
       | binv_queued(c, s))
  end end;

invariant "an L1 holds the line under one synonym"
  forall c: cache_t do
    !(l1[c].copy[0].valid & l1[c].copy[1].valid)
  end;

invariant "an invalid way has no back-pointer"
  tag = INVALID -> (!pointer[DCACHE].present & !pointer[ICACHE].present);

-- data

invariant "no stale L1 copy"
  forall c: cache_t do forall s: synonym_t do
    l1[c].copy[s].valid -> l1[c].copy[s].version = latest
  end end;

-- reachability of the interesting cases

cover "a read merged" entry.status = ENTRY_WAITING & entry.waiter;
cover "a request parked" entry.status = ENTRY_WAITING & entry.parked;
cover "a replay pending" entry.status = ENTRY_REPLAY;
cover "a probe held by an arrived fill" probe_valid & probe_phase = PROBE_QUEUED & fill_arrived();
cover "an L1 records a back-invalidate" exists c: cache_t do l1[c].recorded end;
cover "an L1 discards data" exists c: cache_t do l1[c].recorded & data[c].valid end;
cover "a result waits for older invalidates" result_count > 0 & result_queue[0].binvs_ahead > 0;
cover "a probe waits for older invalidates" probe_valid & probe_phase = PROBE_WAIT_BINV & probe_ahead > 1;
cover "the other core owns the line" remote = REMOTE_OWNER & latest != array_version;

-- order and deadlock

liveness "everything drains"
  request_count = 0 & result_count = 0 & binv_count = 0 & class1_count = 0
  & !probe_valid & entry.status = ENTRY_FREE & !home_miss
  & !data[DCACHE].valid & !data[ICACHE].valid
  & l1[DCACHE].pending = IDLE & l1[ICACHE].pending = IDLE;
