-- -----------------------------------------------------------------------------
-- protocol.m  Duplicate-discard protocol between ports and engine
-- -----------------------------------------------------------------------------
-- One bucket of two ways, two keys, ring ports A and B and interlink port C.
-- Key 1 is a ring frame whose copies arrive on A and B. Key 2 is a frame from C,
-- inserted seen-from-C, whose copies return on A and B after the insert is
-- granted (the ring round trip is far longer than the engine latency).
-- An engine operation is granted, reads its bucket and writes it back in three
-- separate steps, so other messages interleave with it.
-- Left out: the cycle timing of the pipeline (see pipeline.m), the hash (all keys
-- share the bucket), forward and deliver flags (a function of the class and the
-- mode), eviction of a live entry (two keys never fill two ways), and more than
-- two epoch ticks. A third key (a second ring frame) was cut because the run
-- passed 40 million states in five minutes.

const
  RING_KEYS      : 1;
  ALL_KEYS       : 2;
  WAYS           : 2;
  AGE_LIMIT      : 2;
  MAX_TICKS      : 2;
  INFLIGHT_CHECK : true;

type
  key_t   : 1 .. ALL_KEYS;
  way_t   : 0 .. WAYS - 1;
  age_t   : 0 .. AGE_LIMIT;
  port_t  : enum { A, B, C };
  unit_t  : enum { UNIT_A, UNIT_B, UNIT_C, UNIT_SCAN };
  op_t    : enum { LOOKUP, INSERT_C, ERASE, PROBE };
  class_t : enum { FIRST, DUPLICATE, CIRCULAR, OWN };
  phase_t : enum { IDLE, POSTED, GRANTED };
  step_t  : enum { ST_GRANTED, ST_READ };
  copy_t  : enum { WAITING, ACTIVE, DONE };

  entry_t : record
    valid : boolean;
    key   : key_t;
    seen  : array [port_t] of boolean;
    age   : age_t;
  end;

  bucket_t : array [way_t] of entry_t;

  request_t : record
    full : boolean;
    op   : op_t;
    key  : key_t;
  end;

  response_t : record
    full  : boolean;
    class : class_t;
  end;

  operation_t : record
    busy     : boolean;
    step     : step_t;
    op       : op_t;
    key      : key_t;
    snapshot : bucket_t;
  end;

var
  -- ports
  phase     : array [port_t] of phase_t;
  current   : array [port_t] of request_t;
  copies    : array [port_t] of array [key_t] of copy_t;

  -- messages
  request   : array [port_t] of request_t;
  grant     : array [port_t] of boolean;
  response  : array [port_t] of response_t;

  -- engine
  table     : bucket_t;
  inflight  : array [unit_t] of operation_t;
  sweep_due : boolean;
  ticks     : 0 .. MAX_TICKS;

  -- ghosts
  c_granted : array [key_t] of boolean;
  firsts    : array [key_t] of 0 .. 2;
  lookups   : array [key_t] of 0 .. 2;
  forgotten : array [key_t] of boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function unit_of(p : port_t) : unit_t;
begin
  switch p
  case A: return UNIT_A;
  case B: return UNIT_B;
  else    return UNIT_C;
  endswitch;
end;

function port_of(u : unit_t) : port_t;
begin
  switch u
  case UNIT_A: return A;
  case UNIT_B: return B;
  else         return C;
  endswitch;
end;

function nothing_inflight() : boolean;
begin
  for u : unit_t do
    if inflight[u].busy then
      return false;
    endif;
  endfor;
  return true;
end;

function live(e : entry_t) : boolean;
begin
  if !e.valid then
    return false;
  endif;
  return e.age < AGE_LIMIT;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.seen;
  undefine e.age;
end;

procedure free_operation(u : unit_t);
begin
  inflight[u].busy := false;
  undefine inflight[u].step;
  undefine inflight[u].op;
  undefine inflight[u].key;
  undefine inflight[u].snapshot;
end;

-- The way written must still hold what the operation read. Ages are left out
-- because a tick changes no stored bit: the age is the epoch counter minus the
-- stored epoch.
procedure check_owned(u : unit_t; w : way_t);
begin
  if inflight[u].snapshot[w].valid != table[w].valid then
    error "entry changed while another operation owned its bucket";
  endif;
  if table[w].valid then
    if table[w].key != inflight[u].snapshot[w].key then
      error "entry changed while another operation owned its bucket";
    endif;
    for p : port_t do
      if table[w].seen[p] != inflight[u].snapshot[w].seen[p] then
        error "entry changed while another operation owned its bucket";
      endif;
    endfor;
  endif;
end;

procedure finish_copy(p : port_t; k : key_t);
begin
  copies[p][k] := DONE;
  phase[p] := IDLE;
  undefine current[p];
  current[p].full := false;
end;

-- -----------------------------------------------------------------------------
-- Ports
-- -----------------------------------------------------------------------------

ruleset p : port_t; k : key_t; op : op_t do
  rule "post a copy"
    phase[p] = IDLE & copies[p][k] = WAITING
    & ((p = C & op = INSERT_C & k > RING_KEYS)
       | (p != C & (op = LOOKUP | op = PROBE) & (k <= RING_KEYS | c_granted[k])))
  ==>
  begin
    copies[p][k] := ACTIVE;
    phase[p] := POSTED;
    current[p].full := true;
    current[p].op := op;
    current[p].key := k;
    request[p] := current[p];
  end;
endruleset;

-- A port reset withdraws a request that the arbiter has not taken.
ruleset p : port_t do
  rule "withdraw"
    p != C & phase[p] = POSTED & request[p].full & current[p].op != ERASE
  ==>
  var k : key_t;
  begin
    k := current[p].key;
    undefine request[p];
    request[p].full := false;
    finish_copy(p, k);
  end;
endruleset;

ruleset p : port_t do
  rule "receive grant"
    grant[p]
  ==>
  begin
    if phase[p] != POSTED then
      error "grant without a posted request";
    endif;
    if request[p].full then
      error "grant for a request still in the channel";
    endif;
    grant[p] := false;
    phase[p] := GRANTED;
    if p = C then
      c_granted[current[p].key] := true;
    endif;
  end;
endruleset;

-- A first copy whose CRC then fails, or whose port is reset, is erased.
ruleset p : port_t; fail : boolean do
  rule "receive response"
    response[p].full & (!fail | (p != C & current[p].op = LOOKUP & response[p].class = FIRST))
  ==>
  var k : key_t;
  begin
    if phase[p] != GRANTED then
      error "response without a granted request";
    endif;
    k := current[p].key;
    undefine response[p];
    response[p].full := false;
    if fail then
      phase[p] := POSTED;
      current[p].op := ERASE;
      request[p] := current[p];
    else
      finish_copy(p, k);
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Engine
-- -----------------------------------------------------------------------------

ruleset p : port_t do
  rule "arbiter grants"
    request[p].full & !inflight[unit_of(p)].busy & !grant[p]
    & (!INFLIGHT_CHECK | nothing_inflight())
  ==>
  var u : unit_t;
  begin
    u := unit_of(p);
    inflight[u].busy := true;
    inflight[u].step := ST_GRANTED;
    inflight[u].op := request[p].op;
    inflight[u].key := request[p].key;
    undefine request[p];
    request[p].full := false;
    grant[p] := true;
  end;
endruleset;

rule "scan starts"
  sweep_due & !inflight[UNIT_SCAN].busy & (!INFLIGHT_CHECK | nothing_inflight())
==>
begin
  sweep_due := false;
  inflight[UNIT_SCAN].busy := true;
  inflight[UNIT_SCAN].step := ST_GRANTED;
end;

ruleset u : unit_t do
  rule "read bucket"
    inflight[u].busy & inflight[u].step = ST_GRANTED
  ==>
  begin
    inflight[u].step := ST_READ;
    inflight[u].snapshot := table;
  end;
endruleset;

-- Decision and write-back from the snapshot taken at the read.
ruleset u : unit_t do
  rule "write back"
    inflight[u].busy & inflight[u].step = ST_READ
    & (u = UNIT_SCAN | (!grant[port_of(u)] & !response[port_of(u)].full))
  ==>
  var
    p        : port_t;
    hit      : boolean;
    hit_way  : way_t;
    victim   : way_t;
    found    : boolean;
    class    : class_t;
    oldest   : age_t;
  begin
    alias s : inflight[u].snapshot do

    -- aging scan
    if u = UNIT_SCAN then
      for w : way_t do
        if s[w].valid then
          if !live(s[w]) then
            check_owned(u, w);
            clear_entry(table[w]);
          endif;
        endif;
      endfor;
      free_operation(u);
      return;
    endif;

    -- lookup
    p := port_of(u);
    hit := false;
    for w : way_t do
      if live(s[w]) then
        if s[w].key = inflight[u].key then
          hit := true;
          hit_way := w;
        endif;
      endif;
    endfor;

    if !hit then
      class := FIRST;
    elsif s[hit_way].seen[C] then
      class := OWN;
    elsif s[hit_way].seen[p] then
      class := CIRCULAR;
    else
      class := DUPLICATE;
    endif;

    -- victim: first invalid or stale way, else the oldest
    found := false;
    for w : way_t do
      if !found & !live(s[w]) then
        found := true;
        victim := w;
      endif;
    endfor;
    if !found then
      oldest := 0;
      victim := 0;
      for w : way_t do
        if s[w].age > oldest then
          oldest := s[w].age;
          victim := w;
        endif;
      endfor;
    endif;

    -- write-back
    switch inflight[u].op
    case LOOKUP, INSERT_C:
      if hit then
        check_owned(u, hit_way);
        table[hit_way].seen[p] := true;
        table[hit_way].age := 0;
      else
        check_owned(u, victim);
        if table[victim].valid then
          if live(table[victim]) then
            forgotten[table[victim].key] := true;
          endif;
        endif;
        table[victim].valid := true;
        table[victim].key := inflight[u].key;
        for q : port_t do
          table[victim].seen[q] := (q = p);
        endfor;
        table[victim].age := 0;
      endif;
    case ERASE:
      if hit then
        check_owned(u, hit_way);
        forgotten[inflight[u].key] := true;
        clear_entry(table[hit_way]);
      endif;
    case PROBE:
    endswitch;

    if inflight[u].op = LOOKUP then
      if lookups[inflight[u].key] = 2 then
        error "more lookups than copies";
      endif;
      lookups[inflight[u].key] := lookups[inflight[u].key] + 1;
      if class = FIRST then
        firsts[inflight[u].key] := firsts[inflight[u].key] + 1;
      endif;
    endif;

    response[p].full := true;
    response[p].class := class;
    free_operation(u);
    endalias;
  end;
endruleset;

rule "epoch tick"
  ticks < MAX_TICKS
==>
begin
  ticks := ticks + 1;
  for w : way_t do
    if table[w].valid then
      if table[w].age < AGE_LIMIT then
        table[w].age := table[w].age + 1;
        if table[w].age = AGE_LIMIT then
          forgotten[table[w].key] := true;
        endif;
      endif;
    endif;
  endfor;
  sweep_due := true;
end;

-- The only state without a move: every copy decided and the engine idle.
rule "finished"
  forall p : port_t do forall k : key_t do copies[p][k] != ACTIVE endforall endforall
  & forall p : port_t do phase[p] = IDLE endforall
  & nothing_inflight() & !sweep_due & ticks = MAX_TICKS
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate
begin
  for p : port_t do
    phase[p] := IDLE;
    undefine current[p];
    current[p].full := false;
    undefine request[p];
    request[p].full := false;
    grant[p] := false;
    undefine response[p];
    response[p].full := false;
    for k : key_t do
      if (p = C & k <= RING_KEYS) then
        copies[p][k] := DONE;
      else
        copies[p][k] := WAITING;
      endif;
    endfor;
  endfor;
  for w : way_t do
    clear_entry(table[w]);
  endfor;
  for u : unit_t do
    free_operation(u);
  endfor;
  sweep_due := false;
  ticks := 0;
  for k : key_t do
    c_granted[k] := false;
    firsts[k] := 0;
    lookups[k] := 0;
    forgotten[k] := false;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one operation per bucket"
  !INFLIGHT_CHECK
  | (exists u : unit_t do inflight[u].busy endexists
     -> forall u : unit_t do forall v : unit_t do
          (u != v & inflight[u].busy) -> !inflight[v].busy endforall endforall);

invariant "twin accepted twice"
  forall k : key_t do k <= RING_KEYS -> (firsts[k] <= 1 | forgotten[k]) endforall;

invariant "own frame accepted from the ring"
  forall k : key_t do k > RING_KEYS -> (firsts[k] = 0 | forgotten[k]) endforall;

invariant "decided copy lost"
  forall k : key_t do
    (k <= RING_KEYS & lookups[k] >= 1) -> firsts[k] >= 1
  endforall;
