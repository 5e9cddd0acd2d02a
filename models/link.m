-- Navigation link, slot writes and dumps

const
  RXB: 2;          -- bank receive buffer, flits
  TXB: 2;          -- router receive buffer, flits
  TXQ: 1;          -- transmit buffer, records
  MAXD: 3;         -- dropped records the model lets go unreported
  WIRE: 2;         -- items in flight each way

  -- Design rules that the checks depend on. Each one set false gives a
  -- counterexample (make -C models faults).
  MIN_LOW_TIME: true;
  GRANT_FREE_ENTRIES: true;
  DISCARD_PARTIAL: true;
  CUT_RECORD: true;
  CLEAR_COUNT_AT_END: true;
  DROP_WHEN_FULL: true;

type
  -- Flits as the router sent them. The parser sees only the header fields
  -- and nav_rx_last, the rest is for the checks.
  --   H1   configuration header, stop, one part, start, more to come
  --   H1S  the same header with nav_rx_last, a short packet
  --   H0   configuration header, start, no parts, nav_rx_last
  --   H0L  the same header without nav_rx_last, a long packet
  --   HX   header of another type, nav_rx_last
  --   DP   part flit with nav_rx_last, ending an exact packet
  --   DN   part flit without nav_rx_last, a long packet
  --   DT   extra flit with nav_rx_last, ending a long packet
  flit_t: enum { H1, H1S, H0, H0L, HX, DP, DN, DT };

  -- The wires keep their order and carry the flits, the credit pulses and
  -- the level of the other end's up signal.
  rx_item_t: enum { RFLIT, TXCREDIT, PEERDOWN, PEERUP };
  rx_wire_r: record
    kind: rx_item_t;
    flit: flit_t;
  end;

  -- transmit flits carry their record's reported drop count
  tx_item_t: enum { THEAD, TTAIL, RXCREDIT, BANKDOWN, BANKUP };
  tx_wire_r: record
    kind: tx_item_t;
    count: 0..MAXD;
  end;

  parser_t: enum { PHEAD, PPART, PSTART, PSKIP };
  cmd_t: enum { CNONE, CSTOP, CPART, CSTART };
  ustate_t: enum { IDLE, PENDING, DISCARD };
  rpkt_t: enum { RNEXTHEAD, RAFTERH1, RNEEDDT };

  -- from some point on, no more resets or link drops, and then perhaps no
  -- more transmit credits either
  env_t: enum { FREE, CALM, FROZEN };

var
  -- wires
  rxw: array [0..WIRE-1] of rx_wire_r;
  rxw_n: 0..WIRE;
  txw: array [0..WIRE-1] of tx_wire_r;
  txw_n: 0..WIRE;

  -- fabric router
  r_up: boolean;
  r_sees_bank: boolean;
  r_credits: 0..RXB;
  r_granted: 0..TXB;
  r_held: 0..TXB;
  r_pkt: rpkt_t;
  r_in_record: boolean;
  r_count: 0..MAXD;
  env: env_t;

  -- bank link ends
  b_up: boolean;
  b_sees_peer: boolean;
  b_granted: 0..RXB;
  b_owed_credits: 0..RXB;
  b_credits: 0..TXB;

  -- receive buffer and parser
  rxq: array [0..RXB-1] of flit_t;
  rxq_n: 0..RXB;
  parser: parser_t;
  cmd: cmd_t;

  -- one slot of one cluster, the dump chain and the update engine
  active: boolean;
  ust: ustate_t;
  chain: boolean;
  engine: boolean;

  -- transmit path
  txq_n: 0..TXQ;
  head_sent: boolean;
  carried: 0..MAXD;
  dropped: 0..MAXD;

  -- ghost: drops not yet reported by a record that reached the router
  owed: 0..MAXD;

function IsHead(f: flit_t): boolean;
begin
  return f = H1 | f = H1S | f = H0 | f = H0L | f = HX;
end;

function IsLast(f: flit_t): boolean;
begin
  return f = H1S | f = H0 | f = HX | f = DP | f = DT;
end;

function RxStale(): boolean;
begin
  return exists i: 0..WIRE-1 do
    i < rxw_n & (rxw[i].kind = RFLIT | rxw[i].kind = TXCREDIT)
  end;
end;

function TxStale(): boolean;
begin
  return exists i: 0..WIRE-1 do
    i < txw_n & (txw[i].kind = THEAD | txw[i].kind = TTAIL | txw[i].kind = RXCREDIT)
  end;
end;

function RxHas(k: rx_item_t): boolean;
begin
  return exists i: 0..WIRE-1 do i < rxw_n & rxw[i].kind = k end;
end;

function TxHas(k: tx_item_t): boolean;
begin
  return exists i: 0..WIRE-1 do i < txw_n & txw[i].kind = k end;
end;

-- reported drop counts on their way to the router
function TxInFlight(): 0..MAXD*WIRE;
var n: 0..MAXD*WIRE;
begin
  n := 0;
  for i: 0..WIRE-1 do
    if i < txw_n & txw[i].kind = TTAIL then n := n + txw[i].count; endif;
  end;
  return n;
end;

procedure RxPush(k: rx_item_t; f: flit_t);
begin
  rxw[rxw_n].kind := k;
  if k = RFLIT then rxw[rxw_n].flit := f; else undefine rxw[rxw_n].flit; endif;
  rxw_n := rxw_n + 1;
end;

procedure TxPush(k: tx_item_t; c: 0..MAXD);
begin
  txw[txw_n].kind := k;
  if k = THEAD | k = TTAIL then txw[txw_n].count := c; else undefine txw[txw_n].count; endif;
  txw_n := txw_n + 1;
end;

procedure RxPop();
begin
  for i := 0 to WIRE-2 do rxw[i] := rxw[i+1]; end;
  rxw_n := rxw_n - 1;
  undefine rxw[rxw_n];
end;

procedure TxPop();
begin
  for i := 0 to WIRE-2 do txw[i] := txw[i+1]; end;
  txw_n := txw_n - 1;
  undefine txw[txw_n];
end;

procedure RxqPop();
begin
  for i := 0 to RXB-2 do
    if i + 1 < rxq_n then rxq[i] := rxq[i+1]; endif;
  end;
  rxq_n := rxq_n - 1;
  undefine rxq[rxq_n];
end;

procedure Drop();
begin
  assert owed < MAXD "model bound on unreported drops";
  if dropped < MAXD then dropped := dropped + 1; endif;
  owed := owed + 1;
end;

-- the bank's half of a link drop
procedure BankLinkDown();
var keep: 0..RXB;
begin
  b_granted := 0;
  b_owed_credits := 0;
  b_credits := 0;

  -- discard a packet whose last flit has not arrived
  if DISCARD_PARTIAL then
    keep := 0;
    for i: 0..RXB-1 do
      if i < rxq_n & IsLast(rxq[i]) then keep := i + 1; endif;
    end;
    if keep = 0 & (parser = PPART | parser = PSKIP) then
      parser := PHEAD;
    endif;
    cover "partial packet discarded" rxq_n > keep;
    while rxq_n > keep do
      rxq_n := rxq_n - 1;
      undefine rxq[rxq_n];
    end;
  endif;

  -- the rest of a record already begun is dropped and counted
  cover "record cut by a link drop" head_sent;
  if CUT_RECORD & head_sent then
    head_sent := false;
    undefine carried;
    txq_n := txq_n - 1;
    Drop();
  endif;
end;

procedure BankReset();
begin
  b_up := false;
  b_granted := 0;
  b_owed_credits := 0;
  b_credits := 0;
  for i: 0..RXB-1 do undefine rxq[i]; end;
  rxq_n := 0;
  parser := PHEAD;
  cmd := CNONE;
  active := false;
  ust := IDLE;
  chain := false;
  engine := false;
  txq_n := 0;
  head_sent := false;
  undefine carried;
  dropped := 0;
end;

-- both ends ready: the bank grants a credit for each free buffer entry
procedure BankLinkUp();
begin
  if GRANT_FREE_ENTRIES then
    b_owed_credits := RXB - rxq_n;
  else
    b_owed_credits := RXB;
  endif;
end;

startstate
begin
  for i: 0..WIRE-1 do undefine rxw[i]; undefine txw[i]; end;
  rxw_n := 0;
  txw_n := 0;
  r_up := false;
  r_sees_bank := false;
  r_credits := 0;
  r_granted := 0;
  r_held := 0;
  r_pkt := RNEXTHEAD;
  r_in_record := false;
  undefine r_count;
  env := FREE;
  BankReset();
  b_sees_peer := false;
  owed := 0;
end;

-- fabric router

rule "router: raise nav_peer_up"
  !r_up & rxw_n < WIRE & (!MIN_LOW_TIME | (!RxHas(PEERDOWN) & !TxStale()))
==>
  r_up := true;
  RxPush(PEERUP, H1);
end;

rule "router: drop nav_peer_up"
  env = FREE & r_up & rxw_n < WIRE
==>
  r_up := false;
  r_credits := 0;
  r_granted := 0;
  r_pkt := RNEXTHEAD;
  r_in_record := false;
  undefine r_count;
  RxPush(PEERDOWN, H1);
end;

ruleset f: flit_t do
  rule "router: send a flit"
    r_up & r_sees_bank & r_credits > 0 & rxw_n < WIRE
    & (r_pkt = RNEXTHEAD ? IsHead(f) : (r_pkt = RAFTERH1 ? (f = DP | f = DN) : f = DT))
  ==>
    r_credits := r_credits - 1;
    RxPush(RFLIT, f);
    switch f
    case H1:  r_pkt := RAFTERH1;
    case H0L, DN: r_pkt := RNEEDDT;
    else r_pkt := RNEXTHEAD;
    endswitch;
  end;
end;

rule "router: grant a transmit credit"
  r_up & r_sees_bank & env != FROZEN & r_granted + r_held < TXB & rxw_n < WIRE
==>
  r_granted := r_granted + 1;
  RxPush(TXCREDIT, H1);
end;

rule "router: free a buffer entry"
  env != FROZEN & r_held > 0
==>
  r_held := r_held - 1;
end;

rule "no more resets or link drops"
  env = FREE
==>
  env := CALM;
end;

rule "router: withhold transmit credits from now on"
  env != FROZEN
==>
  env := FROZEN;
end;

rule "router: take from the wire"
  txw_n > 0
==>
  switch txw[0].kind
  case BANKDOWN:
    r_sees_bank := false;
    r_credits := 0;
    r_granted := 0;
    r_pkt := RNEXTHEAD;
    r_in_record := false;
    undefine r_count;
  case BANKUP:
    r_sees_bank := true;
  case RXCREDIT:
    if r_up & r_sees_bank then
      assert r_credits < RXB "receive credits exceed the buffer";
      r_credits := r_credits + 1;
    endif;
  case THEAD, TTAIL:
    if r_up then
      assert r_sees_bank "transmit flit while the bank is down";
      assert r_granted > 0 "transmit flit without a credit";
      assert r_granted + r_held <= TXB "router buffer overflow";
      r_granted := r_granted - 1;
      r_held := r_held + 1;
      if txw[0].kind = THEAD then
        assert !r_in_record "record header inside a record";
        r_in_record := true;
        r_count := txw[0].count;
      else
        assert r_in_record "record tail without its header";
        assert r_count = txw[0].count "record tail of another record";
        owed := owed - txw[0].count;
        r_in_record := false;
        undefine r_count;
      endif;
    elsif txw[0].kind = TTAIL then
      -- a record already on the wire when nav_peer_up fell is lost uncounted
      owed := owed - txw[0].count;
    endif;
  endswitch;
  TxPop();
end;

-- bank link ends

rule "bank: core reset"
  env = FREE & b_up & txw_n < WIRE
==>
  BankReset();
  owed := TxInFlight();
  TxPush(BANKDOWN, 0);
end;

rule "bank: leave core reset"
  !b_up & txw_n < WIRE & (!MIN_LOW_TIME | (!TxHas(BANKDOWN) & !RxStale()))
==>
  b_up := true;
  if b_sees_peer then BankLinkUp(); endif;
  TxPush(BANKUP, 0);
end;

rule "bank: grant a receive credit"
  b_up & b_sees_peer & b_owed_credits > 0 & txw_n < WIRE
==>
  b_owed_credits := b_owed_credits - 1;
  b_granted := b_granted + 1;
  TxPush(RXCREDIT, 0);
end;

rule "bank: take from the wire"
  rxw_n > 0
==>
  switch rxw[0].kind
  case PEERDOWN:
    b_sees_peer := false;
    if b_up then BankLinkDown(); endif;
  case PEERUP:
    b_sees_peer := true;
    if b_up then BankLinkUp(); endif;
  case TXCREDIT:
    if b_up & b_sees_peer then
      assert b_credits < TXB "transmit credits exceed the router's buffer";
      b_credits := b_credits + 1;
    endif;
  case RFLIT:
    if b_up then
      assert b_sees_peer "receive flit while the router is down";
      assert b_granted > 0 "receive flit without a credit";
      assert rxq_n < RXB "receive buffer overflow";
      b_granted := b_granted - 1;
      rxq[rxq_n] := rxw[0].flit;
      rxq_n := rxq_n + 1;
    endif;
  endswitch;
  RxPop();
end;

-- packet parser

rule "parser: take a flit"
  b_up & rxq_n > 0 & cmd = CNONE & parser != PSTART
==>
  switch parser
  case PHEAD:
    assert IsHead(rxq[0]) "packet does not start with its header";
    switch rxq[0]
    case H1:
      cmd := CSTOP;
      parser := PPART;
    case H1S:
      cmd := CSTOP;
    case H0:
      cmd := CSTART;
    case H0L:
      parser := PSKIP;
    case HX:
    endswitch;
  case PPART:
    assert rxq[0] = DP | rxq[0] = DN "part flit expected";
    cmd := CPART;
    parser := (rxq[0] = DP ? PSTART : PSKIP);
  case PSKIP:
    assert !IsHead(rxq[0]) "header inside a packet";
    if IsLast(rxq[0]) then parser := PHEAD; endif;
  endswitch;
  RxqPop();
  if b_sees_peer then b_owed_credits := b_owed_credits + 1; endif;
end;

rule "parser: start after the last part"
  b_up & parser = PSTART & cmd = CNONE
==>
  cover "start sent" true;
  cmd := CSTART;
  parser := PHEAD;
end;

-- write arbiter, updates first

rule "arbiter: update record"
  b_up & engine
==>
  switch ust
  case IDLE:
    error "update record for an idle slot";
  case PENDING:
    ust := IDLE;
  case DISCARD:
    cover "update dropped after a configuration write" true;
    ust := IDLE;
  endswitch;
  engine := false;
end;

rule "arbiter: configuration word"
  b_up & !engine & cmd != CNONE
==>
  switch cmd
  case CSTOP:  active := false;
  case CSTART: active := true;
  else
  endswitch;
  if ust = PENDING then ust := DISCARD; endif;
  cmd := CNONE;
end;

-- cluster slot and the dump chain

rule "cluster: dump"
  b_up & active & ust = IDLE & !chain & owed < MAXD - 1
==>
  ust := PENDING;
  chain := true;
end;

rule "chain: record reaches the east end"
  b_up & chain & (DROP_WHEN_FULL | txq_n < TXQ)
==>
  assert !engine "two updates in flight for a slot";
  engine := true;
  if txq_n < TXQ then
    txq_n := txq_n + 1;
  else
    cover "record dropped on a full transmit buffer" true;
    Drop();
  endif;
  chain := false;
end;

-- transmit path

rule "transmit: header"
  b_up & b_sees_peer & b_credits > 0 & txq_n > 0 & !head_sent & txw_n < WIRE
==>
  b_credits := b_credits - 1;
  carried := dropped;
  head_sent := true;
  TxPush(THEAD, dropped);
  if !CLEAR_COUNT_AT_END then dropped := 0; endif;
end;

rule "transmit: tail"
  b_up & b_sees_peer & b_credits > 0 & head_sent & txw_n < WIRE
==>
  b_credits := b_credits - 1;
  TxPush(TTAIL, carried);
  if CLEAR_COUNT_AT_END then dropped := dropped - carried; endif;
  head_sent := false;
  undefine carried;
  txq_n := txq_n - 1;
end;

-- checks

invariant "every dropped record is reported or on its way"
  owed = dropped + TxInFlight()
  | !CLEAR_COUNT_AT_END & head_sent & owed = dropped + carried + TxInFlight();

invariant "receive credits and buffer agree"
  b_granted + b_owed_credits + rxq_n <= RXB;

liveness "the update path empties without a reset, with or without transmit credits"
  env = FREE | (ust = IDLE & !engine & !chain);

liveness "the link returns to rest without a reset, with every credit home"
  env != CALM
  | (rxw_n = 0 & txw_n = 0 & r_up & r_sees_bank & b_up & b_sees_peer
     & r_credits = RXB & b_credits = TXB & rxq_n = 0 & parser = PHEAD & cmd = CNONE
     & txq_n = 0 & ust = IDLE & !engine & !chain);
