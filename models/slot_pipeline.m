-- Cluster slot-context pipeline

const
  SLOTS: 2;
  LANES: 2;

  -- Design rules that the checks depend on. Each one set false gives a
  -- counterexample (make -C models faults).
  DISCARD_WRITTEN_DUMP: true;
  BYPASS_START_HIT: true;
  BYPASS_ACK_HIT: true;
  STOP_EMPTIES_SHADOW: true;
  NO_READ_ON_COMMAND: true;
  BYPASS_READ: true;

  -- cycles within which the pipeline must empty once writes stop
  DRAIN_LIMIT: 10;

type
  slot_t: scalarset(SLOTS);
  lane_t: 0..LANES-1;

  -- LP stands for parts 0 to 5 and RP for parts 6 and 7. Part 8 is written
  -- like them except by the update engine, so it is left out.
  part_t: enum { LP, RP };

  -- data are one-bit version tags, and every writer may write either value
  bit_t: 0..1;
  ctx_t: array [part_t] of bit_t;

  ustate_t: enum { IDLE, PENDING, DISCARD };
  lstate_t: enum { LIDLE, RUN, DRAIN, DONE };
  sstate_t: enum { SEMPTY, SREAD, SFULL };

  -- slot write bus words, and the restart marker of the sample broadcast
  word_t: enum { WNONE, WCFG, WSTOP, WSTART, WUPD6, WUPD7, WRESTART };

  lane_r: record
    st: lstate_t;
    slot: slot_t;
    ctx: ctx_t;
    skip: boolean;
    written: boolean;
    dump: boolean;
  end;

  shadow_r: record
    st: sstate_t;
    slot: slot_t;
    ctx: ctx_t;
  end;

  wb_r: record
    valid: boolean;
    slot: slot_t;
    lp: bit_t;
    skip: boolean;
  end;

  flags_r: record
    active: boolean;
    ust: ustate_t;
  end;

  slot_reg_r: record
    valid: boolean;
    slot: slot_t;
  end;

var
  store: array [slot_t] of ctx_t;
  flags: array [slot_t] of flags_r;
  lane: array [lane_t] of lane_r;
  shadow: array [lane_t] of shadow_r;
  wb: wb_r;

  -- dump unit, one record
  dq: slot_reg_r;

  -- update engine: a dump taken whose update is not sent yet, and the
  -- second word of an update record, due in the next cycle
  engine: array [slot_t] of boolean;
  upd7: slot_reg_r;

  -- ghost state: the context in write order, a dump whose update has not
  -- returned, and a configuration write after that dump
  ref: array [slot_t] of ctx_t;
  dumped: array [slot_t] of boolean;
  written_after: array [slot_t] of boolean;

  -- drain check: no configuration writes or swap reads, visits end at once,
  -- and every credit and update is given as soon as it can be
  drain: boolean;
  drain_cycles: 0..DRAIN_LIMIT;

-- copies of a slot held outside the store
function Holders(x: slot_t): 0..2*LANES+1;
var n: 0..2*LANES+1;
begin
  n := 0;
  for i: lane_t do
    if lane[i].st != LIDLE then
      if lane[i].slot = x then n := n + 1; endif;
    endif;
    if shadow[i].st != SEMPTY then
      if shadow[i].slot = x then n := n + 1; endif;
    endif;
  end;
  if wb.valid then
    if wb.slot = x then n := n + 1; endif;
  endif;
  return n;
end;

function Eligible(x: slot_t): boolean;
begin
  return flags[x].active & flags[x].ust = IDLE & Holders(x) = 0;
end;

function IsConfig(w: word_t): boolean;
begin
  return w = WCFG | w = WSTOP | w = WSTART;
end;

-- a configuration write to slot s, or a stop of every slot
function Stops(w: word_t; x: slot_t; s: slot_t): boolean;
begin
  return IsConfig(w) & s = x | w = WRESTART;
end;

function LaneHit(i: lane_t; w: word_t; x: slot_t): boolean;
begin
  return IsConfig(w) & lane[i].st != LIDLE & lane[i].slot = x;
end;

-- the write-back uses the LP macro in this cycle
function WritesBack(w: word_t; p: part_t): boolean;
begin
  return wb.valid & !wb.skip & !(w = WCFG & p = LP);
end;

function Quiet(): boolean;
begin
  return forall x: slot_t do flags[x].ust = IDLE & !engine[x] end
    & forall i: lane_t do lane[i].st = LIDLE & shadow[i].st = SEMPTY end
    & !wb.valid & !dq.valid & !upd7.valid;
end;

-- the lane whose visit ends (LANES for none), its dump and the dump credit,
-- tested first because they reject most rules
function Choices(e: 0..LANES; d: boolean; send: boolean): boolean;
begin
  if e = LANES then
    if drain & exists i: lane_t do lane[i].st = RUN end then return false; endif;
    if d then return false; endif;
  else
    if lane[e].st != RUN then return false; endif;
  endif;
  if drain then
    return send = dq.valid;
  else
    return !send | dq.valid;
  endif;
end;

function Legal(w: word_t; x: slot_t; e: 0..LANES): boolean;
var ok: boolean;
begin
  -- the update record's second word follows its first
  if upd7.valid then
    ok := w = WUPD7 & x = upd7.slot;
  else
    ok := w != WUPD7;
  endif;

  -- while draining, the engine sends as soon as it can and nothing else is written
  if drain & !upd7.valid then
    if exists y: slot_t do engine[y] end then
      ok := ok & w = WUPD6;
    else
      ok := ok & w = WNONE;
    endif;
  endif;

  -- a configuration write ends the visit of the lane that holds its slot
  for i: lane_t do
    if LaneHit(i, w, x) & lane[i].st = RUN then
      ok := ok & e = i;
    endif;
  end;
  return ok;
end;

-- the swap unit fills the lowest-numbered empty shadow
function ReadLane(): lane_t;
var r: lane_t;
begin
  r := LANES - 1;
  for i := LANES - 1 to 0 by -1 do
    if shadow[i].st = SEMPTY then r := i; endif;
  end;
  return r;
end;

function CanRead(w: word_t; p: part_t; rx: slot_t): boolean;
var ok: boolean;
begin
  ok := !drain & shadow[ReadLane()].st = SEMPTY & Eligible(rx);
  ok := ok & !(w = WCFG | w = WUPD6 | w = WUPD7);
  if NO_READ_ON_COMMAND then
    ok := ok & !(w = WSTOP | w = WSTART | w = WRESTART);
  endif;
  return ok & !WritesBack(w, p);
end;

procedure Cycle(w: word_t; x: slot_t; p: part_t; v: bit_t;
                e: 0..LANES; d: boolean; send: boolean;
                rd: boolean; rx: slot_t);
var
  l0: array [lane_t] of lane_r;
  s0: array [lane_t] of shadow_r;
  w0: wb_r;
  rl: lane_t;
  dq_taken: boolean;
  acked: boolean;
  s: slot_t;
begin
  rl := ReadLane();
  l0 := lane;
  s0 := shadow;
  w0 := wb;
  dq_taken := dq.valid;
  acked := false;

  -- lanes
  for i: lane_t do
    switch l0[i].st
    case RUN:
      s := l0[i].slot;
      assert flags[s].active "a lane runs a stopped slot";
      assert l0[i].ctx = ref[s] "a lane runs on a stale context";
      if e = i | w = WRESTART then
        if d then
          assert !dumped[s] & flags[s].ust = IDLE "second update in flight";
          dumped[s] := true;
          written_after[s] := false;
        endif;
        lane[i].ctx[LP] := 1 - l0[i].ctx[LP];
        ref[s][LP] := 1 - ref[s][LP];
        lane[i].st := DRAIN;
        lane[i].dump := d;
      endif;

    case DRAIN:
      lane[i].st := DONE;

    case DONE:
      -- one handover a cycle, into the write-back register, with a write in
      -- the same cycle taken into its skip mask
      s := l0[i].slot;
      if !acked & !w0.valid & !(l0[i].dump & dq_taken) then
        acked := true;
        cover "write in the handover cycle" IsConfig(w) & s = x;
        wb.valid := true;
        wb.slot := s;
        wb.lp := l0[i].ctx[LP];
        wb.skip := l0[i].skip | BYPASS_ACK_HIT & w = WCFG & p = LP & s = x;
        if l0[i].dump then
          dq.valid := true;
          dq.slot := s;
          dq_taken := true;
          cover "dump handed over after a write" l0[i].written;
          if DISCARD_WRITTEN_DUMP & l0[i].written then
            flags[s].ust := DISCARD;
          else
            flags[s].ust := PENDING;
          endif;
        endif;
        lane[i].st := LIDLE;
        undefine lane[i].slot;
        undefine lane[i].ctx;
        undefine lane[i].skip;
        undefine lane[i].written;
        undefine lane[i].dump;
      endif;

    case LIDLE:
      -- a write to the slot in the start cycle ends the visit before its
      -- first cycle, with the written part in the skip mask
      if s0[i].st = SFULL then
        lane[i].st := RUN;
        lane[i].slot := s0[i].slot;
        lane[i].ctx := s0[i].ctx;
        lane[i].skip := false;
        lane[i].written := false;
        lane[i].dump := false;
        cover "write in the cycle a lane starts" Stops(w, x, s0[i].slot);
        if BYPASS_START_HIT & Stops(w, x, s0[i].slot) then
          lane[i].st := DRAIN;
          lane[i].skip := w = WCFG & p = LP;
          lane[i].written := IsConfig(w);
        endif;
        shadow[i].st := SEMPTY;
        undefine shadow[i].slot;
        undefine shadow[i].ctx;
      endif;
    endswitch;
  end;

  -- swap reads, data two cycles after the read
  for i: lane_t do
    if s0[i].st = SREAD then shadow[i].st := SFULL; endif;
  end;
  if rd then
    shadow[rl].st := SREAD;
    shadow[rl].slot := rx;
    shadow[rl].ctx := store[rx];
  endif;

  -- write-back, after this cycle's bus write to the LP macro
  if w0.valid then
    if w0.skip | !(w = WCFG & p = LP) then
      if !w0.skip then store[w0.slot][LP] := w0.lp; endif;
      wb.valid := false;
      undefine wb.slot;
      undefine wb.lp;
      undefine wb.skip;
    endif;
  endif;

  -- dump leaves the cluster
  if send then
    assert !engine[dq.slot] "two dumps of a slot in the engine";
    engine[dq.slot] := true;
    dq.valid := false;
    undefine dq.slot;
  endif;

  -- configuration write, taken after a handover in the same cycle
  if IsConfig(w) then
    if w = WCFG then
      store[x][p] := v;
      ref[x][p] := v;
    endif;
    if w = WSTOP then flags[x].active := false; endif;
    if w = WSTART then flags[x].active := true; endif;
    if flags[x].ust = PENDING then flags[x].ust := DISCARD; endif;
    if dumped[x] then written_after[x] := true; endif;

    -- copies, found by the slot registers at the start of the cycle
    for i: lane_t do
      if l0[i].st != LIDLE & lane[i].st != LIDLE then
        if l0[i].slot = x then
          cover "write to a running lane's slot" l0[i].st = RUN;
          cover "write to a finished lane's slot" l0[i].st = DONE;
          lane[i].written := true;
          if w = WCFG & p = LP then lane[i].skip := true; endif;
        endif;
      endif;
      if s0[i].st != SEMPTY & shadow[i].st != SEMPTY then
        if s0[i].slot = x then
          cover "write during a swap read" w = WCFG & s0[i].st = SREAD;
          cover "stop of a slot in a shadow" w = WSTOP;
          if w = WCFG & (s0[i].st = SFULL | BYPASS_READ) then
            shadow[i].ctx[p] := v;
          endif;
          if w = WSTOP & STOP_EMPTIES_SHADOW then
            shadow[i].st := SEMPTY;
            undefine shadow[i].slot;
            undefine shadow[i].ctx;
          endif;
        endif;
      endif;
    end;
    if w0.valid & wb.valid then
      cover "write to a waiting write-back" w0.slot = x & w = WCFG & p = LP;
      if w0.slot = x & w = WCFG & p = LP then
        wb.skip := true;
      endif;
    endif;
  endif;

  -- restart marker: every slot stops, updates in flight still land
  if w = WRESTART then
    for y: slot_t do flags[y].active := false; end;
    for i: lane_t do
      if STOP_EMPTIES_SHADOW & s0[i].st != SEMPTY & shadow[i].st != SEMPTY then
        shadow[i].st := SEMPTY;
        undefine shadow[i].slot;
        undefine shadow[i].ctx;
      endif;
    end;
  endif;

  -- update record, part 6 then part 7
  if w = WUPD6 | w = WUPD7 then
    switch flags[x].ust
    case IDLE:
      error "update word for an idle slot";
    case PENDING:
      assert !written_after[x] "update overwrites a later configuration";
      cover "update written" w = WUPD6;
      if w = WUPD6 then
        store[x][RP] := v;
        ref[x][RP] := v;
      endif;
    case DISCARD:
      cover "update dropped" w = WUPD6;
    endswitch;
    if w = WUPD6 then
      engine[x] := false;
      upd7.valid := true;
      upd7.slot := x;
    else
      flags[x].ust := IDLE;
      dumped[x] := false;
      upd7.valid := false;
      undefine upd7.slot;
    endif;
  endif;

  -- drain check
  if drain then
    if Quiet() then
      drain := false;
      drain_cycles := 0;
    else
      assert drain_cycles + 1 < DRAIN_LIMIT "the pipeline does not drain";
      drain_cycles := drain_cycles + 1;
    endif;
  endif;
end;

startstate
begin
  for x: slot_t do
    for q: part_t do
      store[x][q] := 0;
      ref[x][q] := 0;
    end;
    flags[x].active := false;
    flags[x].ust := IDLE;
    engine[x] := false;
    dumped[x] := false;
    written_after[x] := false;
  end;
  for i: lane_t do
    lane[i].st := LIDLE;
    undefine lane[i].slot;
    undefine lane[i].ctx;
    undefine lane[i].skip;
    undefine lane[i].written;
    undefine lane[i].dump;
    shadow[i].st := SEMPTY;
    undefine shadow[i].slot;
    undefine shadow[i].ctx;
  end;
  wb.valid := false;
  undefine wb.slot;
  undefine wb.lp;
  undefine wb.skip;
  dq.valid := false;
  undefine dq.slot;
  upd7.valid := false;
  undefine upd7.slot;
  drain := false;
  drain_cycles := 0;
end;

rule "stop writing and drain"
  !drain & !Quiet()
==>
  drain := true;
end;

-- One rule firing is one clk cycle. The bus word, the end of a visit, the
-- dump credit and the slot whose samples are ready are free inputs.
ruleset e: 0..LANES; d: boolean; send: boolean do

  ruleset x: slot_t do
    rule "bus idle"
      Choices(e, d, send) & Legal(WNONE, x, e)
    ==>
      Cycle(WNONE, x, LP, 0, e, d, send, false, x);
    end;

    rule "bus idle, swap read"
      Choices(e, d, send) & Legal(WNONE, x, e) & CanRead(WNONE, LP, x)
    ==>
      Cycle(WNONE, x, LP, 0, e, d, send, true, x);
    end;
  end;

  ruleset x: slot_t; p: part_t; v: bit_t do
    rule "configuration write"
      !drain & Choices(e, d, send) & Legal(WCFG, x, e)
    ==>
      Cycle(WCFG, x, p, v, e, d, send, false, x);
    end;
  end;

  ruleset start: boolean; x: slot_t do
    rule "command"
      !drain & Choices(e, d, send) & Legal((start ? WSTART : WSTOP), x, e)
    ==>
      Cycle((start ? WSTART : WSTOP), x, LP, 0, e, d, send, false, x);
    end;

    ruleset rx: slot_t do
      rule "command, swap read"
        !drain & Choices(e, d, send) & Legal((start ? WSTART : WSTOP), x, e)
        & CanRead((start ? WSTART : WSTOP), LP, rx)
      ==>
        Cycle((start ? WSTART : WSTOP), x, LP, 0, e, d, send, true, rx);
      end;
    end;
  end;

  ruleset x: slot_t do
    rule "sample restart"
      !drain & e = LANES & (!send | dq.valid) & Legal(WRESTART, x, e)
    ==>
      Cycle(WRESTART, x, LP, 0, e, d, send, false, x);
    end;
  end;

  ruleset last: boolean; x: slot_t; v: bit_t do
    rule "update word"
      (last ? v = 0 : engine[x]) & Choices(e, d, send) & Legal((last ? WUPD7 : WUPD6), x, e)
    ==>
      Cycle((last ? WUPD7 : WUPD6), x, RP, v, e, d, send, false, x);
    end;
  end;
end;

-- ownership
invariant "a slot has at most one copy outside the store"
  forall x: slot_t do Holders(x) <= 1 end;

invariant "a running lane holds an active slot in write order"
  forall i: lane_t do
    lane[i].st = RUN -> (flags[lane[i].slot].active & lane[i].ctx = ref[lane[i].slot])
  end;

-- data
invariant "the store holds the write order when no copy is out"
  forall x: slot_t do Holders(x) = 0 -> store[x] = ref[x] end;

invariant "a shadow and the store hold the write order"
  forall i: lane_t do
    shadow[i].st != SEMPTY ->
      (shadow[i].ctx = ref[shadow[i].slot] & store[shadow[i].slot] = ref[shadow[i].slot])
  end;

invariant "a lane's copy and the store together hold the write order"
  forall i: lane_t do
    lane[i].st != LIDLE ->
      (store[lane[i].slot][RP] = ref[lane[i].slot][RP]
       & (lane[i].skip ? store[lane[i].slot][LP] : lane[i].ctx[LP]) = ref[lane[i].slot][LP])
  end;

invariant "a write-back and the store together hold the write order"
  wb.valid ->
    (store[wb.slot][RP] = ref[wb.slot][RP]
     & (wb.skip ? store[wb.slot][LP] : wb.lp) = ref[wb.slot][LP]);

-- updates
invariant "one update in flight per slot"
  forall x: slot_t do
    ((dq.valid & dq.slot = x) ? 1 : 0) + (engine[x] ? 1 : 0)
      + ((upd7.valid & upd7.slot = x) ? 1 : 0) <= 1
  end;

invariant "an update in flight keeps its slot out of the lanes"
  forall x: slot_t do
    flags[x].ust != IDLE -> forall i: lane_t do
      !(lane[i].st != LIDLE & lane[i].slot = x) & !(shadow[i].st != SEMPTY & shadow[i].slot = x)
    end
  end;

-- collisions the model must reach
cover "both lanes running" forall i: lane_t do lane[i].st = RUN end;
cover "a finished lane waits for the write-back register" wb.valid & exists i: lane_t do lane[i].st = DONE end;
cover "restart ends both visits" forall i: lane_t do lane[i].st = DRAIN end & forall y: slot_t do !flags[y].active end;
