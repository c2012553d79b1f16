-- MPA receive message model

const
  WORDS : 12;
  MARKER_GAP : 4;
  FPDUS : 4;
  LAYOUTS : 11;

  -- Switch to true to extend a block at a header even where it ends inside its tail fragment.
  LITERAL_EXTEND : false;

  -- Switch to true to judge a trailing partial from the data, as no first descriptor can.
  ORACLE_PENDING : false;

type
  position : 0..WORDS;
  word_index : 0..WORDS-1;
  fpdu_index : 0..FPDUS-1;
  fpdu_words : 2..4;
  layout_index : 0..LAYOUTS-1;
  block_index : 1..2;
  block_count : 0..2;
  word_kind : enum { HEADER, PAYLOAD, CRC_FIELD, MARKER };
  drop_code : enum { DROP_DUPLICATE, DROP_THIRD_HOLE, DROP_NOT_DELINEABLE, DROP_PENDING_FULL, DROP_NOT_SETUP };
  partial_kind : enum { PARTIAL_FREE, PARTIAL_TAIL, PARTIAL_TRAILING };

  -- abstract CRC: the raw range it covers and its start value
  crc_state : record
    low : position;
    high : position;
    zero_start : boolean;
    sound : boolean;
  end;

  -- delineation cursor
  cursor : record
    in_fpdu : boolean;
    header : word_index;
    length : fpdu_words;
    index : 0..4;
    crc : crc_state;
    tail : boolean;
    complete : boolean;
    verdict_given : boolean;
  end;

  partial_entry : record
    kind : partial_kind;
    state : cursor;
    start : word_index;
    finish : position;
  end;

var
  -- sender stream
  phase : 0..MARKER_GAP-1;
  kind : array [word_index] of word_kind;
  owner : array [word_index] of fpdu_index;
  offset : array [word_index] of 0..3;
  named : array [word_index] of position;
  true_named : array [word_index] of position;
  boundary : array [position] of boolean;
  fpdu_count : 1..FPDUS;
  fpdu_header : array [fpdu_index] of word_index;
  fpdu_length : array [fpdu_index] of fpdu_words;
  fpdu_last : array [fpdu_index] of word_index;
  fpdu_good : array [fpdu_index] of boolean;

  -- receiver tables
  valid : boolean;
  next_seq : position;
  blocks : block_count;
  block_start : array [block_index] of word_index;
  block_end : array [block_index] of position;
  entry0 : cursor;
  entry1 : partial_entry;

  -- placement side
  taken : array [word_index] of boolean;
  awaiting : array [fpdu_index] of boolean;
  verdict_done : array [fpdu_index] of boolean;
  dead : boolean;
  segment_beats : 0..WORDS;
  segment_last : position;

-- stream layout

function is_marker(w : position) : boolean;
begin
  return w % MARKER_GAP = phase;
end;

procedure place_fpdu(f : fpdu_index; words : 2..4; var w : position);
var
  i : 0..4;
begin
  fpdu_header[f] := w;
  fpdu_length[f] := words;
  fpdu_good[f] := true;
  i := 0;
  while i < words do
    if is_marker(w) then
      kind[w] := MARKER;
      named[w] := fpdu_header[f];
      w := w + 1;
    end;
    owner[w] := f;
    if i = 0 then
      kind[w] := HEADER;
    elsif i = words - 1 then
      kind[w] := CRC_FIELD;
    else
      kind[w] := PAYLOAD;
    end;
    if i < words - 1 then
      offset[w] := i;
      fpdu_last[f] := w;
    end;
    i := i + 1;
    w := w + 1;
  end;

  -- add a marker that stands just ahead of the next header
  if w < WORDS & is_marker(w) then
    kind[w] := MARKER;
    named[w] := w + 1;
    w := w + 1;
  end;
end;

-- FPDU sizes in words, one composition of the nine unmarked words
function part(c : layout_index; i : fpdu_index) : 0..4;
var
  code : 0..9999;
begin
  switch c
    case 0: code := 3330;
    case 1: code := 2340;
    case 2: code := 2430;
    case 3: code := 3240;
    case 4: code := 3420;
    case 5: code := 4230;
    case 6: code := 4320;
    case 7: code := 2223;
    case 8: code := 2232;
    case 9: code := 2322;
  else
    code := 3222;
  end;
  for j : fpdu_index do
    if j < FPDUS - 1 - i then
      code := code / 10;
    end;
  end;
  return code % 10;
end;

procedure build_layout(c : layout_index; bad_fpdu : 0..FPDUS; bad_marker : boolean);
var
  w : position;
  last_marker : word_index;
begin
  w := 0;
  fpdu_count := 3;

  -- open with a marker when the phase puts one at the first word
  if is_marker(0) then
    kind[0] := MARKER;
    named[0] := 1;
    w := 1;
  end;
  for f : fpdu_index do
    if part(c, f) > 0 then
      fpdu_count := f + 1;
      place_fpdu(f, part(c, f), w);
    end;
  end;
  assert w = WORDS "layout fills the stream";
  true_named := named;

  -- corrupt one CRC field
  if bad_fpdu < fpdu_count then
    fpdu_good[bad_fpdu] := false;
  end;

  -- corrupt the last marker so that no range can be located by it
  if bad_marker then
    for m : word_index do
      if is_marker(m) then
        last_marker := m;
      end;
    end;
    named[last_marker] := 0;
  end;

  for b : position do
    boundary[b] := b = WORDS | kind[b] = HEADER | (kind[b] = MARKER & true_named[b] = b + 1);
  end;
end;

-- truth helpers

function first_missing(s : word_index; e : position) : position;
var
  result : position;
begin
  result := e;
  for w : word_index do
    if w >= s & w < e & result = e & !taken[w] then
      result := w;
    end;
  end;
  return result;
end;

function edge() : position;
begin
  return first_missing(0, WORDS);
end;

function any_missing(s : position; e : position) : boolean;
begin
  return exists w : word_index do w >= s & w < e & !taken[w] end;
end;

-- count received runs beyond the edge, with [p,q) added
function runs_with(p : position; q : position) : 0..WORDS;
var
  count : 0..WORDS;
  inside : boolean;
  now : boolean;
begin
  count := 0;
  inside := false;
  for w : word_index do
    now := w >= edge() & (taken[w] | (w >= p & w < q));
    if now & !inside then
      count := count + 1;
    end;
    inside := now;
  end;
  return count;
end;

-- placement checks

procedure check_beat(w : word_index; header : word_index; index : 0..4; last : boolean; status : 0..3);
var
  f : fpdu_index;
begin
  assert !dead "beat after connection error";
  assert kind[w] = HEADER | kind[w] = PAYLOAD "beat from a non-ULPDU word";
  f := owner[w];
  assert fpdu_header[f] = header & offset[w] = index "byte at the wrong FPDU offset";
  assert segment_last = WORDS | w > segment_last "beats out of stream order";
  segment_last := w;
  segment_beats := segment_beats + 1;
  assert last = (w = fpdu_last[f]) "last flag on the wrong beat";
  if last then
    if status = 3 then
      awaiting[f] := true;
    else
      assert status = 1 | status = 2 "last beat without status";
      assert !verdict_done[f] "second verdict";
      assert (status = 1) = fpdu_good[f] "wrong CRC status";
      verdict_done[f] := true;
    end;
  else
    assert status = 0 "status on a middle beat";
  end;
end;

procedure check_verdict(header : word_index; good : boolean);
var
  f : fpdu_index;
begin
  assert !dead "verdict after connection error";
  assert kind[header] = HEADER "verdict names no header";
  f := owner[header];
  assert awaiting[f] & !verdict_done[f] "verdict event not expected";
  assert taken[fpdu_last[f]] "verdict before the last byte";
  assert good = fpdu_good[f] "wrong verdict";
  awaiting[f] := false;
  verdict_done[f] := true;
end;

procedure check_drop(code : drop_code; s : word_index; e : position);
begin
  if code = DROP_NOT_SETUP then
    assert dead "dropped as not set up while valid";
  else
    assert !dead "drop reason after connection error";
    if code = DROP_DUPLICATE then
      assert !any_missing(s, e) "duplicate with a missing byte";
    else
      assert any_missing(s, e) "drop of a segment with nothing missing";
      assert first_missing(s, e) != edge() "in-order segment dropped";
    end;
  end;
end;

-- receiver

function crc_right(c : cursor; crc_at : word_index) : boolean;
begin
  return c.crc.sound & !c.crc.zero_start & c.crc.low = c.header & c.crc.high = crc_at;
end;

function crc_position(c : cursor) : position;
var
  w : position;
  i : 0..4;
begin
  w := c.header;
  i := 0;
  while i < c.length - 1 do
    w := w + 1;
    if !is_marker(w) then
      i := i + 1;
    end;
  end;
  return w;
end;

procedure raise_connection_error(marker : word_index);
begin
  assert named[marker] != true_named[marker] "connection error at a sound marker";
  assert !dead "second connection error";
  cover "bad marker after beats have left" segment_beats > 0;
  dead := true;
  valid := false;
  undefine next_seq;
  undefine blocks;
  undefine block_start;
  undefine block_end;
  undefine entry0;
  undefine entry1;
end;

-- walk a range from a cursor
procedure walk(var c : cursor; from : word_index; upto : position; var failed : boolean);
var
  expected : position;
  crc_at : position;
  good : boolean;
  last : boolean;
begin
  for w : word_index do
    if !failed & w >= from & w < upto then
      assert !taken[w] "word processed twice";
      if is_marker(w) then

        -- check the back-pointer against delineation
        if c.in_fpdu then
          expected := c.header;
        else
          expected := w + 1;
        end;
        if named[w] != expected then
          failed := true;
          raise_connection_error(w);
        elsif c.in_fpdu then
          c.crc.high := w + 1;
        end;

      elsif !c.in_fpdu then

        -- take a header
        assert kind[w] = HEADER "header misdelineated";
        c.in_fpdu := true;
        c.header := w;
        c.length := fpdu_length[owner[w]];
        c.index := 0;
        c.crc.low := w;
        c.crc.high := w;
        c.crc.zero_start := false;
        c.crc.sound := true;
        c.tail := false;
        c.complete := false;
        c.verdict_given := false;
      end;

      if !failed & !is_marker(w) then
        crc_at := crc_position(c);
        if c.index = c.length - 1 then

          -- CRC field
          assert w = crc_at "CRC field misdelineated";
          if c.tail then
            c.complete := true;
            c.index := c.length;
          else
            good := crc_right(c, w) & fpdu_good[owner[w]];
            if !c.verdict_given then
              check_verdict(c.header, good);
            end;
            c.in_fpdu := false;
            undefine c.header;
            undefine c.length;
            undefine c.index;
            undefine c.crc;
            undefine c.tail;
            undefine c.complete;
            undefine c.verdict_given;
          end;

        else

          -- ULPDU word
          last := c.index = c.length - 2;
          if last & !c.tail & crc_at < upto then
            good := c.crc.sound & !c.crc.zero_start & c.crc.low = c.header & fpdu_good[owner[w]];
            check_beat(w, c.header, c.index, true, good ? 1 : 2);
            c.verdict_given := true;
          else
            check_beat(w, c.header, c.index, last, last ? 3 : 0);
          end;
          c.crc.high := w + 1;
          c.index := c.index + 1;
        end;
      end;

      if !failed then
        taken[w] := true;
      end;
    end;
  end;
end;

function at_header() : cursor;
var
  c : cursor;
begin
  undefine c;
  c.in_fpdu := false;
  return c;
end;

-- raw end of the FPDU in progress at the edge
function edge_fpdu_end() : position;
begin
  return crc_position(entry0) + 1;
end;

procedure add_block(p : word_index; q : position);
var
  merged : boolean;
begin
  merged := false;

  -- join a block that ends at p
  for k : block_index do
    if !merged & k <= blocks & block_end[k] = p then
      block_end[k] := q;
      merged := true;
      if k = 1 & blocks = 2 & block_start[2] = q then
        block_end[1] := block_end[2];
        blocks := 1;
        undefine block_start[2];
        undefine block_end[2];
      end;
    end;
  end;

  -- join a block that starts at q
  for k : block_index do
    if !merged & k <= blocks & block_start[k] = q then
      block_start[k] := p;
      merged := true;
    end;
  end;

  -- open a new block in order
  if !merged then
    assert blocks < 2 "third block";
    if blocks = 1 & p < block_start[1] then
      block_start[2] := block_start[1];
      block_end[2] := block_end[1];
      block_start[1] := p;
      block_end[1] := q;
    else
      block_start[blocks + 1] := p;
      block_end[blocks + 1] := q;
    end;
    blocks := blocks + 1;
  end;
end;

procedure receive_in_order(s : word_index; e : position; q : position);
var
  c : cursor;
  failed : boolean;
  folded : crc_state;
  good : boolean;
begin
  if entry0.in_fpdu then
    c := entry0;
  else
    c := at_header();
  end;
  failed := false;
  walk(c, next_seq, q, failed);
  if failed then
    return;
  end;
  cover "in-order partial with entry 1 held and two holes" c.in_fpdu & entry1.kind != PARTIAL_FREE & blocks = 2;

  if blocks >= 1 & q = block_start[1] then

    -- merge the first block
    if entry1.kind = PARTIAL_TAIL & entry1.start = q then
      assert c.in_fpdu & c.header = entry1.state.header "tail fragment of another FPDU";
      cover "retransmission trimmed at a tail fragment" e > q;
      folded.low := c.crc.low;
      folded.high := entry1.state.crc.high;
      folded.zero_start := c.crc.zero_start;
      folded.sound := c.crc.sound & entry1.state.crc.sound & entry1.state.crc.zero_start & c.crc.high = entry1.state.crc.low;
      if entry1.state.complete then
        cover "fold completes an FPDU" true;
        c.crc := folded;
        good := crc_right(c, crc_position(c)) & fpdu_good[owner[c.header]];
        check_verdict(c.header, good);
        entry0 := at_header();
      else
        entry0 := entry1.state;
        entry0.crc := folded;
        entry0.tail := false;
      end;
      undefine entry1;
      entry1.kind := PARTIAL_FREE;
    elsif entry1.kind = PARTIAL_TRAILING & entry1.finish = block_end[1] then
      assert !c.in_fpdu "block does not start at the edge's header";
      entry0 := entry1.state;
      undefine entry1;
      entry1.kind := PARTIAL_FREE;
    else
      assert !c.in_fpdu "block does not start at the edge's header";
      entry0 := at_header();
    end;
    next_seq := block_end[1];
    if blocks = 2 then
      block_start[1] := block_start[2];
      block_end[1] := block_end[2];
    end;
    undefine block_start[blocks];
    undefine block_end[blocks];
    blocks := blocks - 1;
  else
    entry0 := c;
    next_seq := q;
  end;
end;

procedure receive_out_of_order(s : word_index; e : position; p : word_index; q : position);
var
  c : cursor;
  tail : cursor;
  use_tail : boolean;
  reuse : boolean;
  extends : boolean;
  touches : boolean;
  known : boolean;
  marker : position;
  split : position;
  ends_inside : boolean;
  needs_second : boolean;
  failed : boolean;
begin
  use_tail := false;
  reuse := false;
  known := false;
  extends := exists k : block_index do k <= blocks & block_end[k] = p end;
  touches := extends | exists k : block_index do k <= blocks & block_start[k] = q end;
  undefine tail;
  c := at_header();

  if extends then

    -- a: extend a block
    known := true;
    if entry1.kind = PARTIAL_TRAILING & entry1.finish = p then
      c := entry1.state;
      reuse := true;
      cover "extend a trailing partial" true;
    elsif entry1.kind = PARTIAL_TAIL & entry1.finish = p & !entry1.state.complete & !LITERAL_EXTEND then
      tail := entry1.state;
      use_tail := true;
      reuse := true;
      cover "extend a tail fragment" true;
    end;

  elsif entry0.in_fpdu & p < edge_fpdu_end() then

    -- b: tail fragment of the FPDU at the edge
    known := true;
    use_tail := true;
    tail := entry0;
    tail.tail := true;
    tail.complete := false;
    tail.verdict_given := false;
    tail.crc.low := p;
    tail.crc.high := p;
    tail.crc.zero_start := true;
    tail.crc.sound := true;
    tail.index := 0;
    for w : word_index do
      if w >= entry0.header & w < p & !is_marker(w) then
        tail.index := tail.index + 1;
      end;
    end;
    cover "tail fragment" true;

  elsif entry0.in_fpdu & p = edge_fpdu_end() then

    -- c: header after the FPDU at the edge
    known := true;
    cover "header after the edge's FPDU" true;

  else

    -- d: first marker in the range
    marker := q;
    for w : word_index do
      if marker = q & w >= p & w < q & is_marker(w) then
        marker := w;
      end;
    end;
    known := marker < q & (named[marker] = p | (marker = p & named[marker] = marker + 1));
    if known then
      cover "located by a marker" true;
    elsif marker < q then
      cover "range with a marker naming another header" !boundary[p];
    end;
  end;

  if !known then
    check_drop(DROP_NOT_DELINEABLE, s, e);
    return;
  end;

  if blocks = 2 & !touches then
    assert runs_with(p, q) = 3 "third hole drop with two holes or fewer";
    cover "third hole" true;
    check_drop(DROP_THIRD_HOLE, s, e);
    return;
  end;

  -- judge the pending row from the descriptor and tables
  if use_tail then
    split := edge_fpdu_end();
    if split > q then
      split := q;
    end;
  else
    split := p;
  end;
  if ORACLE_PENDING then
    ends_inside := !boundary[q];
  else
    ends_inside := !(exists k : block_index do k <= blocks & block_start[k] = q end);
  end;
  needs_second := use_tail & split < q & ends_inside;
  if (use_tail & !reuse & entry1.kind != PARTIAL_FREE)
     | needs_second
     | (!use_tail & ends_inside & !reuse & entry1.kind != PARTIAL_FREE) then
    cover "pending row full" true;
    check_drop(DROP_PENDING_FULL, s, e);
    return;
  end;

  -- stream the range
  failed := false;
  if use_tail then
    walk(tail, p, split, failed);
  end;
  if !failed & split < q then
    walk(c, split, q, failed);
  end;
  if failed then
    cover "connection error in an out-of-order range" true;
    return;
  end;

  -- check the join with the next block
  if exists k : block_index do k <= blocks & block_start[k] = q end then
    assert !c.in_fpdu & (!use_tail | split < q | tail.complete) "range ends off the next block's header";
  end;

  -- update entry 1
  if use_tail then
    assert !c.in_fpdu | split = q "two partials kept";
    entry1.kind := PARTIAL_TAIL;
    entry1.state := tail;
    if reuse then
      entry1.finish := q;
    else
      entry1.start := p;
      entry1.finish := q;
    end;
    if split < q then
      entry1.finish := split;
    end;
  elsif c.in_fpdu then
    entry1.kind := PARTIAL_TRAILING;
    entry1.state := c;
    undefine entry1.start;
    entry1.finish := q;
  elsif reuse then
    undefine entry1;
    entry1.kind := PARTIAL_FREE;
  end;

  add_block(p, q);
end;

procedure receive(s : word_index; e : position);
var
  p : position;
  q : position;
  missing_after : boolean;
begin
  segment_beats := 0;
  segment_last := WORDS;
  if !valid then
    check_drop(DROP_NOT_SETUP, s, e);
    return;
  end;

  -- trim to the first missing range
  p := e;
  for w : word_index do
    if p = e & w >= s & w < e & w >= next_seq
       & !(exists k : block_index do k <= blocks & w >= block_start[k] & w < block_end[k] end) then
      p := w;
    end;
  end;
  if p = e then
    check_drop(DROP_DUPLICATE, s, e);
    return;
  end;
  assert any_missing(s, e) "trim finds a byte that the placement has";
  q := e;
  for k : block_index do
    if k <= blocks & block_start[k] > p & block_start[k] < q then
      q := block_start[k];
    end;
  end;

  if p = next_seq then
    receive_in_order(s, e, q);
  else
    assert first_missing(s, e) != edge() "in-order range classed out of order";
    receive_out_of_order(s, e, p, q);
  end;

  -- raise TRIMMED from the tables and compare with the placement
  if valid & q < e then
    missing_after := exists w : word_index do w >= q & w < e & w >= next_seq
       & !(exists k : block_index do k <= blocks & w >= block_start[k] & w < block_end[k] end) end;
    assert missing_after = any_missing(q, e) "TRIMMED disagrees with the placement";
    if missing_after then
      cover "trimmed" true;
    end;
  end;
end;

-- start states

ruleset l : layout_index; bad_fpdu : 0..FPDUS; first_marker : 0..MARKER_GAP-1; bad_marker : boolean do
  startstate "layout"
  begin
    phase := first_marker;
    undefine kind;
    undefine owner;
    undefine offset;
    undefine named;
    undefine true_named;
    undefine fpdu_header;
    undefine fpdu_length;
    undefine fpdu_last;
    undefine fpdu_good;
    build_layout(l, bad_fpdu, bad_marker);
    valid := true;
    next_seq := 0;
    blocks := 0;
    undefine block_start;
    undefine block_end;
    entry0 := at_header();
    undefine entry1;
    entry1.kind := PARTIAL_FREE;
    for w : word_index do
      taken[w] := false;
    end;
    for f : fpdu_index do
      awaiting[f] := false;
      verdict_done[f] := f >= fpdu_count;
    end;
    dead := false;
    segment_beats := 0;
    segment_last := WORDS;
  end;
end;

-- segments from the sender, in any order, duplicated or resent with new boundaries

ruleset s : word_index; length : 1..WORDS do
  rule "segment"
    s + length <= WORDS
  ==>
  begin
    receive(s, s + length);
    segment_beats := 0;
    segment_last := WORDS;
  end;
end;

-- properties

invariant "hole list matches the placed bytes"
  valid -> forall w : word_index do
    taken[w] = (w < next_seq | exists k : block_index do k <= blocks & w >= block_start[k] & w < block_end[k] end)
  end;

invariant "blocks ordered beyond the edge"
  valid -> ((blocks >= 1 -> next_seq < block_start[1] & block_start[1] < block_end[1])
          & (blocks = 2 -> block_end[1] < block_start[2] & block_start[2] < block_end[2]));

invariant "entry 0 holds the FPDU at the edge"
  valid & next_seq < WORDS -> (entry0.in_fpdu = !boundary[next_seq]);

invariant "each partial block has entry 1"
  valid -> forall k : block_index do
    k <= blocks & !boundary[block_end[k]] ->
      ((entry1.kind = PARTIAL_TRAILING & entry1.finish = block_end[k])
       | (entry1.kind = PARTIAL_TAIL & entry1.finish = block_end[k] & !entry1.state.complete))
  end;

invariant "tail fragment starts its block"
  valid & entry1.kind = PARTIAL_TAIL -> exists k : block_index do k <= blocks & block_start[k] = entry1.start end;

invariant "every verdict once the stream is in"
  valid & next_seq = WORDS -> forall f : fpdu_index do verdict_done[f] end;

liveness "in-order edge advances"
  !valid | next_seq = WORDS;
