-- ============================================================================
-- sequencer_pipeline.m  Cycle model of the sequencer and tap memory ports
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NREM     : 2;       -- remotes 0 and 1; ID NREM is any ID above 11
  NTAP     : 2;
  ENTRY    : 3;       -- cache words of one remote, taps then one loop word
  NMEM     : 8;       -- NTAP + NREM * ENTRY
  VMAX     : 2;
  BURSTLEN : 2;
  COLD     : NREM;
  NOSTROBE : NREM + 1;

  -- Seeded faults for the run record, 0 in the committed model
  FAULT    : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Remote  : 0..NREM - 1;
  Input   : 0..NREM + 1;
  TagT    : 0..NREM;
  Ver     : 0..VMAX;
  Tap     : 0..NTAP - 1;
  Addr    : 0..NMEM - 1;
  Cycle   : 0..NTAP + 4;
  Phase   : 0..2 * NTAP;
  SymCnt  : 0..BURSTLEN;

  Value : record
    tag : TagT;
    ver : Ver;
  end;

  SeqState : enum { IDLE, LOAD, RUN, DRAIN, WRITEBACK };
  Dest     : enum { TO_LOOP, TO_WORK, TO_CACHE, TO_LANE };

  Read : record
    dest : Dest;
    tap  : Tap;
    data : Value;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  seq     : SeqState;
  cnt     : Cycle;
  cur     : Remote;
  cold    : boolean;
  pend    : boolean;
  pend_id : Input;
  arrived : boolean;
  lphase  : Phase;
  lsym    : SymCnt;

  mem     : array [Addr] of Value;
  valid   : array [Remote] of boolean;
  loopreg : Value;
  hold    : Value;
  lane    : array [Tap] of Value;

  rd_v    : array [0..1] of boolean;   -- port A pipeline, stage 1 then 2
  rd      : array [0..1] of Read;

  -- ghost state for the checks
  gen     : array [Remote] of Ver;
  expect  : array [Remote] of Value;
  want    : Value;

  -- per-cycle port use, cleared at the end of every cycle
  a_v     : boolean;
  a_addr  : Addr;
  a_read  : Read;
  b_v     : boolean;
  b_addr  : Addr;
  b_data  : Value;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function cache_addr(m : Remote; t : Tap) : Addr;
begin
  return NTAP + m * ENTRY + t;
end;

function loop_addr(m : Remote) : Addr;
begin
  return NTAP + m * ENTRY + NTAP;
end;

procedure set_value(var v : Value; tag : TagT; ver : Ver);
begin
  v.tag := tag;
  v.ver := ver;
end;

procedure port_a(addr : Addr; dest : Dest; t : Tap);
begin
  if a_v then
    error "two reads on port A in one cycle";
  endif;
  a_v := true;
  a_addr := addr;
  a_read.dest := dest;
  a_read.tap := t;
end;

procedure port_b(addr : Addr; data : Value);
begin
  if b_v then
    error "two writes on port B in one cycle";
  endif;
  b_v := true;
  b_addr := addr;
  b_data := data;
end;

procedure squash_reads();
begin
  for s : 0..1 do
    rd_v[s] := false;
    undefine rd[s];
  end;
end;

procedure invalidate(m : Remote);
begin
  valid[m] := false;
  undefine expect[m];
  for t : Tap do
    undefine mem[cache_addr(m, t)];
  end;
  undefine mem[loop_addr(m)];
end;

procedure go_idle();
begin
  seq := IDLE;
  undefine cnt;
  undefine cur;
  undefine cold;
  pend := false;
  undefine pend_id;
  undefine arrived;
  undefine lphase;
  undefine lsym;
  undefine loopreg;
  undefine hold;
  undefine lane;
  undefine want;
  for t : Tap do
    undefine mem[t];
  end;
end;

procedure start_load(id : Remote);
begin
  seq := LOAD;
  cnt := 0;
  cur := id;
  cold := !valid[id];
  pend := false;
  undefine pend_id;
  undefine arrived;
  undefine lphase;
  undefine lsym;
  undefine want;
  undefine lane;
end;

procedure serve(id : Input);
begin
  if id < NREM then
    start_load(id);
  else
    go_idle();
  endif;
end;

procedure clear_ports();
begin
  a_v := false;
  undefine a_addr;
  undefine a_read;
  b_v := false;
  undefine b_addr;
  undefine b_data;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  go_idle();
  for m : Remote do
    invalidate(m);
    gen[m] := 0;
  end;
  squash_reads();
  clear_ports();
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

ruleset strobe : Input; samples : boolean do
  rule "cycle"
    !samples | seq = RUN | seq = DRAIN
  ==>
  var
    last_write : boolean;
    next_load  : boolean;
    new_value  : Value;
  begin
    last_write := false;
    next_load := false;

    -- read data arriving, two cycles after issue
    if rd_v[1] then
      switch rd[1].dest
      case TO_LOOP:
        loopreg := rd[1].data;
      case TO_WORK:
        port_b(rd[1].tap, rd[1].data);
      case TO_CACHE:
        port_b(cache_addr(cur, rd[1].tap), rd[1].data);
      case TO_LANE:
        lane[rd[1].tap] := rd[1].data;
      endswitch;
    endif;

    -- load
    if seq = LOAD then
      if cold then
        if cnt = 0 then
          set_value(loopreg, COLD, 0);
        elsif cnt <= NTAP then
          set_value(new_value, COLD, 0);
          port_b(cnt - 1, new_value);
        endif;
      else
        if cnt = 0 then
          port_a(loop_addr(cur), TO_LOOP, 0);
        elsif cnt <= NTAP then
          port_a(cache_addr(cur, cnt - 1), TO_WORK, cnt - 1);
        endif;
      endif;
    endif;

    -- lanes, one symbol at a time
    if (seq = RUN | seq = DRAIN) & isundefined(lphase) & arrived
       & gen[cur] < VMAX & lsym < BURSTLEN then
      lphase := 0;
      arrived := false;
    endif;
    if !isundefined(lphase) then
      if lphase < NTAP then
        port_a(lphase, TO_LANE, lphase);
      endif;
      if lphase = NTAP + 1 then
        for t : Tap do
          if lane[t] != want then
            error "lane read a tap that is not the owner's latest state";
          endif;
        end;
        if loopreg != want then
          error "loop registers are not the owner's latest state";
        endif;
      endif;
      if lphase > NTAP then
        set_value(new_value, cur, gen[cur] + 1);
        port_b(lphase - NTAP - 1, new_value);
      endif;
      if lphase = 2 * NTAP then
        gen[cur] := gen[cur] + 1;
        set_value(want, cur, gen[cur]);
        loopreg := want;
        undefine lane;
        undefine lphase;
        lsym := lsym + 1;
      else
        lphase := lphase + 1;
      endif;
    endif;

    -- write-back
    if seq = WRITEBACK then
      if cnt = 0 then
        hold := loopreg;
        invalidate(cur);
      endif;
      if cnt < NTAP then
        port_a(cnt, TO_CACHE, cnt);
      endif;
      if cnt = NTAP + 2 then
        port_b(loop_addr(cur), hold);
      endif;
    endif;

    -- tap memory
    if a_v then
      if b_v & a_addr = b_addr then
        error "port A read and port B write of one word in one cycle";
      endif;
      a_read.data := mem[a_addr];
    endif;
    if b_v then
      if b_addr < NTAP & seq != LOAD & seq != RUN & seq != DRAIN then
        error "working tap written outside LOAD, RUN and DRAIN";
      endif;
      mem[b_addr] := b_data;
    endif;
    rd_v[1] := rd_v[0];
    rd[1] := rd[0];
    rd_v[0] := a_v;
    if a_v then
      rd[0] := a_read;
    else
      undefine rd[0];
    endif;
    if !rd_v[1] then
      undefine rd[1];
    endif;
    clear_ports();

    -- samples
    if samples then
      arrived := true;
    endif;

    -- sequencer
    switch seq
    case IDLE:

    case LOAD:
      if (FAULT = 2 & cnt = NTAP) | cnt = NTAP + 2 then
        for t : Tap do
          if !cold & mem[t] != expect[cur] then
            error "load does not return the last written-back state";
          endif;
        end;
        if cold then
          set_value(want, COLD, 0);
        else
          want := expect[cur];
        endif;
        seq := RUN;
        undefine cnt;
        arrived := false;
        lsym := 0;
      else
        cnt := cnt + 1;
      endif;

    case RUN:
      if lsym = BURSTLEN & isundefined(lphase) then
        seq := DRAIN;
      endif;

    case DRAIN:
      if (isundefined(lphase) | (FAULT = 1 & lphase >= NTAP))
         & (!arrived | gen[cur] = VMAX | lsym = BURSTLEN) then
        seq := WRITEBACK;
        cnt := 0;
        undefine arrived;
      endif;

    case WRITEBACK:
      if cnt = NTAP + 3 then
        valid[cur] := true;
        expect[cur] := want;
        for t : Tap do
          if mem[cache_addr(cur, t)] != want then
            error "write-back stored a state that is not the last one";
          endif;
        end;
        if pend then
          next_load := true;
        else
          go_idle();
        endif;
      else
        cnt := cnt + 1;
      endif;
    endswitch;

    if next_load then
      serve(pend_id);
    endif;

    -- strobe, seen at the end of the cycle
    if strobe != NOSTROBE then
      switch seq
      case IDLE:
        if strobe < NREM then
          start_load(strobe);
        endif;
      case LOAD:
        if FAULT != 3 then
          squash_reads();
        endif;
        serve(strobe);
      case RUN:
        pend := true;
        pend_id := strobe;
        seq := DRAIN;
      case DRAIN:
        pend := true;
        pend_id := strobe;
      case WRITEBACK:
        pend := true;
        pend_id := strobe;
      endswitch;
    endif;
    if seq = IDLE then
      undefine arrived;
    endif;
  end;
end;

rule "core reset"
  true
==>
begin
  go_idle();
  for m : Remote do
    invalidate(m);
  end;
  squash_reads();
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "valid entry holds the last written-back state"
  forall m : Remote do
    valid[m] ->
      ((expect[m].tag = m | expect[m].tag = COLD)
       & forall t : Tap do mem[cache_addr(m, t)] = expect[m] end
       & mem[loop_addr(m)] = expect[m])
  end;

invariant "pending strobe only while the sequencer moves"
  pend -> (seq = DRAIN | seq = WRITEBACK);

invariant "no lane symbol outside RUN and DRAIN"
  !isundefined(lphase) -> (seq = RUN | seq = DRAIN);
