-- wcb ordering protocol: messages between the fab side and the link side

const
  STREAMS: 2;
  LINES: 2;
  CORES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  BYTES: 2;
  WRITES: 2;
  FENCES: 2;
  PEND_LIMIT: 3;
  TABLE_RESERVE: 1;
  SLOT_RESERVE: 1;
  MARKER_DEPTH: 2;
  FLUSH_DEPTH: 2;
  LINK_DEPTH: 2;
  RETURN_DEPTH: 1;
  COMPLETION_DEPTH: 1;
  CREDITS: 2;

  -- Set true to add one link reset, at any point, which drops every
  -- unstashed line and completes the pending fences with an error.
  LINK_RESET: false;

  -- Set false to skip the progress check, which needs a second copy of
  -- every state.
  PROGRESS: true;

  -- Set false to turn timeouts off. A partial line then waits for a fill,
  -- a fence or eviction, and the progress check fails.
  TIMEOUTS: true;

  -- Set false to give the marker queue head absolute priority over line
  -- picks. A marker can then overtake an older fenced line of its stream.
  MARKER_WAITS: true;

  -- Set false for a grant that checks only the free return entries and not
  -- the lines granted ahead of it whose slots are still to be pushed.
  RETURN_ROOM_COUNTS_GRANTED: true;

  -- Set false to keep the pending-fence counts through the link reset. A
  -- stream with a fence pending at the reset then stalls its next fence.
  RESET_CLEARS_PEND: true;

  -- Set false to forget the writes taken since a stream's last fence at
  -- the link reset. The next fence of that stream then completes without
  -- an error although those writes were dropped.
  RESET_MARKS_LOSS: true;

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
    line: line_t;
    stream: stream_t;
    epoch: epoch_t;
    core: core_t;
    slot: slot_t;
    byte_valid: array[byte_t] of boolean;
  end;

  -- A slot as the nine macros hold it. Each byte holds the rank of the
  -- write that wrote it last (0 for old contents), and merged lists the
  -- writes merged into the line.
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

  -- an accepted write not yet stashed, with the number of its stream's
  -- fences accepted before it whose completions are not yet formed
  write_r: record
    stream: stream_t;
    line: line_t;
    enables: enable_t;
    fences_ahead: fence_count_t;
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

  -- FIFOs between the clocks
  flush: array[0..FLUSH_DEPTH-1] of record_r;
  flush_count: 0..FLUSH_DEPTH;
  returns: array[0..RETURN_DEPTH-1] of slot_t;
  return_count: 0..RETURN_DEPTH;
  completions: array[0..COMPLETION_DEPTH-1] of stream_t;
  completion_count: 0..COMPLETION_DEPTH;

  -- link side, granted and not yet sent
  granted: array[0..LINK_DEPTH-1] of record_r;
  granted_count: 0..LINK_DEPTH;

  -- reference
  fabric_quiet: boolean;
  link_reset_done: boolean;
  log: array[rank_t] of write_r;
  log_count: 0..WRITES;
  fences_open: array[stream_t] of fence_count_t;
  fences_unsent: array[stream_t] of fence_count_t;
  errors_owed: array[stream_t] of fence_count_t;
  lost_after_fence: array[stream_t] of boolean;

-- table and slots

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

function HitSameCore(s: stream_t; l: line_t; c: core_t): boolean;
begin
  return exists e: entry_t do Matches(e, s, l) & table[e].core = c endexists;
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

procedure FreeEntry(e: entry_t);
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
  undefine table[e];
  table[e].valid := false;
end;

-- Epochs only ever meet in compares, so we keep each stream's current
-- epoch at zero and rotate its entries and markers with it. This removes
-- four copies of every state per stream.
procedure Rotate(s: stream_t);
begin
  for e: entry_t do
    if table[e].valid & table[e].stream = s then
      table[e].epoch := (table[e].epoch + 4 - epoch[s]) % 4;
    endif;
  endfor;
  for i: 0..MARKER_DEPTH-1 do
    if i < marker_count & markers[i].stream = s then
      markers[i].epoch := (markers[i].epoch + 4 - epoch[s]) % 4;
    endif;
  endfor;
  epoch[s] := 0;
end;

-- counts

function FencesOpen(): 0..STREAMS*FENCES;
var n: 0..STREAMS*FENCES;
begin
  n := 0;
  for s: stream_t do
    n := n + fences_open[s];
  endfor;
  return n;
end;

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

-- The adapter is taken to return each credit as soon as its flit has
-- left. A later return only delays grants, and the link side may always
-- hold a grant back.
function CreditsFree(): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := CREDITS;
  for i: 0..LINK_DEPTH-1 do
    if i < granted_count then
      n := n - CreditsNeeded(granted[i]);
    endif;
  endfor;
  return n;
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

-- free list, an entry, a queued record, the link pipeline or the return FIFO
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

-- F1: merge or allocate, then the fence

function NeedsMarker(s: stream_t): boolean;
begin
  return !exists e: entry_t do
    Open(e) & table[e].stream = s & table[e].epoch = epoch[s]
  endexists;
end;

-- A fence stalls F1 while its stream has PEND_LIMIT fences not yet sent
-- on, and a pure fence also while it needs a marker and the marker queue
-- is full.
function FenceReady(s: stream_t; enables: enable_t; f: boolean): boolean;
begin
  return !f | (pend[s] < PEND_LIMIT
               & !(enables = 0 & NeedsMarker(s) & marker_count = MARKER_DEPTH));
end;

function AllocationReady(): boolean;
begin
  return FreeEntries() > 0 & FreeSlots() > 0;
end;

procedure Log(var rank: rank_t);
var s: stream_t;
begin
  s := request.stream;
  log_count := log_count + 1;
  rank := log_count;
  log[rank].stream := s;
  log[rank].line := request.line;
  log[rank].enables := request.enables;
  log[rank].fences_ahead := fences_unsent[s];

  -- only the link reset reads it, so without one it stays clear
  written[s] := LINK_RESET;
end;

procedure Merge();
var rank: rank_t;
begin
  Log(rank);
  for e: entry_t do
    if Matches(e, request.stream, request.line) then
      for b: byte_t do
        if Covers(request.enables, b) then
          table[e].byte_valid[b] := true;
          slots[table[e].slot].mask[b] := true;
          slots[table[e].slot].data[b] := rank;
        endif;
      endfor;
      slots[table[e].slot].merged[rank] := true;
    endif;
  endfor;
end;

-- Free entries and free slots hold nothing, so taking the last of each is
-- the same, under symmetry, as taking any.
procedure Allocate();
var
  rank: rank_t;
  e: entry_t;
  x: slot_t;
begin
  Log(rank);
  for y: entry_t do
    if !table[y].valid then
      e := y;
    endif;
  endfor;
  for y: slot_t do
    if slots[y].free then
      x := y;
    endif;
  endfor;

  -- a hit with another core leaves the old line to close on its own
  for y: entry_t do
    if Matches(y, request.stream, request.line) then
      table[y].detached := true;
    endif;
  endfor;

  table[e].valid := true;
  table[e].closing := false;
  table[e].detached := false;
  table[e].fenced := false;
  table[e].line := request.line;
  table[e].stream := request.stream;
  table[e].epoch := epoch[request.stream];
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
end;

procedure Fence();
var s: stream_t;
begin
  s := request.stream;
  if NeedsMarker(s) then
    assert marker_count < MARKER_DEPTH "marker queue overflow";
    markers[marker_count].stream := s;
    markers[marker_count].epoch := epoch[s];
    marker_count := marker_count + 1;
  endif;

  -- closing entries are not marked, their records are already on the way
  for e: entry_t do
    if Open(e) & table[e].stream = s then
      table[e].fenced := true;
    endif;
  endfor;
  epoch[s] := (epoch[s] + 1) % 4;
  Rotate(s);
  pend[s] := pend[s] + 1;
  uncompleted[s] := uncompleted[s] + 1;
  written[s] := false;

  fences_unsent[s] := fences_unsent[s] + 1;
  fences_open[s] := fences_open[s] + 1;
end;

procedure Finish();
begin
  if request.fence then
    Fence();
  endif;
  undefine request;
  request.valid := false;
end;

-- flush select

-- lines already picked count as free in both reserves
function EvictMode(): boolean;
var open: 0..ENTRIES;
begin
  open := 0;
  for e: entry_t do
    if Open(e) then
      open := open + 1;
    endif;
  endfor;
  return open > ENTRIES - TABLE_RESERVE | open > SLOTS - SLOT_RESERVE;
end;

function Candidate(e: entry_t; evict: boolean): boolean;
begin
  return Open(e) & (evict | Full(e) | table[e].fenced | table[e].detached);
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

-- one pick per cycle, with room in the flush queue for every record
-- picked and not yet pushed
function PickRoom(): boolean;
begin
  return !picked.valid & flush_count < FLUSH_DEPTH;
end;

function CanPick(timeout: boolean): boolean;
var evict: boolean;
begin
  evict := EvictMode();
  return exists e: entry_t do
    Open(e) & (timeout | Candidate(e, evict))
  endexists;
end;

procedure Pick(timeout: boolean);
var
  evict: boolean;
  done: boolean;
  e: entry_t;
begin
  evict := EvictMode();
  done := false;
  for i: 0..ENTRIES-1 do
    if !done & i < age_count then
      e := age[i];
      if Open(e) & (timeout | Candidate(e, evict)) then
        table[e].closing := true;
        picked.valid := true;
        picked.marker := false;
        picked.entry := e;
        picked.stream := table[e].stream;
        done := true;
      endif;
    endif;
  endfor;
end;

-- reference checks

-- The stashed line must hold exactly its merged writes, and they must be
-- the oldest writes of its line and stream, the latest winning each byte.
procedure Stash(rec: record_r);
var
  x: slot_t;
  skipped: boolean;
  any: boolean;
  covered: boolean;
  latest: data_t;
  full: boolean;
  map: array[rank_t] of data_t;
  next: data_t;
  merged: array[rank_t] of boolean;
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

  -- retire the stashed writes and renumber the rest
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

-- a completion formed on the link side belongs to the oldest fence of its
-- stream, and every write ahead of that fence must have been stashed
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

-- fab_fence_done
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

startstate "reset"
begin
  undefine request;
  request.valid := false;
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
  undefine flush;
  flush_count := 0;
  undefine returns;
  return_count := 0;
  undefine completions;
  completion_count := 0;
  undefine granted;
  granted_count := 0;
  undefine log;
  log_count := 0;
  fabric_quiet := false;
  link_reset_done := false;
end;

-- F0 and F1. The fabric offers a write, a write with a fence or a pure
-- fence, and F1 decides at once where it can, so only a stalled request is
-- held.

function Offer(enables: enable_t; f: boolean): boolean;
begin
  return !fabric_quiet & !request.valid
         & (enables = 0 | log_count < WRITES)
         & (!f | FencesOpen() < FENCES);
end;

ruleset s: stream_t; l: line_t; enables: 1..3; f: boolean; c: core_t do
  rule "write"
    Offer(enables, f)
  ==>
  begin
    request.valid := true;
    request.stream := s;
    request.line := l;
    request.enables := enables;
    request.fence := f;
    request.core := c;
    if FenceReady(s, enables, f) then
      if HitSameCore(s, l, c) then
        Merge();
        Finish();
      elsif AllocationReady() then
        Allocate();
        Finish();
      endif;
    endif;
  end;
endruleset;

ruleset s: stream_t do
  rule "pure fence"
    Offer(0, true)
  ==>
  begin
    request.valid := true;
    request.stream := s;
    request.enables := 0;
    request.fence := true;
    if FenceReady(s, 0, true) then
      Finish();
    endif;
  end;
endruleset;

rule "stalled write merges"
  request.valid & request.enables != 0
  & HitSameCore(request.stream, request.line, request.core)
  & FenceReady(request.stream, request.enables, request.fence)
==>
begin
  Merge();
  Finish();
end;

rule "stalled write allocates"
  request.valid & request.enables != 0
  & !HitSameCore(request.stream, request.line, request.core)
  & AllocationReady()
  & FenceReady(request.stream, request.enables, request.fence)
==>
begin
  Allocate();
  Finish();
end;

rule "stalled fence"
  request.valid & request.enables = 0 & FenceReady(request.stream, 0, true)
==>
begin
  Finish();
end;

-- P0

rule "pick marker"
  MarkerReady() & PickRoom()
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

-- Every entry ages from its allocation, so timeouts come oldest first and
-- a timed-out pick is simply the oldest open entry.
ruleset timeout: boolean do
  rule "pick line"
    (TIMEOUTS | !timeout) & !MarkerReady() & PickRoom() & CanPick(timeout)
  ==>
  begin
    Pick(timeout);
  end;
endruleset;

-- P1 and P2. P1 follows its pick by exactly one cycle, so it comes before
-- the next pick, and P2 follows P1 with nothing in between that either
-- stage would see.
rule "push record"
  picked.valid
==>
var
  rec: record_r;
  e: entry_t;
  s: stream_t;
  last: boolean;
begin
  undefine rec;
  s := picked.stream;
  rec.stream := s;
  rec.marker := picked.marker;
  if picked.marker then
    rec.partial := false;
    rec.fence := true;
  else
    e := picked.entry;
    assert table[e].valid & table[e].closing "picked entry lost";
    last := !exists y: entry_t do
      y != e & Open(y) & table[y].stream = s & table[y].epoch = table[e].epoch
    endexists;
    rec.partial := !Full(e);
    rec.fence := last & table[e].fenced;
    rec.slot := table[e].slot;
    rec.line := table[e].line;
    FreeEntry(e);
  endif;
  if rec.fence then
    pend[s] := pend[s] - 1;
  endif;
  undefine picked;
  picked.valid := false;

  assert flush_count < FLUSH_DEPTH "flush queue overflow";
  flush[flush_count] := rec;
  flush_count := flush_count + 1;
end;

-- L0: flush grant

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
  flush_count > 0 & granted_count < LINK_DEPTH
  & CreditsFree() >= CreditsNeeded(flush[0]) & GrantRoom(flush[0])
==>
begin
  granted[granted_count] := flush[0];
  granted_count := granted_count + 1;
  for i: 0..FLUSH_DEPTH-1 do
    if i + 1 < flush_count then
      flush[i] := flush[i + 1];
    endif;
  endfor;
  flush_count := flush_count - 1;
  undefine flush[flush_count];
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
  undefine granted[granted_count];
end;

-- fab side ends of the return FIFOs, which never push back

rule "slot return"
  return_count > 0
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
  completion_count > 0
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

-- The link reset is taken as one step. Until the fab side sees it, the
-- link side merely makes no progress, which the model has anyway, and the
-- error completions go out before F1 takes another request. A request
-- held in F0 is kept. Only one reset is taken, so that the progress check
-- still means something after it.
rule "link reset"
  LINK_RESET & !link_reset_done
==>
var lost: array[stream_t] of boolean;
begin
  for s: stream_t do
    lost[s] := false;
  endfor;
  for r: rank_t do
    if r <= log_count then
      if log[r].fences_ahead = fences_unsent[log[r].stream] then
        lost[log[r].stream] := true;
      endif;
    endif;
  endfor;
  undefine log;
  log_count := 0;

  -- link side and FIFOs
  undefine granted;
  granted_count := 0;
  undefine flush;
  flush_count := 0;
  undefine returns;
  return_count := 0;
  undefine completions;
  completion_count := 0;

  -- fab side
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
  for s: stream_t do
    if RESET_CLEARS_PEND then
      pend[s] := 0;
    endif;
    loss[s] := loss[s] | written[s] & RESET_MARKS_LOSS;
    written[s] := false;
  endfor;

  -- error completions, streams in ascending order
  for s: stream_t do
    errors_owed[s] := fences_open[s];
    fences_unsent[s] := 0;
    while uncompleted[s] > 0 do
      Deliver(s, true);
    endwhile;
    assert errors_owed[s] = 0 "pending fence left without a completion";
    lost_after_fence[s] := lost_after_fence[s] | lost[s];
  endfor;
  link_reset_done := true;
end;

-- From here on the fabric sends nothing, so the liveness check below must
-- find the bridge emptying itself from every state.
rule "fabric stops"
  PROGRESS & !fabric_quiet
==>
begin
  fabric_quiet := true;
end;

function Empty(): boolean;
begin
  return !request.valid & log_count = 0 & FencesOpen() = 0;
end;

-- an empty, quiet bridge is the one state allowed to have nothing to do
rule "idle"
  fabric_quiet & Empty()
==>
begin
end;

-- properties

invariant "every slot in exactly one place"
  forall x: slot_t do Places(x) = 1 endforall;

invariant "pending counts agree"
  forall s: stream_t do uncompleted[s] = fences_open[s] endforall;

liveness "every write stashed and every fence completed"
  !PROGRESS | Empty();
