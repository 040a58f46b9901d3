-- Synonym resolver bank pipeline: one set of one bank, cycle by cycle

const
  WAYS: 2;
  WRITE_DEPTH: 3;
  THRESHOLD: 2;
  CLASS1_DEPTH: 1;
  DCACHE: 0;
  ICACHE: 1;

type
  line_t: scalarset(2);
  way_t: scalarset(WAYS);
  cache_t: 0..1;
  -- one synonym position, the message model checks the synonym rules
  synonym_t: 0..0;
  opcode_t: enum { READ, OWN };
  line_state_t: enum { INVALID, SHARED, MODIFIED };
  kind_t: enum { REQUEST, REPLAY, PROBE_INV, PROBE_SHARE, EVICTION, FILL };
  match_t: enum { NO_MATCH, MERGE, PARK };
  entry_status_t: enum { ENTRY_FREE, ENTRY_WAITING, ENTRY_REPLAY };
  source_t: enum { GRANT_NONE, GRANT_REQUEST, GRANT_REPLAY, GRANT_PROBE, GRANT_CLASS1 };

  tag_way_t: record
    state: line_state_t;
    line: line_t;
  end;
  tag_word_t: array [way_t] of tag_way_t;

  pointer_t: record
    present: boolean;
    synonym: synonym_t;
  end;
  pointer_word_t: array [way_t] of pointer_t;

  words_t: record
    tag: tag_word_t;
    pointer: array [cache_t] of pointer_word_t;
  end;

  -- one lookup's writes, one word a macro at most
  write_t: record
    has_tag: boolean;
    has_pointer: array [cache_t] of boolean;
    words: words_t;
  end;

  request_t: record
    cache: cache_t;
    opcode: opcode_t;
    synonym: synonym_t;
    line: line_t;
  end;

  lookup_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    request: request_t;
    way: way_t;
    state: line_state_t;
    match: match_t;
    words: words_t;
  end;

  class1_t: record
    kind: kind_t;
    line: line_t;
    way: way_t;
    state: line_state_t;
  end;

  entry_t: record
    status: entry_status_t;
    line: line_t;
    cache: cache_t;
    opcode: opcode_t;
    synonym: synonym_t;
    waiter: boolean;
    waiter_synonym: synonym_t;
    parked: boolean;
    parked_request: request_t;
  end;

  view_t: record
    valid: boolean;
    line: line_t;
  end;

var
  -- macros, write queue and the array as every finished lookup left it
  macro: words_t;
  write_queue: array [0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  reference: words_t;

  -- pipeline registers
  rd: lookup_t;
  dc: lookup_t;

  -- tracker
  entry: entry_t;

  -- input heads
  request_head: request_t;
  request_valid: boolean;
  probe_head: lookup_t;
  class1_queue: array [0..CLASS1_DEPTH-1] of class1_t;
  class1_count: 0..CLASS1_DEPTH;

  -- the L1s and the mesh stop send nothing new once stopped, to expose a stuck pipeline
  stopped: boolean;

  -- mesh stop
  fill_owed: boolean;
  fill_line: line_t;
  fill_opcode: opcode_t;
  view: array [way_t] of view_t;

-- word helpers

procedure clear_tag_way(var t: tag_way_t);
begin
  undefine t;
  t.state := INVALID;
end;

procedure clear_pointer(var p: pointer_t);
begin
  undefine p;
  p.present := false;
end;

procedure clear_words(var w: words_t);
begin
  for i: way_t do
    clear_tag_way(w.tag[i]);
    for c: cache_t do
      clear_pointer(w.pointer[c][i]);
    endfor;
  endfor;
end;

function other(c: cache_t): cache_t;
begin
  return 1 - c;
end;

-- which macros a lookup reads: requests their own pointer word, ownership requests both
function reads_pointer(l: lookup_t; c: cache_t): boolean;
begin
  if l.kind = REQUEST | l.kind = REPLAY then
    return l.request.cache = c | l.request.opcode = OWN;
  endif;
  return true;
end;

-- newest word of each macro as the macro and the write queue hold it, against the reference
function macros_current(): boolean;
var w: words_t;
begin
  w := macro;
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      if write_queue[i].has_tag then
        w.tag := write_queue[i].words.tag;
      endif;
      for c: cache_t do
        if write_queue[i].has_pointer[c] then
          w.pointer[c] := write_queue[i].words.pointer[c];
        endif;
      endfor;
    endif;
  endfor;
  return w = reference;
end;

function find_way(t: tag_word_t; line: line_t; var way: way_t): boolean;
begin
  for i: way_t do
    if t[i].state != INVALID then
      if t[i].line = line then
        way := i;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- tracker

function fill_arrived(line: line_t): boolean;
begin
  for i: 0..CLASS1_DEPTH-1 do
    if i < class1_count then
      if class1_queue[i].kind = FILL & class1_queue[i].line = line then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function tracker_match(r: request_t): match_t;
begin
  if entry.status != ENTRY_WAITING then
    return NO_MATCH;
  endif;
  if entry.line != r.line then
    return NO_MATCH;
  endif;
  if r.opcode = READ & entry.opcode = READ & r.cache != entry.cache & !entry.waiter then
    return MERGE;
  endif;
  return PARK;
end;

procedure allocate(r: request_t);
begin
  if entry.status != ENTRY_FREE then
    error "tracker entry allocated twice";
  endif;
  undefine entry;
  entry.status := ENTRY_WAITING;
  entry.line := r.line;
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

-- admission

function in_flight(): 0..2;
begin
  return (rd.valid ? 1 : 0) + (dc.valid ? 1 : 0);
end;

-- a request in flight without a tracker match may still allocate an entry in DC
function allocations_in_flight(): 0..2;
begin
  return ((rd.valid & rd.kind = REQUEST & rd.match = NO_MATCH) ? 1 : 0)
       + ((dc.valid & dc.kind = REQUEST & dc.match = NO_MATCH) ? 1 : 0);
end;

function line_busy(line: line_t): boolean;
begin
  return (rd.valid & rd.line = line) | (dc.valid & dc.line = line);
end;

function room_for_write(): boolean;
begin
  return write_count + in_flight() < WRITE_DEPTH;
end;

function request_eligible(r: request_t; replay: boolean): boolean;
var m: match_t;
begin
  if !room_for_write() | line_busy(r.line) then
    return false;
  endif;
  if replay then
    return true;
  endif;
  m := tracker_match(r);
  if m = MERGE then
    return true;
  elsif m = PARK then
    return !entry.parked;
  endif;
  return entry.status = ENTRY_FREE & allocations_in_flight() = 0;
end;

function probe_eligible(): boolean;
begin
  return probe_head.valid & room_for_write() & !line_busy(probe_head.line)
         & !fill_arrived(probe_head.line);
end;

function class1_eligible(): boolean;
begin
  if class1_count = 0 then
    return false;
  endif;
  return room_for_write() & !line_busy(class1_queue[0].line);
end;

function eligible(s: source_t): boolean;
begin
  if write_count >= THRESHOLD then
    return s = GRANT_NONE;
  endif;
  switch s
  case GRANT_REQUEST:
    return request_valid & request_eligible(request_head, false);
  case GRANT_REPLAY:
    return entry.status = ENTRY_REPLAY & entry.parked & request_eligible(entry.parked_request, true);
  case GRANT_PROBE:
    return probe_eligible();
  case GRANT_CLASS1:
    return class1_eligible();
  case GRANT_NONE:
    return !(request_valid & request_eligible(request_head, false))
         & !(entry.status = ENTRY_REPLAY & entry.parked & request_eligible(entry.parked_request, true))
         & !probe_eligible() & !class1_eligible();
  endswitch;
end;

-- DC: the decision on the captured words

procedure request_decision(l: lookup_t; var w: words_t; var miss: boolean);
var r: request_t;
var c: cache_t;
var o: cache_t;
var hit: boolean;
var way: way_t;
begin
  r := l.request;
  c := r.cache;
  o := other(c);
  miss := false;

  -- merge or park
  if l.match = MERGE then
    entry.waiter := true;
    entry.waiter_synonym := r.synonym;
    return;
  elsif l.match = PARK then
    assert !entry.parked "replay slot overwritten";
    entry.parked := true;
    entry.parked_request := r;
    return;
  endif;

  hit := find_way(w.tag, r.line, way);

  -- ownership of a shared line is a miss
  if hit & w.tag[way].state = SHARED & r.opcode = OWN then
    for k: cache_t do
      clear_pointer(w.pointer[k][way]);
    endfor;
    clear_tag_way(w.tag[way]);
    hit := false;
  endif;

  if hit then
    w.pointer[c][way].present := true;
    w.pointer[c][way].synonym := r.synonym;
    if r.opcode = OWN then
      clear_pointer(w.pointer[o][way]);
    endif;
    if l.kind = REPLAY then
      free_entry();
    endif;
  else
    miss := true;
    if l.kind = REPLAY then
      free_entry();
    endif;
    allocate(r);
  endif;
end;

procedure probe_decision(l: lookup_t; var w: words_t);
var way: way_t;
begin
  if find_way(w.tag, l.line, way) then
    if l.kind = PROBE_INV then
      for k: cache_t do
        clear_pointer(w.pointer[k][way]);
      endfor;
      clear_tag_way(w.tag[way]);
    elsif w.tag[way].state = MODIFIED then
      w.tag[way].state := SHARED;
    endif;
  endif;
end;

procedure eviction_decision(l: lookup_t; var w: words_t);
begin
  if w.tag[l.way].state != INVALID then
    if w.tag[l.way].line = l.line then
      for k: cache_t do
        clear_pointer(w.pointer[k][l.way]);
      endfor;
      clear_tag_way(w.tag[l.way]);
    endif;
  endif;
end;

procedure fill_decision(l: lookup_t; var w: words_t);
var r: request_t;
begin
  if entry.status != ENTRY_WAITING then
    error "fill names a free entry";
  endif;
  if entry.line != l.line then
    error "fill line differs from its entry";
  endif;
  if w.tag[l.way].state != INVALID then
    error "fill into a valid way";
  endif;
  w.tag[l.way].state := l.state;
  w.tag[l.way].line := l.line;
  w.pointer[entry.cache][l.way].present := true;
  w.pointer[entry.cache][l.way].synonym := entry.synonym;
  if entry.waiter then
    w.pointer[other(entry.cache)][l.way].present := true;
    w.pointer[other(entry.cache)][l.way].synonym := entry.waiter_synonym;
  endif;
  if entry.parked then
    r := entry.parked_request;
    undefine entry;
    entry.status := ENTRY_REPLAY;
    entry.line := r.line;
    entry.parked := true;
    entry.parked_request := r;
  else
    free_entry();
  endif;
end;

-- start

startstate
begin
  clear_words(macro);
  clear_words(reference);
  undefine write_queue;
  write_count := 0;
  undefine rd;
  rd.valid := false;
  undefine dc;
  dc.valid := false;
  free_entry();
  undefine request_head;
  request_valid := false;
  undefine probe_head;
  probe_head.valid := false;
  undefine class1_queue;
  class1_count := 0;
  stopped := false;
  fill_owed := false;
  undefine fill_line;
  undefine fill_opcode;
  for i: way_t do
    view[i].valid := false;
    undefine view[i].line;
  endfor;
end;

-- one core_clk cycle of the bank

ruleset s: source_t do
  rule "cycle"
    eligible(s)
  ==>
  var granted: lookup_t;
  var drain_tag: 0..WRITE_DEPTH;
  var drain_pointer: array [cache_t] of 0..WRITE_DEPTH;
  var built: write_t;
  var words: words_t;
  var miss: boolean;
  var next_dc: lookup_t;
  var remaining: 0..WRITE_DEPTH;
  begin
    -- AR: grant and tracker compare
    undefine granted;
    granted.valid := false;
    switch s
    case GRANT_REQUEST:
      granted.valid := true;
      granted.kind := REQUEST;
      granted.request := request_head;
      granted.line := request_head.line;
      granted.match := tracker_match(request_head);
      undefine request_head;
      request_valid := false;
    case GRANT_REPLAY:
      granted.valid := true;
      granted.kind := REPLAY;
      granted.request := entry.parked_request;
      granted.line := entry.line;
      granted.match := NO_MATCH;
      entry.parked := false;
      undefine entry.parked_request;
    case GRANT_PROBE:
      granted := probe_head;
      undefine probe_head;
      probe_head.valid := false;
    case GRANT_CLASS1:
      granted.valid := true;
      granted.kind := class1_queue[0].kind;
      granted.line := class1_queue[0].line;
      granted.way := class1_queue[0].way;
      if granted.kind = FILL then
        granted.state := class1_queue[0].state;
      endif;
      for i: 0..CLASS1_DEPTH-1 do
        if i + 1 < CLASS1_DEPTH then
          class1_queue[i] := class1_queue[i+1];
        endif;
      endfor;
      undefine class1_queue[CLASS1_DEPTH-1];
      class1_count := class1_count - 1;
    endswitch;

    -- drain the oldest word of every macro that AR does not read
    drain_tag := WRITE_DEPTH;
    for c: cache_t do
      drain_pointer[c] := WRITE_DEPTH;
    endfor;
    for i: 0..WRITE_DEPTH-1 do
      if i < write_count then
        if write_queue[i].has_tag & drain_tag = WRITE_DEPTH & !granted.valid then
          drain_tag := i;
        endif;
        for c: cache_t do
          if write_queue[i].has_pointer[c] & drain_pointer[c] = WRITE_DEPTH then
            if !granted.valid | !reads_pointer(granted, c) then
              drain_pointer[c] := i;
            endif;
          endif;
        endfor;
      endif;
    endfor;

    -- DC
    undefine built;
    built.has_tag := false;
    for c: cache_t do
      built.has_pointer[c] := false;
    endfor;
    if dc.valid then
      if dc.words.tag != reference.tag then
        error "DC decided on a tag word that an earlier lookup had changed";
      endif;
      for c: cache_t do
        if reads_pointer(dc, c) then
          if dc.words.pointer[c] != reference.pointer[c] then
            error "DC decided on a back-pointer word that an earlier lookup had changed";
          endif;
        endif;
      endfor;
      if dc.kind = REQUEST then
        if tracker_match(dc.request) != dc.match then
          error "tracker changed between the compare and DC";
        endif;
      endif;
      words := dc.words;
      miss := false;
      switch dc.kind
      case REQUEST, REPLAY:
        request_decision(dc, words, miss);
      case PROBE_INV, PROBE_SHARE:
        probe_decision(dc, words);
      case EVICTION:
        eviction_decision(dc, words);
      case FILL:
        fill_decision(dc, words);
      endswitch;

      if words.tag != dc.words.tag then
        built.has_tag := true;
      endif;
      for c: cache_t do
        if reads_pointer(dc, c) then
          if words.pointer[c] != dc.words.pointer[c] then
            built.has_pointer[c] := true;
          endif;
        endif;
      endfor;
      built.words := words;
      if !built.has_tag then
        undefine built.words.tag;
      endif;
      for c: cache_t do
        if !built.has_pointer[c] then
          undefine built.words.pointer[c];
        endif;
      endfor;
      reference.tag := words.tag;
      for c: cache_t do
        if reads_pointer(dc, c) then
          reference.pointer[c] := words.pointer[c];
        endif;
      endfor;

      -- results and back-invalidates leave at once, the mesh stop owes a fill for a miss
      if miss then
        assert !fill_owed "second miss while a fill is owed";
        fill_owed := true;
        fill_line := dc.line;
        fill_opcode := dc.request.opcode;
        for i: way_t do
          if view[i].valid then
            if view[i].line = fill_line then
              view[i].valid := false;
              undefine view[i].line;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- RD: forward the newest word, from DC first, then the write queue, then the macro
    undefine next_dc;
    next_dc.valid := false;
    if rd.valid then
      next_dc := rd;
      for i: 0..WRITE_DEPTH-1 do
        if i < write_count then
          if write_queue[i].has_tag then
            next_dc.words.tag := write_queue[i].words.tag;
          endif;
          for c: cache_t do
            if write_queue[i].has_pointer[c] & reads_pointer(rd, c) then
              next_dc.words.pointer[c] := write_queue[i].words.pointer[c];
            endif;
          endfor;
        endif;
      endfor;
      if built.has_tag then
        next_dc.words.tag := built.words.tag;
      endif;
      for c: cache_t do
        if built.has_pointer[c] & reads_pointer(rd, c) then
          next_dc.words.pointer[c] := built.words.pointer[c];
        endif;
      endfor;
    endif;

    -- clock edge: drains land, DC write enters the queue, stages advance
    if drain_tag < WRITE_DEPTH then
      macro.tag := write_queue[drain_tag].words.tag;
      write_queue[drain_tag].has_tag := false;
      undefine write_queue[drain_tag].words.tag;
    endif;
    for c: cache_t do
      if drain_pointer[c] < WRITE_DEPTH then
        macro.pointer[c] := write_queue[drain_pointer[c]].words.pointer[c];
        write_queue[drain_pointer[c]].has_pointer[c] := false;
        undefine write_queue[drain_pointer[c]].words.pointer[c];
      endif;
    endfor;
    remaining := 0;
    for i: 0..WRITE_DEPTH-1 do
      if i < write_count then
        if write_queue[i].has_tag | write_queue[i].has_pointer[DCACHE] | write_queue[i].has_pointer[ICACHE] then
          write_queue[remaining] := write_queue[i];
          remaining := remaining + 1;
        endif;
      endif;
    endfor;
    for i: 0..WRITE_DEPTH-1 do
      if i >= remaining then
        undefine write_queue[i];
      endif;
    endfor;
    write_count := remaining;
    if built.has_tag | built.has_pointer[DCACHE] | built.has_pointer[ICACHE] then
      assert write_count < WRITE_DEPTH "write queue overflow";
      write_queue[write_count] := built;
      write_count := write_count + 1;
    endif;

    dc := next_dc;
    if granted.valid then
      granted.words.tag := macro.tag;
      for c: cache_t do
        if reads_pointer(granted, c) then
          granted.words.pointer[c] := macro.pointer[c];
        endif;
      endfor;
      rd := granted;
    else
      undefine rd;
      rd.valid := false;
    endif;
  end;
endruleset;

-- L1s

ruleset c: cache_t; op: opcode_t; s: synonym_t; line: line_t do
  rule "L1 request arrives"
    !stopped & !request_valid & (c = DCACHE | op = READ)
  ==>
  begin
    request_valid := true;
    request_head.cache := c;
    request_head.opcode := op;
    request_head.synonym := s;
    request_head.line := line;
  end;
endruleset;

-- mesh stop

ruleset kind: kind_t; line: line_t do
  rule "probe arrives"
    !stopped & !probe_head.valid & (kind = PROBE_INV | kind = PROBE_SHARE)
  ==>
  begin
    probe_head.valid := true;
    probe_head.kind := kind;
    probe_head.line := line;
  end;
endruleset;

ruleset w: way_t do
  rule "mesh stop evicts a victim"
    view[w].valid & class1_count < CLASS1_DEPTH
    & (stopped -> (fill_owed & forall i: way_t do view[i].valid end))
  ==>
  begin
    class1_queue[class1_count].kind := EVICTION;
    class1_queue[class1_count].line := view[w].line;
    class1_queue[class1_count].way := w;
    class1_count := class1_count + 1;
    view[w].valid := false;
    undefine view[w].line;
  end;
endruleset;

ruleset w: way_t; state: line_state_t do
  rule "mesh stop sends the fill"
    fill_owed & !view[w].valid & class1_count < CLASS1_DEPTH
    & state != INVALID & (fill_opcode = OWN -> state = MODIFIED) & (fill_opcode = READ -> state = SHARED)
  ==>
  begin
    class1_queue[class1_count].kind := FILL;
    class1_queue[class1_count].line := fill_line;
    class1_queue[class1_count].way := w;
    class1_queue[class1_count].state := state;
    class1_count := class1_count + 1;
    view[w].valid := true;
    view[w].line := fill_line;
    fill_owed := false;
    undefine fill_line;
    undefine fill_opcode;
  end;
endruleset;

-- no lost update

invariant "macros and write queue hold every finished lookup"
  macros_current();

invariant "a line sits in one way"
  forall i: way_t do forall j: way_t do
    (i != j & reference.tag[i].state != INVALID & reference.tag[j].state != INVALID)
      -> reference.tag[i].line != reference.tag[j].line
  end end;

invariant "an invalid way has no back-pointer"
  forall i: way_t do
    reference.tag[i].state = INVALID ->
      (!reference.pointer[DCACHE][i].present & !reference.pointer[ICACHE][i].present)
  end;

invariant "a missing line has its tracker entry"
  (entry.status = ENTRY_WAITING -> !exists i: way_t do
     reference.tag[i].state != INVALID & reference.tag[i].line = entry.line end);

-- reachability of the interesting cases

cover "RD behind DC on another line of the set" rd.valid & dc.valid & rd.line != dc.line;
cover "RD while a tag word waits in the write queue"
  rd.valid & exists i: 0..WRITE_DEPTH-1 do i < write_count & write_queue[i].has_tag end;
cover "write queue at the drain threshold with a request waiting" write_count >= THRESHOLD & request_valid;
cover "a merge in DC" dc.valid & dc.kind = REQUEST & dc.match = MERGE;
cover "a park in DC" dc.valid & dc.kind = REQUEST & dc.match = PARK;
cover "a replay in DC" dc.valid & dc.kind = REPLAY;
cover "a probe held by an arrived fill" probe_head.valid & fill_arrived(probe_head.line);

-- deadlock

function drained(): boolean;
begin
  return !rd.valid & !dc.valid & write_count = 0 & entry.status = ENTRY_FREE & !request_valid
         & !probe_head.valid & class1_count = 0 & !fill_owed;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

rule "traffic resumes"
  stopped & drained()
==>
begin
  stopped := false;
end;
