-- Slice control pipeline model

const
  VERSIONS : 2;
  MAX_BEATS : 2;
  FOLD_CYCLES : 3;
  TOKENS : 2;
  FLIGHT : 6;
  IN_ORDER_STEPS : 4;
  OUT_OF_ORDER_STEPS : 6;
  MARKER_STEPS : 8;

  -- Switch to true to clear the projected state only on verdicts of its own connection.
  PROJECTION_OWN_ONLY : false;

  -- Switch to true to sample the tokens in flight after the next edge's write-back.
  CHECK_LATE : false;

type
  version : 0..VERSIONS-1;
  beat_count : 1..MAX_BEATS;
  token_index : 0..TOKENS-1;
  token_count : 0..TOKENS;
  flight_index : 0..FLIGHT-1;
  step_count : 0..MARKER_STEPS;

  -- Items of the checked connection carry table data. OTHER stands for a second
  -- connection, whose own tables are left out.
  item_kind : enum { IN_ORDER, OUT_OF_ORDER, LOCATED, MERGE, CONN_ERROR, DROP, SET_UP, OTHER };

  table_row : record
    valid : boolean;
    context : version;
    holes : version;
    pending : version;
  end;

  item : record
    kind : item_kind;
    left : beat_count;
    resume : boolean;
    expected : table_row;
    seen : table_row;
  end;

  stage : record
    full : boolean;
    work : item;
  end;

var
  -- state SRAM rows of the checked connection
  memory : table_row;

  -- descriptor queue head
  waiting : stage;

  -- lookup, one segment at a time
  lookup : stage;
  lookup_step : step_count;
  rows : table_row;
  marker_holes : version;

  -- projected state after an in-order accept
  projected : boolean;
  projection : table_row;

  -- token queue, serialiser, later stream stages
  tokens : array [token_index] of item;
  token_used : token_count;
  serial : stage;
  flight : array [flight_index] of stage;

  -- delineation and CRC state at the end of the last range
  last_own : boolean;
  last_pending : version;
  last_error : boolean;

  -- fold unit, stalling the stream
  fold_left : 0..FOLD_CYCLES;
  fold_work : item;

  -- clear after reset and register request
  clear_left : 0..2;
  request_held : boolean;

  -- sequential shadow
  shadow : table_row;

  -- cycles with work held and nothing moving
  stalled : 0..15;

function own(k : item_kind) : boolean;
begin
  return k != OTHER;
end;

function bump(v : version) : version;
begin
  return (v + 1) % VERSIONS;
end;

function in_order_kind(k : item_kind) : boolean;
begin
  return k = IN_ORDER | k = MERGE | k = CONN_ERROR;
end;

function live(x : item) : boolean;
begin
  return x.kind = SET_UP | x.seen.valid;
end;

function context_after(x : item) : version;
begin
  if !live(x) then
    return x.seen.context;
  end;
  switch x.kind
    case IN_ORDER, MERGE, SET_UP, CONN_ERROR: return bump(x.seen.context);
  else
    return x.seen.context;
  end;
end;

function holes_after(x : item) : version;
begin
  if !live(x) then
    return x.seen.holes;
  end;
  switch x.kind
    case OUT_OF_ORDER, LOCATED, MERGE, SET_UP: return bump(x.seen.holes);
  else
    return x.seen.holes;
  end;
end;

function pending_after(x : item) : version;
begin
  if !live(x) then
    return x.seen.pending;
  end;
  switch x.kind
    case IN_ORDER, OUT_OF_ORDER, LOCATED, MERGE, SET_UP: return bump(x.seen.pending);
  else
    return x.seen.pending;
  end;
end;

procedure apply_shadow(var x : item);
begin
  x.expected := shadow;
  if !shadow.valid & x.kind != SET_UP & x.kind != OTHER then
    return;
  end;
  switch x.kind
    case IN_ORDER:
      shadow.context := bump(shadow.context);
      shadow.pending := bump(shadow.pending);
    case OUT_OF_ORDER, LOCATED:
      shadow.holes := bump(shadow.holes);
      shadow.pending := bump(shadow.pending);
    case MERGE:
      shadow.context := bump(shadow.context);
      shadow.holes := bump(shadow.holes);
      shadow.pending := bump(shadow.pending);
    case SET_UP:
      shadow.valid := true;
      shadow.context := bump(shadow.context);
      shadow.holes := bump(shadow.holes);
      shadow.pending := bump(shadow.pending);
    case CONN_ERROR:
      shadow.context := bump(shadow.context);
      shadow.valid := false;
    case DROP:
  else
    undefine x.expected;
  end;
end;

-- own tokens decided and not yet written back
function own_in_flight() : boolean;
begin
  return (exists i : token_index do i < token_used & own(tokens[i].kind) end)
       | (serial.full & own(serial.work.kind))
       | (exists f : flight_index do flight[f].full & own(flight[f].work.kind) end)
       | (fold_left > 0 & own(fold_work.kind));
end;

procedure write_back(x : item);
begin
  if own(x.kind) & x.kind != DROP then
    memory.valid := x.kind = SET_UP | (x.seen.valid & x.kind != CONN_ERROR);
    memory.context := context_after(x);
    memory.holes := holes_after(x);
    memory.pending := pending_after(x);
  end;
end;

-- one clock edge

procedure clock(offer : boolean; arrival : item);
var
  stream_held : boolean;
  writes : boolean;
  leaving : stage;
  starts : boolean;
  head : item;
  x : item;
  hazard : boolean;
  moved : boolean;
  flight_before : boolean;
begin
  moved := false;
  flight_before := own_in_flight();

  -- fold stalls the stream, then writes the rows
  writes := false;
  stream_held := fold_left > 0;
  if fold_left = 1 then
    write_back(fold_work);
    writes := true;
    undefine fold_work;
  end;
  if fold_left > 0 then
    fold_left := fold_left - 1;
  end;

  -- write-back at the end of the flight
  leaving := flight[FLIGHT - 1];
  if !stream_held & leaving.full then
    moved := true;
    if leaving.work.kind = MERGE then
      fold_left := FOLD_CYCLES;
      fold_work := leaving.work;
      cover "fold stalls the stream" true;
    else
      write_back(leaving.work);
      writes := true;
    end;
  end;

  -- register set-up writes all three rows once the row is quiet
  if !writes & clear_left = 0 & lookup.full & lookup.work.kind = SET_UP & !own_in_flight() then
    write_back(lookup.work);
    writes := true;
    moved := true;
    undefine lookup;
    lookup.full := false;
    lookup_step := 0;
    undefine rows;
    projected := false;
    undefine projection;
    cover "set-up written after the row's tokens" true;
  end;

  -- clear has the ports first
  if clear_left > 0 then
    writes := true;
    if clear_left = 1 then
      memory.valid := false;
      memory.context := 0;
      memory.holes := 0;
      memory.pending := 0;
    end;
    clear_left := clear_left - 1;
    moved := true;
  end;

  -- stream stages advance on one enable
  if !stream_held then
    if exists f : flight_index do flight[f].full end then
      moved := true;
    end;
    for f : flight_index do
      if FLIGHT - 1 - f > 0 then
        flight[FLIGHT - 1 - f] := flight[FLIGHT - 2 - f];
      end;
    end;
    undefine flight[0];
    flight[0].full := false;
    if serial.full then
      moved := true;
      if serial.work.left = 1 then
        flight[0] := serial;
        undefine serial;
        serial.full := false;
      else
        serial.work.left := serial.work.left - 1;
      end;
    end;

    -- serialiser takes the next token; resume continues the last range's state
    starts := !serial.full & token_used > 0;
    if starts then
      head := tokens[0];
      if own(head.kind) & head.kind != SET_UP then
        if head.resume then
          assert last_own "resume after another connection's range";
          head.seen.pending := last_pending;
          if last_error then
            head.seen.valid := false;
            cover "resume dropped after a connection error" true;
          end;
        end;
        assert head.seen.valid = head.expected.valid "stale valid bit at stream start";
        if head.seen.valid then
          assert head.seen.pending = head.expected.pending "stale pending entry at stream start";
          assert head.seen.context = head.expected.context "stale context at stream start";
        end;
      end;
      last_own := own(head.kind);
      if last_own then
        last_pending := pending_after(head);
        last_error := (head.kind = CONN_ERROR & head.seen.valid) | (head.resume & last_error);
      else
        undefine last_pending;
        last_error := false;
      end;
      serial.full := true;
      serial.work := head;
      for i : token_index do
        if i + 1 < token_used then
          tokens[i] := tokens[i + 1];
        end;
      end;
      token_used := token_used - 1;
      undefine tokens[token_used];
      moved := true;
    end;
  end;

  -- lookup sequence
  if lookup.full & lookup.work.kind != SET_UP then
    x := lookup.work;
    if lookup_step = 0 then

      -- read all three rows when the ports are free
      if !writes then
        rows := memory;
        lookup_step := 1;
      else
        cover "lookup read waits for a write" true;
      end;

    elsif lookup_step = 1 then

      -- hazard check on the rows just read
      hazard := false;
      if own(x.kind) then
        if projected & in_order_kind(x.kind) then
          x.resume := true;
        else
          x.resume := false;
          hazard := CHECK_LATE ? own_in_flight() : flight_before;
        end;
      end;
      if hazard then
        cover "lookup retries on a token in flight" true;
        lookup_step := 0;
        undefine rows;
        if projected then
          projected := false;
          undefine projection;
        end;
      else
        lookup_step := 2;
        moved := true;
      end;
      lookup.work := x;

    elsif lookup_step < (in_order_kind(x.kind) ? IN_ORDER_STEPS : OUT_OF_ORDER_STEPS) then
      lookup_step := lookup_step + 1;
      moved := true;
    elsif x.kind = LOCATED & lookup_step = OUT_OF_ORDER_STEPS then

      -- marker check: hole-list re-read at edge k, lowest port priority
      if !writes then
        marker_holes := memory.holes;
        lookup_step := lookup_step + 1;
        moved := true;
      else
        cover "marker re-read waits for a write" true;
      end;
    elsif x.kind = LOCATED & lookup_step < MARKER_STEPS then
      lookup_step := lookup_step + 1;
      moved := true;
    elsif token_used < TOKENS then

      -- push the decided token
      if own(x.kind) then
        if x.resume then
          x.seen.valid := projection.valid;
          x.seen.context := projection.context;
          x.seen.holes := projection.holes;
          cover "classified from the projected state" true;
        else
          x.seen := rows;
        end;
        if x.kind = LOCATED then
          assert lookup_step = OUT_OF_ORDER_STEPS + 2 "marker verdict off edge k+2";
          x.seen.holes := marker_holes;
          undefine marker_holes;
          cover "case d verdict from the re-read hole list" true;
        end;
        if x.expected.valid then
          assert x.seen.valid "valid bit lost at the decision";
          assert x.seen.context = x.expected.context "stale context at the decision";
          assert x.seen.holes = x.expected.holes "stale hole list at the decision";
        end;
        if x.resume then
          undefine x.seen.pending;
        end;
      end;

      -- keep the projected state after an in-order accept without a merge
      if own(x.kind) & (x.kind = IN_ORDER | x.kind = CONN_ERROR) & x.seen.valid then
        projected := true;
        projection.valid := true;
        projection.context := context_after(x);
        projection.holes := holes_after(x);
        undefine projection.pending;
      elsif own(x.kind) | !PROJECTION_OWN_ONLY then
        projected := false;
        undefine projection;
      end;

      tokens[token_used] := x;
      token_used := token_used + 1;
      undefine lookup;
      lookup.full := false;
      lookup_step := 0;
      undefine rows;
      moved := true;
    end;
  end;

  -- next item into the lookup, in arrival order
  if !lookup.full & waiting.full then
    lookup := waiting;
    lookup_step := 0;
    undefine waiting;
    waiting.full := false;
    moved := true;
  end;

  -- arrivals: a register request first, held during the clear
  if request_held & !waiting.full & clear_left = 0 then
    undefine x;
    x.kind := SET_UP;
    x.left := 1;
    x.resume := false;
    apply_shadow(x);
    x.seen := x.expected;
    waiting.full := true;
    waiting.work := x;
    request_held := false;
    moved := true;
  elsif offer & !waiting.full then
    x := arrival;
    apply_shadow(x);
    waiting.full := true;
    waiting.work := x;
    moved := true;
  end;

  -- count cycles in which held work does not move
  if !moved & (waiting.full | lookup.full | token_used > 0 | serial.full | request_held | fold_left > 0
               | exists f : flight_index do flight[f].full end) then
    if stalled < 15 then
      stalled := stalled + 1;
    end;
  else
    stalled := 0;
  end;
end;

-- reset

startstate "reset"
begin
  undefine memory;
  undefine waiting;
  waiting.full := false;
  undefine lookup;
  lookup.full := false;
  lookup_step := 0;
  undefine rows;
  undefine marker_holes;
  projected := false;
  undefine projection;
  undefine tokens;
  token_used := 0;
  undefine serial;
  serial.full := false;
  undefine flight;
  for f : flight_index do
    flight[f].full := false;
  end;
  last_own := false;
  undefine last_pending;
  last_error := false;
  fold_left := 0;
  undefine fold_work;
  clear_left := 2;
  request_held := false;
  shadow.valid := false;
  shadow.context := 0;
  shadow.holes := 0;
  shadow.pending := 0;
  stalled := 0;
end;

-- inputs: idle, one segment head, or one set-up request

rule "idle"
  true
==>
var
  none : item;
begin
  undefine none;
  clock(false, none);
end;

ruleset k : item_kind; beats : beat_count do
  rule "segment"
    k != SET_UP & clear_left = 0 & !waiting.full
  ==>
  var
    arrival : item;
  begin
    undefine arrival;
    arrival.kind := k;
    arrival.left := beats;
    arrival.resume := false;
    clock(true, arrival);
  end;
end;

rule "set-up request"
  !request_held & !(waiting.full & waiting.work.kind = SET_UP) & !(lookup.full & lookup.work.kind = SET_UP)
==>
var
  none : item;
begin
  undefine none;
  request_held := true;
  clock(false, none);
end;

-- properties

invariant "no stall beyond the fold"
  stalled <= FOLD_CYCLES + 2;
