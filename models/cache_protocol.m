-- ============================================================================
-- cache_protocol.m      State-cache message model of the burst sequencer
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NREM    : 2;      -- remotes 0 and 1; ID NREM stands for every ID above 11
  NTAP    : 2;
  NLOOP   : 1;
  NWORD   : 3;      -- NLOOP + NTAP, loop-state words first
  VMAX    : 2;      -- adapted versions per remote explored
  MAXLEN  : 2;      -- burst_len values explored, 1 to MAXLEN
  COLD    : NREM;   -- tag of the cold state
  JUNK    : NREM + 1;  -- tag of MBIST patterns and ring-written data

  -- Seeded faults for the run record, 0 in the committed model
  FAULT   : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Remote  : 0..NREM - 1;
  BurstId : 0..NREM;
  TagT    : 0..NREM + 1;
  Ver     : 0..VMAX;
  WordIdx : 0..NWORD - 1;
  Step    : 0..NWORD + 1;
  Len     : 1..MAXLEN;
  Count   : 0..MAXLEN;
  Wait    : 0..NWORD + 5;

  Value : record
    tag : TagT;
    ver : Ver;
  end;

  SeqState : enum { IDLE, LOAD, RUN, DRAIN, WRITEBACK };
  RingOp   : enum { RING_NONE, RING_RD_WORD, RING_WR_WORD, RING_SET_VALID,
                    RING_CLR_VALID, RING_TRAIN_LOADED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  seq       : SeqState;
  step      : Step;
  cur       : Remote;
  cold      : boolean;
  len       : Len;
  sym       : Count;
  arrived   : boolean;

  pend      : boolean;
  pend_id   : BurstId;

  work      : array [WordIdx] of Value;   -- loop registers, then working taps
  hold      : array [0..NLOOP - 1] of Value;
  cache     : array [Remote] of array [WordIdx] of Value;
  valid     : array [Remote] of boolean;

  enable    : boolean;
  reload    : boolean;
  mbist     : boolean;
  soft_busy : boolean;

  ring_op   : RingOp;
  ring_rem  : Remote;
  ring_word : WordIdx;

  -- ghost state for the checks
  gen       : array [Remote] of Ver;
  expect    : array [Remote] of Value;
  by_ring   : array [Remote] of boolean;
  want      : Value;
  unchecked : boolean;
  wb_owner  : Remote;
  wait      : Wait;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure set_value(var v : Value; tag : TagT; ver : Ver);
begin
  v.tag := tag;
  v.ver := ver;
end;

procedure go_idle();
begin
  seq := IDLE;
  undefine step;
  undefine cur;
  undefine cold;
  undefine len;
  undefine sym;
  undefine arrived;
  undefine work;
  undefine hold;
  undefine want;
  undefine unchecked;
  undefine wb_owner;
  pend := false;
  undefine pend_id;
  wait := 0;
end;

procedure start_load(id : Remote);
begin
  seq := LOAD;
  step := 0;
  cur := id;
  cold := !valid[id];
  undefine sym;
  undefine arrived;
  undefine want;
  undefine unchecked;
  pend := false;
  undefine pend_id;
  wait := 0;
end;

procedure serve(id : BurstId);
begin
  if id < NREM then
    start_load(id);
  else
    go_idle();
  endif;
end;

procedure hold_strobe(id : BurstId);
begin
  pend := true;
  pend_id := id;
end;

procedure invalidate(m : Remote);
begin
  valid[m] := false;
  by_ring[m] := false;
  undefine expect[m];
  undefine cache[m];
end;

procedure invalidate_all();
begin
  for m : Remote do
    invalidate(m);
  end;
end;

procedure count_wait();
begin
  if pend then
    wait := wait + 1;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  go_idle();
  for m : Remote do
    gen[m] := 0;
  end;
  invalidate_all();
  enable := false;
  reload := true;
  mbist := false;
  soft_busy := false;
  ring_op := RING_NONE;
  undefine ring_rem;
  undefine ring_word;
end;

-- ----------------------------------------------------------------------------
-- Burst strobe
-- ----------------------------------------------------------------------------

ruleset id : BurstId do
  rule "strobe"
    true
  ==>
  begin
    if mbist | reload | !enable then
      -- strobe_refused
    else
      switch seq
      case IDLE:
        if id < NREM then
          start_load(id);
        endif;

      case LOAD:
        serve(id);

      case RUN:
        hold_strobe(id);
        seq := DRAIN;

      case DRAIN:
        hold_strobe(id);

      case WRITEBACK:
        if FAULT = 2 then
          serve(id);
        else
          hold_strobe(id);
        endif;

      else
        error "strobe in an unexpected state";
      endswitch;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sequencer steps
-- ----------------------------------------------------------------------------

ruleset l : Len do
rule "load step"
  seq = LOAD & (step = NWORD - 1 | l = 1)
==>
begin
  if cold then
    set_value(work[step], COLD, 0);
  else
    if !isundefined(wb_owner) & wb_owner = cur then
      error "load reads the cache before the write-back of the same remote completed";
    endif;
    work[step] := cache[cur][step];
  endif;

  if step = NWORD - 1 then
    if cold then
      set_value(want, COLD, 0);
      unchecked := false;
    elsif by_ring[cur] then
      unchecked := true;
    else
      for w : WordIdx do
        if work[w] != expect[cur] then
          error "load does not return the last written-back state";
        endif;
      end;
      want := expect[cur];
      unchecked := false;
    endif;
    seq := RUN;
    undefine step;
    sym := 0;
    arrived := false;
    len := l;
  else
    step := step + 1;
  endif;
end;
end;

rule "samples of a symbol arrive"
  seq = RUN & !arrived & sym < len
==>
begin
  arrived := true;
end;

procedure adapt_symbol();
begin
  if !unchecked then
    for w : WordIdx do
      if work[w] != want then
        error "working state is not the owner's latest state";
      endif;
    end;
  endif;
  gen[cur] := gen[cur] + 1;
  set_value(want, cur, gen[cur]);
  for w : WordIdx do
    work[w] := want;
  end;
  unchecked := false;
  sym := sym + 1;
  arrived := false;
  soft_busy := true;
end;

rule "run symbol"
  seq = RUN & arrived & gen[cur] < VMAX
==>
begin
  adapt_symbol();
  if sym = len then
    seq := DRAIN;
  endif;
end;

rule "drain symbol"
  seq = DRAIN & arrived & gen[cur] < VMAX
==>
begin
  count_wait();
  adapt_symbol();
end;

rule "drain done"
  seq = DRAIN & (!arrived | gen[cur] = VMAX)
==>
begin
  count_wait();
  arrived := false;
  seq := WRITEBACK;
  step := 0;
end;

rule "write-back step"
  seq = WRITEBACK
==>
begin
  count_wait();
  if step = 0 then
    for j : 0..NLOOP - 1 do
      hold[j] := work[j];
    end;
    wb_owner := cur;
    if FAULT != 4 then
      invalidate(cur);
    endif;
  elsif step <= NTAP then
    cache[cur][NLOOP + step - 1] := work[NLOOP + step - 1];
  elsif step <= NTAP + NLOOP then
    cache[cur][step - NTAP - 1] := hold[step - NTAP - 1];
  else
    valid[cur] := true;
    by_ring[cur] := unchecked;
    if unchecked then
      undefine expect[cur];
    else
      expect[cur] := want;
    endif;
    undefine wb_owner;
    if FAULT = 1 then
      seq := IDLE;
    elsif pend then
      serve(pend_id);
    else
      go_idle();
    endif;
    return;
  endif;
  step := step + 1;
end;

-- ----------------------------------------------------------------------------
-- Register ring
-- ----------------------------------------------------------------------------

ruleset m : Remote; w : WordIdx; op : RingOp do
  rule "ring request"
    ring_op = RING_NONE & op != RING_NONE
    & (op = RING_RD_WORD | op = RING_WR_WORD | w = 0)
  ==>
  begin
    if FAULT = 5 & (seq != IDLE | mbist) then
      -- not done
    else
      ring_op := op;
      ring_rem := m;
      ring_word := w;
    endif;
  end;
end;

rule "ring access performed"
  ring_op != RING_NONE
==>
begin
  if (seq = IDLE & !mbist) | FAULT = 5 then
    switch ring_op
    case RING_RD_WORD:
      -- read data is not tracked
    case RING_WR_WORD:
      if seq != IDLE then
        error "ring wrote a cache word outside IDLE";
      endif;
      if FAULT = 6 & valid[ring_rem] then
        set_value(cache[ring_rem][ring_word], JUNK, 0);
      else
        invalidate(ring_rem);
      endif;
    case RING_SET_VALID:
      if !valid[ring_rem] then
        valid[ring_rem] := true;
        by_ring[ring_rem] := true;
        for x : WordIdx do
          set_value(cache[ring_rem][x], JUNK, 0);
        end;
      endif;
    case RING_CLR_VALID:
      invalidate(ring_rem);
    case RING_TRAIN_LOADED:
      reload := false;
    else
      error "unexpected ring operation";
    endswitch;
  elsif ring_op = RING_TRAIN_LOADED & !mbist then
    reload := false;
  endif;
  ring_op := RING_NONE;
  undefine ring_rem;
  undefine ring_word;
end;

-- ----------------------------------------------------------------------------
-- Control, soft-symbol path, MBIST and reset
-- ----------------------------------------------------------------------------

rule "enable toggled"
  true
==>
begin
  enable := !enable;
end;

rule "decoder empties the soft-symbol path"
  soft_busy
==>
begin
  soft_busy := false;
end;

rule "MBIST start"
  !mbist
==>
begin
  if seq = IDLE & !soft_busy then
    mbist := true;
    invalidate_all();
  endif;
end;

rule "MBIST end"
  mbist
==>
begin
  if seq != IDLE then
    error "sequencer left IDLE during MBIST";
  endif;
  mbist := false;
  invalidate_all();
  reload := true;
end;

rule "core reset"
  true
==>
begin
  go_idle();
  invalidate_all();
  reload := true;
  mbist := false;
  soft_busy := false;
  ring_op := RING_NONE;
  undefine ring_rem;
  undefine ring_word;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "valid entry holds one remote's latest state"
  forall r : Remote do
    (valid[r] & !by_ring[r]) ->
      ((expect[r].tag = r | expect[r].tag = COLD)
       & forall x : WordIdx do cache[r][x] = expect[r] end)
  end;

invariant "working state belongs to the running remote"
  (seq = RUN | seq = DRAIN) & !unchecked ->
    forall x : WordIdx do
      work[x] = want & (want.tag = cur | want.tag = COLD)
    end;

invariant "pending strobe only while the sequencer moves"
  pend -> (seq = DRAIN | seq = WRITEBACK);

invariant "pending strobe served within the write-back"
  wait <= NWORD + 4;

invariant "no write-back owner outside WRITEBACK"
  seq != WRITEBACK -> isundefined(wb_owner);
