-- Slot queue protocol between one inbound link, the queue manager and the beams.

-- SIZES
-- Three places and a slot number modulo six, so that a place can hold a
-- number that matches again one wrap later.
const
  PLACES: 3;
  SLOTS: 6;
  FRAMES: 2;
  WORDS: 2;        -- words of a frame on the link

type
  place_t: 0..PLACES-1;
  slot_t: 0..SLOTS-1;
  frame_t: 0..FRAMES-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  kind_t: enum { TW, TM };

  token_t: record
    kind: kind_t;
    slot: slot_t;
    frame: frame_t;
    word: word_t;
  end;

var
  now: slot_t;                           -- local output slot at clk_dp

  -- link
  up: boolean;
  active: boolean;                       -- inside a frame
  ws: slot_t;
  wf: frame_t;
  wk: count_t;

  -- crossings
  ts_full: boolean;
  ts_slot: slot_t;
  ts_realign: boolean;

  -- queue manager
  known: boolean;
  t: slot_t;
  valid: array [place_t] of boolean;
  pending: array [place_t] of boolean;
  owner: array [place_t] of slot_t;
  bitmap: array [place_t] of array [frame_t] of boolean;
  run_on: boolean;
  run_slot: slot_t;
  run_frame: frame_t;
  run_count: count_t;
  run_good: boolean;

  -- The checker follows the words of one frame of place 0, chosen at the
  -- start. Nothing in the design reads them, so checking each frame in turn
  -- covers the place.
  watch_place: place_t;
  watch_frame: frame_t;
  realigned: boolean;
  sram: array [word_t] of slot_t;        -- written since the last claim

-- HELPERS
function place_of(s: slot_t): place_t;
begin
  return s % PLACES;
end;

function behind(a: slot_t; b: slot_t): slot_t;
begin
  return (a + SLOTS - b) % SLOTS;
end;

-- slots t - 1 and t, the write window at this size
function in_window(s: slot_t): boolean;
begin
  return known & behind(t, s) <= 1;
end;

function own(p: place_t; s: slot_t): boolean;
begin
  return valid[p] & owner[p] = s;
end;

-- The checker forgets a place's words when it is invalidated, so a valid read
-- of a word not written since the claim reads as undefined.
procedure invalidate(p: place_t);
begin
  valid[p] := false;
  pending[p] := true;
  undefine owner[p];
  if p = watch_place then
    undefine sram;
  endif;
  if run_on & place_of(run_slot) = p then
    run_good := false;
  endif;
end;

procedure end_run();
begin
  run_on := false;
  undefine run_slot;
  undefine run_frame;
  undefine run_count;
  undefine run_good;
end;

procedure post_slot(s: slot_t; realign: boolean);
begin
  if ts_full then
    ts_realign := true;
  else
    ts_realign := realign;
  endif;
  ts_full := true;
  ts_slot := s;
end;

-- Moving every slot number by three keeps places, comparisons and the window,
-- so the checker stores local time as 0, 1 or 2.
function back(x: slot_t): slot_t;
begin
  return (x + SLOTS - PLACES) % SLOTS;
end;

procedure normalize();
begin
  if now >= PLACES then
    now := back(now);
    if !isundefined(ws) then ws := back(ws); endif;
    if !isundefined(ts_slot) then ts_slot := back(ts_slot); endif;
    if !isundefined(t) then t := back(t); endif;
    if !isundefined(run_slot) then run_slot := back(run_slot); endif;
    for p: place_t do
      if !isundefined(owner[p]) then owner[p] := back(owner[p]); endif;
    endfor;
    for w: word_t do
      if !isundefined(sram[w]) then sram[w] := back(sram[w]); endif;
    endfor;
  endif;
end;

-- START
-- Moving every slot number by one only renames the places, and an SRAM reset
-- reaches the start state at every local slot, so place 0 stands for all.
ruleset wp: 0..0 do
ruleset wf0: frame_t do
startstate "reset"
begin
  watch_place := wp;
  watch_frame := wf0;
  realigned := false;
  now := 0;
  up := false;
  active := false;
  undefine ws;
  undefine wf;
  undefine wk;
  ts_full := false;
  undefine ts_slot;
  undefine ts_realign;
  post_slot(now, true);
  known := false;
  undefine t;
  end_run();
  for p: place_t do
    invalidate(p);
    for f: frame_t do
      bitmap[p][f] := false;
    endfor;
  endfor;
end;
end;
end;

-- TIME BASE
-- Timing that the model takes from the design. The slot word crosses and
-- the clear engine finishes in a small part of a slot, and a locked link has
-- finished every frame of a slot but the last by the end of the slot.
function link_on_time(): boolean;
begin
  return !up
    | (ws = now & wf = FRAMES - 1)
    | behind(now, ws) > SLOTS / 2;
end;

rule "slot boundary"
  !ts_full
  & (forall p: place_t do !pending[p] endforall)
  & link_on_time()
==>
begin
  now := (now + 1) % SLOTS;
  post_slot(now, false);
  normalize();
end;

-- Realignment moves local time back one slot, or on two or three slots. It
-- needs several agreeing markers a slot apart, and every realignment starts
-- from the same invalidation of every place, so the model takes only the
-- first one of a run.
ruleset j: 0..2 do
  rule "realign"
    !realigned
  ==>
  begin
    switch j
    case 0: now := (now + SLOTS - 1) % SLOTS;
    case 1: now := (now + 2) % SLOTS;
    else now := (now + 3) % SLOTS;
    endswitch;
    post_slot(now, true);
    realigned := true;
    normalize();
  end;
end;

-- QUEUE MANAGER, WRITE STREAM
-- The crossing FIFO is left out: a token is taken as the link sends it, and
-- the lag of the slot word still lets a token meet either side of a boundary.
procedure take_token(tok: token_t);
var
  p: place_t;
  written: boolean;
begin
  p := place_of(tok.slot);
  switch tok.kind
  case TW:
    written := false;
    if !in_window(tok.slot) then
      written := false;
    elsif own(p, tok.slot) then
      written := true;
    elsif !valid[p] & !pending[p] then
      valid[p] := true;
      owner[p] := tok.slot;
      written := true;
    elsif valid[p] then
      invalidate(p);
    else
      written := false;
    endif;
    if written & p = watch_place & tok.frame = watch_frame then
      sram[tok.word] := tok.slot;
    endif;
    if !run_on | run_slot != tok.slot | run_frame != tok.frame then
      run_on := true;
      run_slot := tok.slot;
      run_frame := tok.frame;
      run_count := 0;
      run_good := true;
    endif;
    if run_count != tok.word | !written then
      run_good := false;
    endif;
    if run_count < WORDS then
      run_count := run_count + 1;
    else
      run_good := false;
    endif;
  case TM:
    if in_window(tok.slot) & own(p, tok.slot) & run_on
       & run_slot = tok.slot & run_frame = tok.frame
       & run_count = WORDS & run_good then
      bitmap[p][tok.frame] := true;
    endif;
    end_run();
  else
    error "unexpected write token";
  endswitch;
end;

-- LINK
rule "link lost"
  up
==>
begin
  up := false;
  active := false;
  undefine ws;
  undefine wf;
  undefine wk;
end;

-- The link locks on a frame of the current slot or on the last frame of the
-- previous one.
ruleset f: 0..FRAMES do
  rule "link locks"
    !up
  ==>
  begin
    up := true;
    active := false;
    if f = FRAMES then
      ws := (now + SLOTS - 1) % SLOTS;
      wf := FRAMES - 1;
    else
      ws := now;
      wf := f;
    endif;
    undefine wk;
  end;
end;

-- The link sends a frame of the current or the previous slot, drops an older
-- one at its header check, and waits for one that is ahead of local time.
rule "link starts frame"
  up & !active & behind(now, ws) <= 1
==>
begin
  active := true;
  wk := 0;
end;

rule "link drops late header"
  up & !active & behind(now, ws) >= 2 & behind(now, ws) <= SLOTS / 2
==>
begin
  if wf = FRAMES - 1 then
    wf := 0;
    ws := (ws + 1) % SLOTS;
  else
    wf := wf + 1;
  endif;
end;

rule "link sends word"
  up & active & wk < WORDS
==>
var tok: token_t;
begin
  tok.kind := TW;
  tok.slot := ws;
  tok.frame := wf;
  tok.word := wk;
  take_token(tok);
  wk := wk + 1;
end;

rule "link sends mark"
  up & active & wk = WORDS
==>
var tok: token_t;
begin
  tok.kind := TM;
  tok.slot := ws;
  tok.frame := wf;
  undefine tok.word;
  take_token(tok);
  active := false;
  undefine wk;
  if wf = FRAMES - 1 then
    wf := 0;
    ws := (ws + 1) % SLOTS;
  else
    wf := wf + 1;
  endif;
end;

-- QUEUE MANAGER
-- A slot word either realigns or moves on by exactly one slot.
rule "slot word"
  ts_full
==>
begin
  if ts_realign then
    for p: place_t do
      invalidate(p);
    endfor;
  elsif known & ts_slot = (t + 1) % SLOTS then
    invalidate((ts_slot + 1) % PLACES);
  else
    error "slot word that does not follow the last one";
  endif;
  known := true;
  t := ts_slot;
  ts_full := false;
  undefine ts_slot;
  undefine ts_realign;
end;

ruleset p: place_t do
  rule "clear engine"
    pending[p]
  ==>
  begin
    for f: frame_t do
      bitmap[p][f] := false;
    endfor;
    pending[p] := false;
  end;
end;

-- SRAM RESET
-- Both sides of every crossing are flushed. The time base posts its current
-- slot with the realign bit as soon as the handshake is ready again.
rule "sram reset"
  true
==>
begin
  ts_full := false;
  undefine ts_slot;
  undefine ts_realign;
  post_slot(now, true);
  known := false;
  undefine t;
  for p: place_t do
    invalidate(p);
  endfor;
  end_run();
end;

-- BEAM
-- The beam reads the slot that output time and a delay of zero or one slot
-- select. A read of a frame stands for the reads of its words, and the queue
-- manager answers it in the same step.
ruleset d: 0..1 do
  ruleset f: frame_t do
    rule "beam reads"
      true
    ==>
    var
      s: slot_t;
      p: place_t;
    begin
      s := (now + SLOTS - d) % SLOTS;
      p := place_of(s);
      if own(p, s) & bitmap[p][f] & p = watch_place & f = watch_frame then
        for k: word_t do
          assert !isundefined(sram[k]) "valid read of a word not written since the claim";
          assert sram[k] = s "valid read returned another slot's data";
        endfor;
      endif;
    end;
  end;
end;

-- PROPERTIES
invariant "a place holds one slot of its own"
  forall p: place_t do
    valid[p] -> (place_of(owner[p]) = p & !pending[p])
  endforall;

invariant "a place is never older than the window"
  forall p: place_t do
    valid[p] -> behind(t, owner[p]) <= 1
  endforall;

invariant "a marked frame holds its slot's data"
  (valid[watch_place] & bitmap[watch_place][watch_frame]) ->
    forall k: word_t do
      !isundefined(sram[k]) & sram[k] = owner[watch_place]
    endforall;

invariant "a free place has a clear bitmap"
  forall p: place_t do
    (!valid[p] & !pending[p]) -> forall f: frame_t do !bitmap[p][f] endforall
  endforall;

liveness "a frame of the current slot is always readable again"
  exists p: place_t do exists f: frame_t do
    valid[p] & bitmap[p][f] & owner[p] = now
  endexists endexists;
