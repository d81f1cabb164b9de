-- wcb ordering protocol: messages between the fab side and the link side

const
  STREAMS: 2;
  LINES: 2;
  CORES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  BYTES: 2;
  WRITES: 3;
  FENCES: 2;
  PEND_LIMIT: 3;
  TABLE_RESERVE: 1;
  SLOT_RESERVE: 1;
  MARKER_DEPTH: 2;
  FLUSH_DEPTH: 2;
  LINK_DEPTH: 2;
  RETURN_DEPTH: 2;
  COMPLETION_DEPTH: 1;
  CREDITS: 2;

  -- Set false to give the marker queue head absolute priority over line
  -- picks, which lets a marker overtake an older fenced line of its stream.
  MARKER_WAITS: true;

  -- Set false for a grant that checks only the free return entries, not
  -- the lines granted ahead of it whose slots are still to be pushed.
  RETURN_ROOM_COUNTS_GRANTED: true;

type
  stream_t: 0..STREAMS-1;
  line_t: scalarset(LINES);
  core_t: scalarset(CORES);
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(SLOTS);
  byte_t: 0..BYTES-1;
  enable_t: 0..3;
  epoch_t: 0..3;
  rank_t: 1..WRITES;
  data_t: 0..WRITES;
  fence_count_t: 0..FENCES;

  entry_r: record
    valid: boolean;
    closing: boolean;
    detached: boolean;
    fenced: boolean;
    timed_out: boolean;
    line: line_t;
    stream: stream_t;
    epoch: epoch_t;
    core: core_t;
    slot: slot_t;
    byte_valid: array[byte_t] of boolean;
  end;

  -- slot contents as the nine macros hold them, plus the writes merged
  slot_r: record
    free: boolean;
    mask: array[byte_t] of boolean;
    data: array[byte_t] of data_t;
    merged: array[rank_t] of boolean;
  end;

  request_r: record
    valid: boolean;
    stream: stream_t;
    line: line_t;
    enables: enable_t;
    fence: boolean;
    core: core_t;
  end;

  marker_r: record
    stream: stream_t;
    epoch: epoch_t;
  end;

  pick_r: record
    valid: boolean;
    marker: boolean;
    entry: entry_t;
    stream: stream_t;
  end;

  record_r: record
    marker: boolean;
    partial: boolean;
    fence: boolean;
    slot: slot_t;
    line: line_t;
    stream: stream_t;
  end;

  formed_r: record
    valid: boolean;
    entry: entry_t;
    rec: record_r;
  end;

  -- accepted write not yet stashed, in acceptance order
  write_r: record
    stream: stream_t;
    line: line_t;
    enables: enable_t;
    fences_ahead: fence_count_t;
    fence_behind: boolean;
  end;

var
  -- fab side
  request: request_r;
  table: array[entry_t] of entry_r;
  age: array[0..ENTRIES-1] of entry_t;
  age_count: 0..ENTRIES;
  slots: array[slot_t] of slot_r;
  epoch: array[stream_t] of epoch_t;
  pend: array[stream_t] of 0..PEND_LIMIT;
  uncompleted: array[stream_t] of fence_count_t;
  written: array[stream_t] of boolean;
  loss: array[stream_t] of boolean;
  markers: array[0..MARKER_DEPTH-1] of marker_r;
  marker_count: 0..MARKER_DEPTH;
  picked: pick_r;
  formed: formed_r;
  link_reset_seen: boolean;
  sweeping: boolean;

  -- FIFOs between the clocks
  flush: array[0..FLUSH_DEPTH-1] of record_r;
  flush_count: 0..FLUSH_DEPTH;
  returns: array[0..RETURN_DEPTH-1] of slot_t;
  return_count: 0..RETURN_DEPTH;
  completions: array[0..COMPLETION_DEPTH-1] of stream_t;
  completion_count: 0..COMPLETION_DEPTH;

  -- link side and adapter
  link_reset: boolean;
  granted: array[0..LINK_DEPTH-1] of record_r;
  granted_count: 0..LINK_DEPTH;
  credits: 0..CREDITS;
  adapter_flits: 0..CREDITS;

  -- reference: writes not yet stashed, fences not yet completed
  log: array[rank_t] of write_r;
  log_count: 0..WRITES;
  fences_open: array[stream_t] of fence_count_t;
  fences_unsent: array[stream_t] of fence_count_t;
  errors_owed: array[stream_t] of fence_count_t;
  lost_after_fence: array[stream_t] of boolean;

-- helpers

function Covers(enables: enable_t; b: byte_t): boolean;
begin
  return (b = 0 & (enables = 1 | enables = 3)) | (b = 1 & (enables = 2 | enables = 3));
end;

function Full(e: entry_t): boolean;
begin
  return forall b: byte_t do table[e].byte_valid[b] endforall;
end;

function Open(e: entry_t): boolean;
begin
  return table[e].valid & !table[e].closing;
end;

function Matches(e: entry_t; s: stream_t; l: line_t): boolean;
begin
  return Open(e) & !table[e].detached & table[e].stream = s
         & table[e].line = l & table[e].epoch = epoch[s];
end;

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !table[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function FreeSlots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for x: slot_t do
    if slots[x].free then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function EvictMode(): boolean;
begin
  return FreeEntries() < TABLE_RESERVE | FreeSlots() < SLOT_RESERVE;
end;

function Candidate(e: entry_t): boolean;
begin
  return Open(e) & (Full(e) | table[e].timed_out | table[e].fenced
                    | table[e].detached | EvictMode());
end;

-- epoch x is older than the marker's epoch m when it lies outside m .. current
function OlderEpoch(x: epoch_t; m: epoch_t; current: epoch_t): boolean;
begin
  return (x + 4 - m) % 4 > (current + 4 - m) % 4;
end;

function MarkerReady(): boolean;
var s: stream_t;
begin
  if marker_count = 0 then
    return false;
  endif;
  if !MARKER_WAITS then
    return true;
  endif;
  s := markers[0].stream;
  return !exists e: entry_t do
    Open(e) & table[e].stream = s
    & OlderEpoch(table[e].epoch, markers[0].epoch, epoch[s])
  endexists;
end;

function GrantedFences(): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < granted_count & granted[i].fence then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function GrantedLines(): 0..LINK_DEPTH;
var n: 0..LINK_DEPTH;
begin
  n := 0;
  for i: 0..LINK_DEPTH-1 do
    if i < granted_count & !granted[i].marker then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function FencesOpen(): 0..STREAMS*FENCES;
var n: 0..STREAMS*FENCES;
begin
  n := 0;
  for s: stream_t do
    n := n + fences_open[s];
  endfor;
  return n;
end;

-- places a slot can be in: free list, an entry, a queued record, the link
-- pipeline or the return FIFO
function Places(x: slot_t): 0..16;
var n: 0..16;
begin
  n := 0;
  if slots[x].free then
    n := n + 1;
  endif;
  for e: entry_t do
    if table[e].valid & table[e].slot = x then
      n := n + 1;
    endif;
  endfor;
  for i: 0..FLUSH_DEPTH-1 do
    if i < flush_count & !flush[i].marker & flush[i].slot = x then
      n := n + 1;
    endif;
  endfor;
  for i: 0..LINK_DEPTH-1 do
    if i < granted_count & !granted[i].marker & granted[i].slot = x then
      n := n + 1;
    endif;
  endfor;
  for i: 0..RETURN_DEPTH-1 do
    if i < return_count & returns[i] = x then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure ClearSlot(x: slot_t);
begin
  undefine slots[x].mask;
  for b: byte_t do
    slots[x].data[b] := 0;
  endfor;
  for r: rank_t do
    slots[x].merged[r] := false;
  endfor;
end;

procedure ClearRequest();
begin
  undefine request;
  request.valid := false;
end;

procedure RemoveAge(e: entry_t);
var j: 0..ENTRIES;
begin
  j := 0;
  for i: 0..ENTRIES-1 do
    if i < age_count & age[i] != e then
      age[j] := age[i];
      j := j + 1;
    endif;
  endfor;
  age_count := j;
  for i: 0..ENTRIES-1 do
    if i >= age_count then
      undefine age[i];
    endif;
  endfor;
end;

-- drop the writes merged into slot x from the log and renumber the rest
procedure Retire(x: slot_t);
var
  map: array[rank_t] of data_t;
  next: data_t;
  merged: array[rank_t] of boolean;
begin
  next := 0;
  for r: rank_t do
    if r <= log_count & !slots[x].merged[r] then
      next := next + 1;
      map[r] := next;
    else
      map[r] := 0;
    endif;
  endfor;

  for r: rank_t do
    if map[r] != 0 then
      log[map[r]] := log[r];
    endif;
  endfor;
  for r: rank_t do
    if r > next then
      undefine log[r];
    endif;
  endfor;
  log_count := next;

  ClearSlot(x);
  for y: slot_t do
    for b: byte_t do
      if slots[y].data[b] != 0 then
        slots[y].data[b] := map[slots[y].data[b]];
      endif;
    endfor;
    for r: rank_t do
      merged[r] := false;
    endfor;
    for r: rank_t do
      if slots[y].merged[r] & map[r] != 0 then
        merged[map[r]] := true;
      endif;
    endfor;
    slots[y].merged := merged;
  endfor;
end;

-- F1: merge or allocate, then the fence
procedure Decide(e: entry_t; x: slot_t);
var
  s: stream_t;
  hit: boolean;
  h: entry_t;
  rank: rank_t;
  needs_marker: boolean;
begin
  s := request.stream;

  if request.enables != 0 then
    log_count := log_count + 1;
    rank := log_count;
    log[rank].stream := s;
    log[rank].line := request.line;
    log[rank].enables := request.enables;
    log[rank].fences_ahead := fences_unsent[s];
    log[rank].fence_behind := false;

    hit := false;
    for y: entry_t do
      if Matches(y, s, request.line) then
        hit := true;
        h := y;
      endif;
    endfor;

    if hit & table[h].core = request.core then
      for b: byte_t do
        if Covers(request.enables, b) then
          table[h].byte_valid[b] := true;
          slots[table[h].slot].mask[b] := true;
          slots[table[h].slot].data[b] := rank;
        endif;
      endfor;
      slots[table[h].slot].merged[rank] := true;
    else
      -- a hit with another core leaves the old line to close on its own
      if hit then
        table[h].detached := true;
      endif;
      assert !table[e].valid & slots[x].free "allocation into a busy entry or slot";
      table[e].valid := true;
      table[e].closing := false;
      table[e].detached := false;
      table[e].fenced := false;
      table[e].timed_out := false;
      table[e].line := request.line;
      table[e].stream := s;
      table[e].epoch := epoch[s];
      table[e].core := request.core;
      table[e].slot := x;
      slots[x].free := false;
      for b: byte_t do
        table[e].byte_valid[b] := Covers(request.enables, b);
        slots[x].mask[b] := Covers(request.enables, b);
        if Covers(request.enables, b) then
          slots[x].data[b] := rank;
        endif;
      endfor;
      slots[x].merged[rank] := true;
      age[age_count] := e;
      age_count := age_count + 1;
    endif;
    written[s] := true;
  endif;

  if request.fence then
    needs_marker := !exists y: entry_t do
      Open(y) & table[y].stream = s & table[y].epoch = epoch[s]
    endexists;
    for y: entry_t do
      if Open(y) & table[y].stream = s then
        table[y].fenced := true;
      endif;
    endfor;
    if needs_marker then
      assert marker_count < MARKER_DEPTH "marker queue overflow";
      markers[marker_count].stream := s;
      markers[marker_count].epoch := epoch[s];
      marker_count := marker_count + 1;
    endif;
    epoch[s] := (epoch[s] + 1) % 4;
    pend[s] := pend[s] + 1;
    uncompleted[s] := uncompleted[s] + 1;
    written[s] := false;

    for r: rank_t do
      if r <= log_count & log[r].stream = s then
        log[r].fence_behind := true;
      endif;
    endfor;
    fences_unsent[s] := fences_unsent[s] + 1;
    fences_open[s] := fences_open[s] + 1;
  endif;

  ClearRequest();
end;

function CanDecide(e: entry_t; x: slot_t): boolean;
var
  s: stream_t;
  hit: boolean;
  same_core: boolean;
  needs_marker: boolean;
begin
  s := request.stream;
  hit := false;
  same_core := false;
  if request.enables != 0 then
    for y: entry_t do
      if Matches(y, s, request.line) then
        hit := true;
        same_core := table[y].core = request.core;
      endif;
    endfor;
    if !same_core & (table[e].valid | !slots[x].free) then
      return false;
    endif;
  endif;
  if request.fence then
    if pend[s] = PEND_LIMIT then
      return false;
    endif;
    needs_marker := request.enables = 0 & !exists y: entry_t do
      Open(y) & table[y].stream = s & table[y].epoch = epoch[s]
    endexists;
    if needs_marker & marker_count = MARKER_DEPTH then
      return false;
    endif;
  endif;
  return true;
end;

-- fence completion at the fab pins
procedure Deliver(s: stream_t; failed: boolean);
begin
  assert uncompleted[s] > 0 "completion for a stream with no fence waiting";
  assert fences_open[s] > 0 "completion without a fence";
  if errors_owed[s] > 0 then
    assert failed "fence pending at the link reset completed without error";
    errors_owed[s] := errors_owed[s] - 1;
  elsif lost_after_fence[s] then
    assert failed "writes dropped by the link reset not reported";
    lost_after_fence[s] := false;
  endif;
  uncompleted[s] := uncompleted[s] - 1;
  fences_open[s] := fences_open[s] - 1;
end;

-- stash check: the line holds exactly its merged writes, the oldest ones
-- of its line and stream, latest write winning in each byte
procedure Stash(rec: record_r);
var
  x: slot_t;
  skipped: boolean;
  any: boolean;
  covered: boolean;
  latest: data_t;
  full: boolean;
begin
  x := rec.slot;
  assert !slots[x].free "stash from a free slot";
  skipped := false;
  any := false;
  for r: rank_t do
    if r <= log_count then
      if slots[x].merged[r] then
        assert log[r].stream = rec.stream & log[r].line = rec.line
          "write stashed under another line or stream";
        assert !skipped "line stashed ahead of an older line of its stream";
        assert log[r].fences_ahead = 0 "line stashed ahead of an older fence";
        any := true;
      elsif log[r].stream = rec.stream & log[r].line = rec.line then
        skipped := true;
      endif;
    else
      assert !slots[x].merged[r] "merged write missing from the log";
    endif;
  endfor;
  assert any "stash of a line with no writes";

  full := true;
  for b: byte_t do
    covered := false;
    latest := 0;
    for r: rank_t do
      if r <= log_count & slots[x].merged[r] & Covers(log[r].enables, b) then
        covered := true;
        latest := r;
      endif;
    endfor;
    assert slots[x].mask[b] = covered "byte-valid mask differs from the merged writes";
    if covered then
      assert slots[x].data[b] = latest "byte holds the wrong write";
    endif;
    full := full & covered;
  endfor;
  assert rec.partial = !full "partial flag wrong";

  Retire(x);
end;

-- fence completion formed on the link side
procedure Complete(s: stream_t);
begin
  assert fences_unsent[s] > 0 "second completion for one fence";
  for r: rank_t do
    if r <= log_count & log[r].stream = s then
      assert log[r].fences_ahead > 0 "fence completed before an older write was stashed";
      log[r].fences_ahead := log[r].fences_ahead - 1;
    endif;
  endfor;
  fences_unsent[s] := fences_unsent[s] - 1;
end;

startstate "reset"
begin
  ClearRequest();
  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  endfor;
  undefine age;
  age_count := 0;
  for x: slot_t do
    slots[x].free := true;
    ClearSlot(x);
  endfor;
  for s: stream_t do
    epoch[s] := 0;
    pend[s] := 0;
    uncompleted[s] := 0;
    written[s] := false;
    loss[s] := false;
    fences_open[s] := 0;
    fences_unsent[s] := 0;
    errors_owed[s] := 0;
    lost_after_fence[s] := false;
  endfor;
  undefine markers;
  marker_count := 0;
  undefine picked;
  picked.valid := false;
  undefine formed;
  formed.valid := false;
  link_reset_seen := false;
  sweeping := false;
  undefine flush;
  flush_count := 0;
  undefine returns;
  return_count := 0;
  undefine completions;
  completion_count := 0;
  link_reset := false;
  undefine granted;
  granted_count := 0;
  credits := CREDITS;
  adapter_flits := 0;
  undefine log;
  log_count := 0;
end;

-- fabric offers a write, a write with a fence or a pure fence
ruleset s: stream_t; l: line_t; enables: enable_t; f: boolean; c: core_t do
  rule "fabric write"
    !request.valid & !link_reset_seen & !sweeping
    & (enables != 0 | f)
    & (enables = 0 | log_count < WRITES)
    & (!f | FencesOpen() < FENCES)
  ==>
  begin
    request.valid := true;
    request.stream := s;
    request.enables := enables;
    request.fence := f;
    if enables != 0 then
      request.line := l;
      request.core := c;
    endif;
  end;
endruleset;

ruleset e: entry_t; x: slot_t do
  rule "merge decision"
    request.valid & !link_reset_seen & !sweeping & CanDecide(e, x)
  ==>
  begin
    Decide(e, x);
  end;
endruleset;

-- timeouts fire oldest first because every entry ages from its allocation
rule "timeout"
  exists e: entry_t do Open(e) & !table[e].timed_out endexists
==>
var done: boolean;
begin
  done := false;
  for i: 0..ENTRIES-1 do
    if !done & i < age_count then
      if Open(age[i]) & !table[age[i]].timed_out then
        table[age[i]].timed_out := true;
        done := true;
      endif;
    endif;
  endfor;
end;

-- P0: one pick per cycle, only with room in the flush queue for every
-- record already in P1 and P2
function PickRoom(): boolean;
var n: 0..FLUSH_DEPTH + 2;
begin
  n := flush_count;
  if picked.valid then
    n := n + 1;
  endif;
  if formed.valid then
    n := n + 1;
  endif;
  return !picked.valid & n < FLUSH_DEPTH;
end;

rule "pick marker"
  !link_reset_seen & MarkerReady() & PickRoom()
==>
begin
  picked.valid := true;
  picked.marker := true;
  picked.stream := markers[0].stream;
  for i: 0..MARKER_DEPTH-1 do
    if i + 1 < marker_count then
      markers[i] := markers[i + 1];
    endif;
  endfor;
  marker_count := marker_count - 1;
  for i: 0..MARKER_DEPTH-1 do
    if i >= marker_count then
      undefine markers[i];
    endif;
  endfor;
end;

rule "pick line"
  !link_reset_seen & !MarkerReady() & PickRoom()
  & exists e: entry_t do Candidate(e) endexists
==>
var done: boolean;
begin
  done := false;
  for i: 0..ENTRIES-1 do
    if !done & i < age_count then
      if Candidate(age[i]) then
        table[age[i]].closing := true;
        picked.valid := true;
        picked.marker := false;
        picked.entry := age[i];
        picked.stream := table[age[i]].stream;
        done := true;
      endif;
    endif;
  endfor;
end;

-- P1 follows its pick by one cycle, so it runs before the next pick
rule "form record"
  !link_reset_seen & picked.valid & !formed.valid
==>
var
  e: entry_t;
  s: stream_t;
  last: boolean;
begin
  s := picked.stream;
  formed.valid := true;
  formed.rec.stream := s;
  formed.rec.marker := picked.marker;
  if picked.marker then
    formed.rec.partial := false;
    formed.rec.fence := true;
  else
    e := picked.entry;
    assert table[e].valid & table[e].closing "picked entry lost";
    last := !exists y: entry_t do
      y != e & Open(y) & table[y].stream = s & table[y].epoch = table[e].epoch
    endexists;
    formed.entry := e;
    formed.rec.partial := !Full(e);
    formed.rec.fence := last & table[e].fenced;
    formed.rec.slot := table[e].slot;
    formed.rec.line := table[e].line;
  endif;
  undefine picked;
  picked.valid := false;
end;

-- P2: push, free the entry
rule "push record"
  !link_reset_seen & formed.valid
==>
var
  e: entry_t;
  s: stream_t;
begin
  s := formed.rec.stream;
  if formed.rec.fence then
    pend[s] := pend[s] - 1;
  endif;
  if !formed.rec.marker then
    e := formed.entry;
    RemoveAge(e);
    undefine table[e];
    table[e].valid := false;
  endif;

  assert flush_count < FLUSH_DEPTH "flush queue overflow";
  flush[flush_count] := formed.rec;
  flush_count := flush_count + 1;
  undefine formed;
  formed.valid := false;
end;

-- L0: flush grant
function CreditsNeeded(rec: record_r): 0..2;
begin
  if rec.marker then
    return 0;
  elsif rec.partial then
    return 2;
  else
    return 1;
  endif;
end;

function GrantRoom(rec: record_r): boolean;
var room: boolean;
begin
  room := true;
  if !rec.marker then
    if RETURN_ROOM_COUNTS_GRANTED then
      room := return_count + GrantedLines() < RETURN_DEPTH;
    else
      room := return_count < RETURN_DEPTH;
    endif;
  endif;
  if rec.fence then
    room := room & completion_count + GrantedFences() < COMPLETION_DEPTH;
  endif;
  return room;
end;

rule "grant"
  !link_reset & flush_count > 0 & granted_count < LINK_DEPTH
  & credits >= CreditsNeeded(flush[0]) & GrantRoom(flush[0])
==>
begin
  credits := credits - CreditsNeeded(flush[0]);
  granted[granted_count] := flush[0];
  granted_count := granted_count + 1;
  for i: 0..FLUSH_DEPTH-1 do
    if i + 1 < flush_count then
      flush[i] := flush[i + 1];
    endif;
  endfor;
  flush_count := flush_count - 1;
  for i: 0..FLUSH_DEPTH-1 do
    if i >= flush_count then
      undefine flush[i];
    endif;
  endfor;
end;

-- L2 and L3: stash, slot return, order table and fence completion
rule "send"
  granted_count > 0
==>
var rec: record_r;
begin
  rec := granted[0];
  if !rec.marker then
    Stash(rec);
    assert return_count < RETURN_DEPTH "slot-return FIFO overflow";
    returns[return_count] := rec.slot;
    return_count := return_count + 1;
    if rec.partial then
      adapter_flits := adapter_flits + 2;
    else
      adapter_flits := adapter_flits + 1;
    endif;
  endif;
  if rec.fence then
    Complete(rec.stream);
    assert completion_count < COMPLETION_DEPTH "fence-completion FIFO overflow";
    completions[completion_count] := rec.stream;
    completion_count := completion_count + 1;
  endif;

  for i: 0..LINK_DEPTH-1 do
    if i + 1 < granted_count then
      granted[i] := granted[i + 1];
    endif;
  endfor;
  granted_count := granted_count - 1;
  for i: 0..LINK_DEPTH-1 do
    if i >= granted_count then
      undefine granted[i];
    endif;
  endfor;
end;

rule "credit return"
  !link_reset & adapter_flits > 0
==>
begin
  adapter_flits := adapter_flits - 1;
  credits := credits + 1;
end;

rule "slot return"
  !link_reset_seen & return_count > 0
==>
var x: slot_t;
begin
  x := returns[0];
  assert !slots[x].free "slot returned twice";
  slots[x].free := true;
  for i: 0..RETURN_DEPTH-1 do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    endif;
  endfor;
  return_count := return_count - 1;
  undefine returns[return_count];
end;

rule "fence done"
  !link_reset_seen & !sweeping & completion_count > 0
==>
var s: stream_t;
begin
  s := completions[0];
  Deliver(s, loss[s]);
  loss[s] := false;
  for i: 0..COMPLETION_DEPTH-1 do
    if i + 1 < completion_count then
      completions[i] := completions[i + 1];
    endif;
  endfor;
  completion_count := completion_count - 1;
  undefine completions[completion_count];
end;

-- link reset: the link side drops everything at once, the fab side later
rule "link reset"
  !link_reset
==>
begin
  link_reset := true;
  undefine granted;
  granted_count := 0;
  credits := CREDITS;
  adapter_flits := 0;
end;

rule "link reset seen"
  link_reset & !link_reset_seen
==>
begin
  for r: rank_t do
    if r <= log_count & !log[r].fence_behind then
      lost_after_fence[log[r].stream] := true;
    endif;
  endfor;
  undefine log;
  log_count := 0;
  for s: stream_t do
    errors_owed[s] := fences_open[s];
    fences_unsent[s] := 0;
  endfor;

  for e: entry_t do
    undefine table[e];
    table[e].valid := false;
  endfor;
  undefine age;
  age_count := 0;
  for x: slot_t do
    slots[x].free := true;
    ClearSlot(x);
  endfor;
  undefine markers;
  marker_count := 0;
  undefine picked;
  picked.valid := false;
  undefine formed;
  formed.valid := false;
  undefine flush;
  flush_count := 0;
  undefine returns;
  return_count := 0;
  undefine completions;
  completion_count := 0;
  for s: stream_t do
    pend[s] := 0;
    loss[s] := loss[s] | written[s];
    written[s] := false;
  endfor;
  sweeping := exists s: stream_t do uncompleted[s] > 0 endexists;
  link_reset_seen := true;
end;

rule "link reset ends"
  link_reset & link_reset_seen
==>
begin
  link_reset := false;
  link_reset_seen := false;
end;

rule "error completion"
  sweeping
==>
var
  done: boolean;
begin
  done := false;
  for s: stream_t do
    if !done & uncompleted[s] > 0 then
      Deliver(s, true);
      done := true;
    endif;
  endfor;
  sweeping := exists s: stream_t do uncompleted[s] > 0 endexists;
end;

-- properties

invariant "every slot in exactly one place"
  (link_reset & !link_reset_seen)
  | forall x: slot_t do Places(x) = 1 endforall;

invariant "no slot in two places"
  forall x: slot_t do Places(x) <= 1 endforall;

invariant "pending counts agree"
  forall s: stream_t do uncompleted[s] = fences_open[s] endforall;

liveness "all writes stashed and all fences completed"
  !request.valid & log_count = 0 & FencesOpen() = 0
  & !link_reset & !sweeping & flush_count = 0 & granted_count = 0;
