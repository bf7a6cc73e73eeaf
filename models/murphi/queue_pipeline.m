-- Slot queue manager pipeline of one bank, cycle by cycle.

-- SIZES
const
  PLACES: 3;
  SLOTS: 6;
  FRAMES: 2;
  WORDS: 2;        -- tokens of a frame, word k belongs to beam k
  BEAMS: 1;
  OUTSTANDING: 2;  -- reads a beam may have in flight

type
  place_t: 0..PLACES-1;
  slot_t: 0..SLOTS-1;
  frame_t: 0..FRAMES-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  beam_t: 0..BEAMS-1;
  kind_t: enum { NONE, R, W, M, INV, ALL };

  op_t: record
    kind: kind_t;
    slot: slot_t;
    frame: frame_t;
    word: word_t;        -- word of a W, beam of an R
    high: slot_t;        -- slot_high read at S1
    window: boolean;     -- W or M inside the write window
    hit: boolean;        -- S2 outcome: W written, M sets its bit, R slot match
  end;

  request_t: record
    slot: slot_t;
    frame: frame_t;
  end;

  response_t: record
    valid: boolean;
    beam: beam_t;
    ok: boolean;
    data: slot_t;
  end;

var
  now: slot_t;

  -- link
  up: boolean;
  active: boolean;
  ws: slot_t;
  wf: frame_t;
  wk: count_t;

  -- crossing FIFO heads
  wq_full: boolean;
  wq: op_t;
  rq_full: array [beam_t] of boolean;
  rq: array [beam_t] of request_t;
  ts_full: boolean;
  ts_slot: slot_t;
  ts_realign: boolean;

  -- pipeline
  s1: op_t;
  s2: op_t;
  s3: op_t;
  s4: response_t;      -- S4, S5 and the delay line, which touch no table
  after_read: boolean; -- the last operation into S0 was an R
  next_beam: beam_t;

  -- tables
  known: boolean;
  t: slot_t;
  valid: array [place_t] of boolean;
  pending: array [place_t] of boolean;
  high: array [place_t] of slot_t;
  bitmap: array [place_t] of array [frame_t] of boolean;
  run_on: boolean;
  run_slot: slot_t;
  run_frame: frame_t;
  run_count: count_t;
  run_good: boolean;
  clear_place: place_t;
  clear_frame: frame_t;

  -- checker
  watch_place: place_t;
  watch_frame: frame_t;
  sram: array [word_t] of slot_t;        -- the watched frame
  owner: array [place_t] of slot_t;      -- slot claimed, while valid
  sent: array [beam_t] of array [0..OUTSTANDING-1] of request_t;
  sent_n: array [beam_t] of 0..OUTSTANDING;
  realigned: boolean;
  moved: boolean;                        -- an input event since the last edge

-- HELPERS
function place_of(s: slot_t): place_t;
begin
  return s % PLACES;
end;

function behind(a: slot_t; b: slot_t): slot_t;
begin
  return (a + SLOTS - b) % SLOTS;
end;

procedure empty(var o: op_t);
begin
  undefine o;
  o.kind := NONE;
end;

procedure end_run();
begin
  run_on := false;
  undefine run_slot;
  undefine run_frame;
  undefine run_count;
  undefine run_good;
end;

-- The checker forgets the watched words when their place is invalidated.
procedure invalidate(p: place_t);
begin
  valid[p] := false;
  pending[p] := true;
  undefine high[p];
  undefine owner[p];
  if p = watch_place then
    undefine sram;
  endif;
  if run_on & place_of(run_slot) = p then
    run_good := false;
  endif;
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

function back(x: slot_t): slot_t;
begin
  return (x + SLOTS - PLACES) % SLOTS;
end;

procedure back_op(var o: op_t);
begin
  if !isundefined(o.slot) then o.slot := back(o.slot); endif;
  if !isundefined(o.high) then o.high := back(o.high); endif;
end;

-- Moving every slot number by three keeps places, comparisons and the window.
procedure normalize();
begin
  if now >= PLACES then
    now := back(now);
    if !isundefined(ws) then ws := back(ws); endif;
    back_op(wq);
    back_op(s1);
    back_op(s2);
    back_op(s3);
    if !isundefined(s4.data) then s4.data := back(s4.data); endif;
    for b: beam_t do
      if !isundefined(rq[b].slot) then rq[b].slot := back(rq[b].slot); endif;
      for i: 0..OUTSTANDING-1 do
        if !isundefined(sent[b][i].slot) then sent[b][i].slot := back(sent[b][i].slot); endif;
      endfor;
    endfor;
    if !isundefined(ts_slot) then ts_slot := back(ts_slot); endif;
    if !isundefined(t) then t := back(t); endif;
    if !isundefined(run_slot) then run_slot := back(run_slot); endif;
    for p: place_t do
      if !isundefined(high[p]) then high[p] := back(high[p]); endif;
      if !isundefined(owner[p]) then owner[p] := back(owner[p]); endif;
    endfor;
    for w: word_t do
      if !isundefined(sram[w]) then sram[w] := back(sram[w]); endif;
    endfor;
  endif;
end;

-- Reset of the SRAM domain, which also flushes every crossing.
procedure sram_domain_reset();
begin
  wq_full := false;
  empty(wq);
  for b: beam_t do
    rq_full[b] := false;
    undefine rq[b];
    sent_n[b] := 0;
    undefine sent[b];
  endfor;
  ts_full := false;
  undefine ts_slot;
  undefine ts_realign;
  post_slot(now, true);
  empty(s1);
  empty(s2);
  empty(s3);
  undefine s4;
  s4.valid := false;
  after_read := false;
  next_beam := 0;
  known := false;
  undefine t;
  end_run();
  for p: place_t do
    invalidate(p);
  endfor;
  clear_place := 0;
  clear_frame := 0;
end;

-- START
-- Moving every slot number by one only renames the places, and an SRAM reset
-- reaches the start state at every local slot, so the checker watches the
-- words of place 0, one frame a run.
ruleset wp: 0..0 do
ruleset wf0: frame_t do
startstate "reset"
begin
  watch_place := wp;
  watch_frame := wf0;
  realigned := false;
  moved := false;
  now := 0;
  up := false;
  active := false;
  undefine ws;
  undefine wf;
  undefine wk;
  for p: place_t do
    for f: frame_t do
      bitmap[p][f] := false;
    endfor;
  endfor;
  end_run();
  sram_domain_reset();
end;
end;
end;

-- CLOCK
rule "clock"
  true
==>
var
  n1: op_t;
  n2: op_t;
  n3: op_t;
  n4: response_t;
  p: place_t;
  claim: boolean;
  chosen: boolean;
  b: beam_t;
  i: 0..OUTSTANDING;
  set_pending: array [place_t] of boolean;
begin
  -- S5 to the beam
  if s4.valid then
    b := s4.beam;
    if sent_n[b] = 0 then
      error "response without a request";
    endif;
    if s4.ok & watch_place = place_of(sent[b][0].slot) & watch_frame = sent[b][0].frame then
      assert !isundefined(s4.data) "valid read of a word not written since the claim";
      assert s4.data = sent[b][0].slot "valid read returned another slot's data";
    endif;
    i := 0;
    while i + 1 < OUTSTANDING do
      sent[b][i] := sent[b][i+1];
      i := i + 1;
    end;
    undefine sent[b][OUTSTANDING-1];
    sent_n[b] := sent_n[b] - 1;
  endif;

  -- S3 issue: SRAM access and bitmap port A
  undefine n4;
  n4.valid := false;
  switch s3.kind
  case R:
    p := place_of(s3.slot);
    n4.valid := true;
    n4.beam := s3.word;
    n4.ok := s3.hit & bitmap[p][s3.frame];
    if n4.ok & p = watch_place & s3.frame = watch_frame then
      n4.data := sram[s3.word];
    endif;
  case W:
    if s3.hit & place_of(s3.slot) = watch_place & s3.frame = watch_frame then
      sram[s3.word] := s3.slot;
    endif;
  case M:
    if s3.hit then
      bitmap[place_of(s3.slot)][s3.frame] := true;
    endif;
  else
  endswitch;

  -- S2 decide
  if s2.kind = W | s2.kind = M | s2.kind = R then
    p := place_of(s2.slot);
    if valid[p] then
      assert !isundefined(s2.high) & s2.high = high[p] "S2 decided on a stale slot_high";
    endif;
  endif;
  n3 := s2;
  claim := false;
  for q: place_t do set_pending[q] := false; endfor;
  switch s2.kind
  case W:
    p := place_of(s2.slot);
    n3.hit := false;
    if !s2.window then
      n3.hit := false;
    elsif valid[p] & !isundefined(s2.high) & s2.high = s2.slot then
      n3.hit := true;
    elsif !valid[p] & !pending[p] then
      claim := true;
      n3.hit := true;
    elsif valid[p] then
      set_pending[p] := true;
    endif;
    if !run_on | run_slot != s2.slot | run_frame != s2.frame then
      run_on := true;
      run_slot := s2.slot;
      run_frame := s2.frame;
      run_count := 0;
      run_good := true;
    endif;
    if run_count != s2.word | !n3.hit then
      run_good := false;
    endif;
    if run_count < WORDS then
      run_count := run_count + 1;
    else
      run_good := false;
    endif;
  case M:
    p := place_of(s2.slot);
    n3.hit := s2.window & valid[p] & !isundefined(s2.high) & s2.high = s2.slot
              & run_on & run_slot = s2.slot & run_frame = s2.frame
              & run_count = WORDS & run_good;
    end_run();
  case R:
    p := place_of(s2.slot);
    n3.hit := valid[p] & !isundefined(s2.high) & s2.high = s2.slot;
  case INV:
    set_pending[place_of((s2.slot + 1) % SLOTS)] := true;
  case ALL:
    for q: place_t do set_pending[q] := true; endfor;
  else
  endswitch;

  -- S1 look-up, with the bypass of this cycle's claim at S2
  n2 := s1;
  if s1.kind = W | s1.kind = M | s1.kind = R then
    p := place_of(s1.slot);
    if claim & place_of(s2.slot) = p then
      n2.high := s2.slot;
    elsif isundefined(high[p]) then
      undefine n2.high;
    else
      n2.high := high[p];
    endif;
    n2.window := known & behind(t, s1.slot) <= 1;
  endif;

  -- S0 select: reads round robin, then the slot word, then the write stream
  empty(n1);
  chosen := false;
  for i: beam_t do
    b := (next_beam + i) % BEAMS;
    if !chosen & rq_full[b] then
      n1.kind := R;
      n1.slot := rq[b].slot;
      n1.frame := rq[b].frame;
      n1.word := b;
      rq_full[b] := false;
      undefine rq[b];
      next_beam := (b + 1) % BEAMS;
      chosen := true;
    endif;
  endfor;
  if !chosen & ts_full then
    if ts_realign then
      n1.kind := ALL;
    else
      n1.kind := INV;
      n1.slot := ts_slot;
      if !(known & ts_slot = (t + 1) % SLOTS) then
        error "slot word that does not follow the last one";
      endif;
    endif;
    known := true;
    t := ts_slot;
    ts_full := false;
    undefine ts_slot;
    undefine ts_realign;
    chosen := true;
  endif;
  if !chosen & wq_full & !(wq.kind = W & after_read) then
    n1 := wq;
    wq_full := false;
    empty(wq);
    chosen := true;
  endif;
  after_read := n1.kind = R;

  -- table writes at the end of S2
  if claim then
    p := place_of(s2.slot);
    valid[p] := true;
    high[p] := s2.slot;
    owner[p] := s2.slot;
  endif;
  for q: place_t do
    if set_pending[q] then invalidate(q); endif;
  endfor;
  if s2.kind = ALL then
    clear_place := (t + SLOTS - 1) % PLACES;
    clear_frame := 0;
  endif;

  -- clear engine on port B
  if s2.kind != ALL then
    if pending[clear_place] & !set_pending[clear_place] then
      bitmap[clear_place][clear_frame] := false;
      if clear_frame = FRAMES - 1 then
        pending[clear_place] := false;
        clear_frame := 0;
        clear_place := (clear_place + 1) % PLACES;
      else
        clear_frame := clear_frame + 1;
      endif;
    elsif !pending[clear_place] then
      clear_place := (clear_place + 1) % PLACES;
    endif;
  endif;

  s1 := n1;
  s2 := n2;
  s3 := n3;
  s4 := n4;
  moved := false;
end;

-- TIME BASE
function link_on_time(): boolean;
begin
  return !up
    | (ws = now & wf = FRAMES - 1)
    | behind(now, ws) > SLOTS / 2;
end;

rule "slot boundary"
  !moved & !ts_full
  & (forall p: place_t do !pending[p] endforall)
  & link_on_time()
==>
begin
  moved := true;
  now := (now + 1) % SLOTS;
  post_slot(now, false);
  normalize();
end;

-- One realignment a run, two slots on. The message model covers the other
-- jumps.
rule "realign"
  !moved & !realigned
==>
begin
  moved := true;
  now := (now + 2) % SLOTS;
  post_slot(now, true);
  realigned := true;
  normalize();
end;

rule "sram reset"
  !moved
==>
begin
  moved := true;
  sram_domain_reset();
end;

-- LINK
-- The link locks once and stays locked. Loss and rejoin are in the message
-- model.
ruleset f: 0..FRAMES do
  rule "link locks"
    !moved & !up
  ==>
  begin
    moved := true;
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

rule "link starts frame"
  !moved & up & !active & behind(now, ws) <= 1
==>
begin
  moved := true;
  active := true;
  wk := 0;
end;

rule "link drops late header"
  !moved & up & !active & behind(now, ws) >= 2 & behind(now, ws) <= SLOTS / 2
==>
begin
  moved := true;
  if wf = FRAMES - 1 then
    wf := 0;
    ws := (ws + 1) % SLOTS;
  else
    wf := wf + 1;
  endif;
end;

rule "link sends word"
  !moved & up & active & wk < WORDS & !wq_full
==>
begin
  moved := true;
  empty(wq);
  wq.kind := W;
  wq.slot := ws;
  wq.frame := wf;
  wq.word := wk;
  wq_full := true;
  wk := wk + 1;
end;

rule "link sends mark"
  !moved & up & active & wk = WORDS & !wq_full
==>
begin
  moved := true;
  empty(wq);
  wq.kind := M;
  wq.slot := ws;
  wq.frame := wf;
  wq_full := true;
  active := false;
  undefine wk;
  if wf = FRAMES - 1 then
    wf := 0;
    ws := (ws + 1) % SLOTS;
  else
    wf := wf + 1;
  endif;
end;

-- BEAMS
ruleset b: beam_t do
  ruleset d: 0..1 do
    ruleset f: frame_t do
      rule "beam requests"
        !moved & !rq_full[b] & sent_n[b] < OUTSTANDING
      ==>
      begin
        moved := true;
        rq_full[b] := true;
        rq[b].slot := (now + SLOTS - d) % SLOTS;
        rq[b].frame := f;
        sent[b][sent_n[b]] := rq[b];
        sent_n[b] := sent_n[b] + 1;
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "a place holds one slot of its own"
  forall p: place_t do
    valid[p] -> (place_of(owner[p]) = p & high[p] = owner[p] & !pending[p])
  endforall;

-- The slot word moves t at S0 and invalidates at S2, so the check waits until
-- an invalidation in S1 or S2 has landed.
invariant "a place is never older than the window"
  (s1.kind != INV & s1.kind != ALL & s2.kind != INV & s2.kind != ALL) ->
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

liveness "every read is answered"
  forall b: beam_t do sent_n[b] = 0 endforall;

liveness "a frame of the current slot is always readable again"
  exists p: place_t do exists f: frame_t do
    valid[p] & bitmap[p][f] & owner[p] = now
  endexists endexists;
