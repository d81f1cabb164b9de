-- wcb order table: read-modify-write pipeline on the link clock

const
  STREAMS: 2;
  SEQ_MOD: 8;
  COUNT_MAX: 3;

  -- Issue slots forwarded into L1. The design forwards from 2. With 0, two
  -- back-to-back lines of one stream share a sequence number, and with 1,
  -- so do two lines one empty slot apart.
  FORWARD_SLOTS: 2;

type
  stream_t: 0..STREAMS-1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..COUNT_MAX;
  kind_t: enum { FULL, PARTIAL, MARKER };

  word_t: record
    seq: seq_t;
    count: count_t;
  end;

  -- a granted record, with what the reference expects of it
  stage_t: record
    valid: boolean;
    stream: stream_t;
    kind: kind_t;
    fence: boolean;
    expect_seq: seq_t;
    expect_next: seq_t;
    expect_lines: count_t;
    seq: seq_t;
    next: seq_t;
    lines: count_t;
    word: word_t;
  end;

var
  table: array[stream_t] of word_t;
  read_data: word_t;
  l1: stage_t;
  l2: stage_t;
  l3: stage_t;
  reference: array[stream_t] of word_t;

function Saturate(count: count_t): count_t;
begin
  if count = COUNT_MAX then
    return COUNT_MAX;
  else
    return count + 1;
  endif;
end;

procedure Empty(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- the word a record in L1 works on: the younger of the records in L2 and
-- L3 of its stream wins over the macro's read data
function Current(): word_t;
begin
  if FORWARD_SLOTS >= 1 & l2.valid & l2.stream = l1.stream then
    return l2.word;
  elsif FORWARD_SLOTS >= 2 & l3.valid & l3.stream = l1.stream then
    return l3.word;
  else
    return read_data;
  endif;
end;

startstate "link reset"
begin
  for s: stream_t do
    table[s].seq := 0;
    table[s].count := 0;
    reference[s].seq := 0;
    reference[s].count := 0;
  endfor;
  undefine read_data;
  Empty(l1);
  Empty(l2);
  Empty(l3);
end;

-- One rule is one clk_link cycle: the scheduler grants a record or
-- nothing (L0), and every stage moves on at the rising edge.
ruleset grant: boolean; s: stream_t; kind: kind_t; fence: boolean do
  rule "cycle"
    (grant | (s = 0 & kind = FULL & !fence))
    & (kind != MARKER | fence)
    -- a partial line takes two issue slots
    & !(grant & l1.valid & l1.kind = PARTIAL)
  ==>
  var
    word: word_t;
    granted: stage_t;
  begin
    -- L3: header and completion leave
    if l3.valid then
      if l3.kind != MARKER then
        assert l3.seq = l3.expect_seq "line stamped with the wrong sequence number";
      endif;
      if l3.fence then
        assert l3.next = l3.expect_next "completion with the wrong seq_next";
        assert l3.lines = l3.expect_lines "completion with the wrong line count";
      endif;
    endif;

    -- L1: modify
    if l1.valid then
      word := Current();
      if l1.kind != MARKER then
        l1.seq := word.seq;
        word.seq := (word.seq + 1) % SEQ_MOD;
        word.count := Saturate(word.count);
      endif;
      if l1.fence then
        l1.next := word.seq;
        l1.lines := word.count;
        word.count := 0;
      endif;
      l1.word := word;
    endif;

    -- L0: grant, with the reference updated at once
    Empty(granted);
    if grant then
      granted.valid := true;
      granted.stream := s;
      granted.kind := kind;
      granted.fence := fence;
      if kind != MARKER then
        granted.expect_seq := reference[s].seq;
        reference[s].seq := (reference[s].seq + 1) % SEQ_MOD;
        reference[s].count := Saturate(reference[s].count);
      endif;
      if fence then
        granted.expect_next := reference[s].seq;
        granted.expect_lines := reference[s].count;
        reference[s].count := 0;
      endif;
    endif;

    -- Rising edge: the macro reads the granted stream and writes the L2
    -- word. A read of the word written at the same edge returns the old word.
    if grant then
      read_data := table[s];
    else
      undefine read_data;
    endif;
    if l2.valid then
      table[l2.stream] := l2.word;
    endif;

    l3 := l2;
    l2 := l1;
    l1 := granted;
  end;
endruleset;

invariant "table matches the reference when idle"
  l1.valid | l2.valid | l3.valid
  | forall s: stream_t do
      table[s].seq = reference[s].seq & table[s].count = reference[s].count
    endforall;
