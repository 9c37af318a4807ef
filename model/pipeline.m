-- -----------------------------------------------------------------------------
-- pipeline.m  Engine pipeline, cycle by cycle
-- -----------------------------------------------------------------------------
-- One rule is one clock edge of the engine. It holds the per-port request
-- registers, the stage tags and buckets (grant pulse, read, read data, compare,
-- write with response), the shared SRAM request registers, four way SRAMs and the
-- state SRAM of two buckets, the wrapper's read latency, the epoch counter and
-- the aging scan, as the RTL has them. A reference table applies each operation
-- atomically at its compare and must give the same class. It ages entries by
-- counting ticks, so an entry that the scan misses before the epoch wraps shows
-- up as a mismatch. INFLIGHT_CHECK false removes the arbiter's in-flight check,
-- and BY_BUCKET false makes it compare keys instead of buckets.
-- Scripts: A sends copies of keys 1 and 2, B of keys 2 and 1, C inserts key 3,
-- each after any delay. Keys 1 and 2 share bucket 0, key 3 uses bucket 1. A may
-- erase a first copy (CRC error), and A and B may withdraw a request (port
-- reset), which the engine may still have granted in that cycle.
-- Left out: 512 buckets and the hash (two buckets by table), a 4-bit epoch
-- (modulo 3 here, with the age limit at 1, two ticks below the wrap as in the
-- RTL), more than three ticks (one wrap of the epoch), ticks while a pass is
-- still pending or a scan step in flight (the age period is far longer than a
-- pass), PROBE and copies of C's frame returning on
-- the ring (both are in protocol.m), the tie pointer of the victim choice (two
-- keys never fill a bucket), the forward and deliver flags, and clock gating.
-- A 2-bit epoch with the age limit at 2 and four ticks also passes, in 7.1
-- million states and 214 s on four threads, too near five minutes to keep.

const
  BUCKETS        : 2;
  WAYS           : 4;
  KEYS           : 3;
  EPOCHS         : 3;
  AGE_LIMIT      : 1;
  INFLIGHT_CHECK : true;
  BY_BUCKET      : true;
  MAX_TICKS      : 3;

type
  bucket_t : 0 .. BUCKETS - 1;
  way_t    : 0 .. WAYS - 1;
  key_t    : 1 .. KEYS;
  epoch_t  : 0 .. EPOCHS - 1;
  age_t    : 0 .. AGE_LIMIT;
  stage_t  : 1 .. 4;
  port_t   : enum { A, B, C };
  who_t    : enum { NOBODY, WHO_A, WHO_B, WHO_C, WHO_SCAN };
  op_t     : enum { LOOKUP, INSERT_C, ERASE, PROBE };
  class_t  : enum { FIRST, DUPLICATE, CIRCULAR, OWN };
  seen_t   : array [port_t] of boolean;

  byte_t : record
    valid : boolean;
    seen  : seen_t;
    epoch : epoch_t;
  end;

  event_t : record
    op  : op_t;
    key : key_t;
  end;

  mask_t : record
    valid : boolean;
    seen  : seen_t;
    epoch : boolean;
  end;

  reference_t : record
    present : boolean;
    seen    : seen_t;
    age     : age_t;
  end;

var
  -- ports
  position   : array [port_t] of 0 .. 2;
  req_valid  : array [port_t] of boolean;
  req        : array [port_t] of event_t;
  dropped    : array [port_t] of boolean;
  dropped_ev : array [port_t] of event_t;
  waiting    : array [port_t] of boolean;
  waiting_ev : array [port_t] of event_t;
  abandoned  : array [port_t] of boolean;
  erase_due  : array [port_t] of boolean;
  erase_key  : array [port_t] of key_t;

  -- engine registers
  pending    : array [port_t] of boolean;
  key_reg    : array [port_t] of key_t;
  op_reg     : array [port_t] of op_t;
  stage      : array [stage_t] of who_t;
  bucket     : array [1 .. 3] of bucket_t;
  rsp_class  : class_t;
  scan_active: boolean;
  scan_again : boolean;
  pointer    : bucket_t;
  clear_done : boolean;
  epoch      : epoch_t;
  ticks      : 0 .. MAX_TICKS;

  -- SRAM request registers
  way_enable  : boolean;
  way_write   : array [way_t] of boolean;
  state_enable: boolean;
  state_write : boolean;
  address     : bucket_t;
  write_byte  : byte_t;
  write_mask  : array [way_t] of mask_t;

  -- SRAMs and wrapper output registers
  way_mem     : array [bucket_t] of array [way_t] of key_t;
  state_mem   : array [bucket_t] of array [way_t] of byte_t;
  macro_way   : array [way_t] of key_t;
  macro_state : array [way_t] of byte_t;
  read_way    : array [way_t] of key_t;
  read_state  : array [way_t] of byte_t;

  -- reference
  reference   : array [key_t] of reference_t;

-- -----------------------------------------------------------------------------
-- Scripts and tables
-- -----------------------------------------------------------------------------

function script_length(p : port_t) : 0 .. 2;
begin
  if p = C then
    return 1;
  endif;
  return 2;
end;

function script_key(p : port_t; i : 0 .. 1) : key_t;
begin
  switch p
  case A: return i + 1;
  case B: return 2 - i;
  else    return 3;
  endswitch;
end;

function bucket_of(k : key_t) : bucket_t;
begin
  if k = 3 then
    return 1;
  endif;
  return 0;
end;

function who_of(p : port_t) : who_t;
begin
  switch p
  case A: return WHO_A;
  case B: return WHO_B;
  else    return WHO_C;
  endswitch;
end;

function port_of(w : who_t) : port_t;
begin
  switch w
  case WHO_A: return A;
  case WHO_B: return B;
  else        return C;
  endswitch;
end;

-- Holds its key register: from the grant pulse to the response.
function in_flight(w : who_t) : boolean;
begin
  for s : stage_t do
    if stage[s] = w then
      return true;
    endif;
  endfor;
  return false;
end;

-- Blocks a grant: stages 1 to 3. A bucket in stage 4 is written at the end of
-- that cycle, one edge before a read granted in that cycle samples it.
function blocks(s : stage_t; b : bucket_t; scan : boolean; k : key_t) : boolean;
begin
  if !INFLIGHT_CHECK | s = 4 | stage[s] = NOBODY then
    return false;
  endif;
  if BY_BUCKET then
    return bucket[s] = b;
  endif;
  if stage[s] = WHO_SCAN | scan then
    return false;
  endif;
  return key_reg[port_of(stage[s])] = k;
end;

function age_of(e : epoch_t) : epoch_t;
begin
  return (epoch + EPOCHS - e) % EPOCHS;
end;

function has_next(p : port_t) : boolean;
begin
  if erase_due[p] then
    return true;
  endif;
  return position[p] < script_length(p);
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

-- Choices that change nothing are pruned, so that each move is one rule.
function raise_ok(q : port_t) : boolean;
begin
  return (!req_valid[q] | stage[1] = who_of(q)) & has_next(q) & clear_done;
end;

function withdraw_ok(q : port_t) : boolean;
begin
  if !req_valid[q] | stage[1] = who_of(q) then
    return false;
  endif;
  return req[q].op != ERASE;
end;

-- A tick needs the previous pass started and its scan steps done.
function legal(choice_a : 0 .. 2; choice_b : 0 .. 2; choice_c : 0 .. 1;
               fail_a : boolean; tick : boolean) : boolean;
begin
  if tick & (scan_again | in_flight(WHO_SCAN) | ticks = MAX_TICKS) then
    return false;
  endif;
  if choice_a = 1 & !raise_ok(A) then return false; endif;
  if choice_b = 1 & !raise_ok(B) then return false; endif;
  if choice_c = 1 & !raise_ok(C) then return false; endif;
  if choice_a = 2 & !withdraw_ok(A) then return false; endif;
  if choice_b = 2 & !withdraw_ok(B) then return false; endif;
  if fail_a then
    if stage[4] != WHO_A then return false; endif;
    if waiting_ev[A].op != LOOKUP | abandoned[A] then return false; endif;
    if rsp_class != FIRST then return false; endif;
  endif;
  return true;
end;

procedure clear_mask(var m : mask_t);
begin
  m.valid := false;
  for q : port_t do
    m.seen[q] := false;
  endfor;
  m.epoch := false;
end;

procedure full_mask(var m : mask_t);
begin
  m.valid := true;
  for q : port_t do
    m.seen[q] := true;
  endfor;
  m.epoch := true;
end;

-- choice 0: hold or stay idle, 1: raise the next event, 2: withdraw before grant
ruleset choice_a : 0 .. 2; choice_b : 0 .. 2; choice_c : 0 .. 1;
        fail_a : boolean; tick : boolean do
rule "clock edge"
  legal(choice_a, choice_b, choice_c, fail_a, tick)
==>
var
  taken         : array [port_t] of boolean;
  erase_was_due : array [port_t] of boolean;
  choice        : array [port_t] of 0 .. 2;
  live          : array [way_t] of boolean;
  stale_valid   : array [way_t] of boolean;
  hit_way       : array [way_t] of boolean;
  victim        : array [way_t] of boolean;
  free_found    : boolean;
  hit           : boolean;
  seen_hit      : seen_t;
  class         : class_t;
  expected      : class_t;
  present       : boolean;
  blocked       : boolean;
  grant         : who_t;
  grant_bucket  : bucket_t;
  p3            : port_t;
  k3            : key_t;
  op3           : op_t;
  write_state   : boolean;
  next_byte     : byte_t;
  next_mask     : array [way_t] of mask_t;
  next_wway     : array [way_t] of boolean;
  new_macro_w   : array [way_t] of key_t;
  new_macro_s   : array [way_t] of byte_t;
  stage4_key    : key_t;
  last_grant    : boolean;
begin
  choice[A] := choice_a;
  choice[B] := choice_b;
  choice[C] := choice_c;
  for q : port_t do
    taken[q] := stage[1] = who_of(q);
    erase_was_due[q] := erase_due[q];
  endfor;

  -- ------------------------------------------------------------------ arbiter
  grant := NOBODY;
  undefine grant_bucket;
  if clear_done & stage[1] = NOBODY & stage[3] = NOBODY then
    for q : port_t do
      if grant = NOBODY & pending[q] & req_valid[q] then
        blocked := false;
        for s : stage_t do
          if blocks(s, bucket_of(key_reg[q]), false, key_reg[q]) then
            blocked := true;
          endif;
        endfor;
        if !blocked then
          grant := who_of(q);
          grant_bucket := bucket_of(key_reg[q]);
        endif;
      endif;
    endfor;
    if grant = NOBODY & scan_active then
      blocked := false;
      for s : stage_t do
        if blocks(s, pointer, true, 1) then
          blocked := true;
        endif;
      endfor;
      if !blocked then
        grant := WHO_SCAN;
        grant_bucket := pointer;
      endif;
    endif;
    if grant = NOBODY & stage[2] = NOBODY & stage[4] = NOBODY then
      for q : port_t do
        if pending[q] & req_valid[q] then
          error "request stalls with the pipeline empty";
        endif;
      endfor;
      if scan_active then
        error "scan stalls with the pipeline empty";
      endif;
    endif;
  endif;

  -- ------------------------------------------------------------------ compare
  write_state := false;
  for w : way_t do
    clear_mask(next_mask[w]);
    next_wway[w] := false;
  endfor;
  undefine next_byte;
  undefine class;

  if stage[3] != NOBODY then
    for w : way_t do
      live[w] := false;
      stale_valid[w] := false;
      if read_state[w].valid then
        if age_of(read_state[w].epoch) < AGE_LIMIT then
          live[w] := true;
        else
          stale_valid[w] := true;
        endif;
      endif;
    endfor;

    if stage[3] = WHO_SCAN then
      -- clear the valid bit of every stale way
      for w : way_t do
        if stale_valid[w] then
          write_state := true;
          next_mask[w].valid := true;
        endif;
      endfor;
      next_byte.valid := false;
      undefine next_byte.seen;
      undefine next_byte.epoch;
    else
      p3 := port_of(stage[3]);
      k3 := key_reg[p3];
      op3 := op_reg[p3];

      -- four-way compare
      hit := false;
      for q : port_t do
        seen_hit[q] := false;
      endfor;
      for w : way_t do
        hit_way[w] := false;
        if live[w] then
          if read_way[w] = k3 then
            if hit then
              error "two live ways hold one key";
            endif;
            hit := true;
            hit_way[w] := true;
            seen_hit := read_state[w].seen;
          endif;
        endif;
      endfor;

      if !hit then
        class := FIRST;
      elsif seen_hit[C] then
        class := OWN;
      elsif seen_hit[p3] then
        class := CIRCULAR;
      else
        class := DUPLICATE;
      endif;

      -- victim: first way that is not live
      free_found := false;
      for w : way_t do
        victim[w] := false;
        if !free_found & !live[w] then
          free_found := true;
          victim[w] := true;
        endif;
      endfor;

      -- write-back: a miss writes the whole byte, a hit its own seen bit,
      -- an erase the valid bit
      next_byte.valid := op3 != ERASE;
      for q : port_t do
        next_byte.seen[q] := q = p3;
      endfor;
      next_byte.epoch := epoch;
      if op3 = LOOKUP | op3 = INSERT_C then
        write_state := true;
        for w : way_t do
          if hit then
            next_mask[w].seen[p3] := hit_way[w];
          else
            if victim[w] then
              full_mask(next_mask[w]);
            endif;
            next_wway[w] := victim[w];
          endif;
        endfor;
        if !hit & !free_found then
          error "bucket full: the model has no tie pointer";
        endif;
      elsif op3 = ERASE & hit then
        write_state := true;
        for w : way_t do
          next_mask[w].valid := hit_way[w];
        endfor;
      endif;

      -- reference, applied atomically here
      present := reference[k3].present;
      if !present then
        expected := FIRST;
      elsif reference[k3].seen[C] then
        expected := OWN;
      elsif reference[k3].seen[p3] then
        expected := CIRCULAR;
      else
        expected := DUPLICATE;
      endif;
      if class != expected then
        if class = FIRST & op3 = LOOKUP then
          error "copy accepted again: decision differs from the atomic reference";
        else
          error "decision differs from the atomic reference";
        endif;
      endif;
      if op3 = LOOKUP | op3 = INSERT_C then
        if !present then
          reference[k3].present := true;
          for q : port_t do
            reference[k3].seen[q] := false;
          endfor;
          reference[k3].age := 0;
        endif;
        reference[k3].seen[p3] := true;
      elsif op3 = ERASE & present then
        reference[k3].present := false;
        undefine reference[k3].seen;
        undefine reference[k3].age;
      endif;
    endif;
  endif;

  -- ------------------------------------------------------------------ SRAMs
  -- The macro samples the request registers at this edge. Read data is kept in
  -- the model only for the one cycle in which the compare may use it.
  for w : way_t do
    undefine new_macro_w[w];
    undefine new_macro_s[w];
  endfor;
  if stage[4] = NOBODY | stage[4] = WHO_SCAN then
    undefine stage4_key;
  else
    stage4_key := key_reg[port_of(stage[4])];
  endif;
  if state_enable then
    if state_write then
      for w : way_t do
        if write_mask[w].valid then
          state_mem[address][w].valid := write_byte.valid;
        endif;
        for q : port_t do
          if write_mask[w].seen[q] then
            state_mem[address][w].seen[q] := write_byte.seen[q];
          endif;
        endfor;
        if write_mask[w].epoch then
          state_mem[address][w].epoch := write_byte.epoch;
        endif;
        if !state_mem[address][w].valid then
          undefine state_mem[address][w].seen;
          undefine state_mem[address][w].epoch;
          if !way_write[w] then
            undefine way_mem[address][w];
          endif;
        endif;
      endfor;
    else
      for w : way_t do
        new_macro_s[w] := state_mem[address][w];
      endfor;
    endif;
  endif;
  if way_enable then
    for w : way_t do
      if way_write[w] then
        way_mem[address][w] := stage4_key;
      elsif !isundefined(way_mem[address][w]) then
        new_macro_w[w] := way_mem[address][w];
      endif;
    endfor;
  endif;
  read_way := macro_way;
  read_state := macro_state;
  macro_way := new_macro_w;
  macro_state := new_macro_s;

  -- ------------------------------------------------------------------ request registers
  if !clear_done then
    if pointer = 0 & state_enable then
      clear_done := true;
      state_enable := false;
      state_write := false;
    else
      state_enable := true;
      state_write := true;
      address := pointer;
      for w : way_t do
        full_mask(write_mask[w]);
      endfor;
      write_byte.valid := false;
      for q : port_t do
        write_byte.seen[q] := false;
      endfor;
      write_byte.epoch := 0;
      pointer := (pointer + 1) % BUCKETS;
    endif;
    way_enable := false;
  elsif grant != NOBODY then
    if stage[3] != NOBODY then
      error "read and write launched at one edge";
    endif;
    way_enable := true;
    state_enable := true;
    state_write := false;
    address := grant_bucket;
  elsif write_state then
    state_enable := true;
    state_write := true;
    way_enable := false;
    for w : way_t do
      if next_wway[w] then
        way_enable := true;
      endif;
    endfor;
    address := bucket[3];
  else
    way_enable := false;
    state_enable := false;
    state_write := false;
  endif;
  way_write := next_wway;
  if clear_done then
    if write_state then
      write_mask := next_mask;
      write_byte := next_byte;
    else
      undefine write_byte;
      for w : way_t do
        clear_mask(write_mask[w]);
      endfor;
    endif;
  endif;
  if !way_enable & !state_enable then
    undefine address;
  endif;

  -- ------------------------------------------------------------------ scan and epoch
  last_grant := grant = WHO_SCAN & pointer = BUCKETS - 1;
  if grant = WHO_SCAN then
    pointer := (pointer + 1) % BUCKETS;
  endif;
  if tick then
    ticks := ticks + 1;
    epoch := (epoch + 1) % EPOCHS;
    for k : key_t do
      if reference[k].present then
        reference[k].age := reference[k].age + 1;
        if reference[k].age = AGE_LIMIT then
          reference[k].present := false;
          undefine reference[k].seen;
          undefine reference[k].age;
        endif;
      endif;
    endfor;
  endif;
  if last_grant then
    scan_active := scan_again | tick;
    scan_again := false;
  elsif tick then
    if scan_active then
      scan_again := true;
    endif;
    scan_active := true;
  endif;

  -- ------------------------------------------------------------------ response to the port
  for q : port_t do
    if stage[4] = who_of(q) then
      if !waiting[q] then
        error "response without a granted request";
      endif;
      if waiting_ev[q].op = LOOKUP & rsp_class = FIRST & q != C
         & (abandoned[q] | (q = A & fail_a)) then
        erase_due[q] := true;
        erase_key[q] := waiting_ev[q].key;
      endif;
      waiting[q] := false;
      undefine waiting_ev[q];
      abandoned[q] := false;
    endif;
  endfor;
  if stage[3] != NOBODY & stage[3] != WHO_SCAN then
    rsp_class := class;
  else
    undefine rsp_class;
  endif;

  -- ------------------------------------------------------------------ capture and stages
  for q : port_t do
    if req_valid[q] & !in_flight(who_of(q)) & grant != who_of(q) then
      pending[q] := true;
      key_reg[q] := req[q].key;
      op_reg[q] := req[q].op;
    elsif grant = who_of(q) then
      pending[q] := false;
    else
      pending[q] := false;
      if !in_flight(who_of(q)) | stage[4] = who_of(q) then
        undefine key_reg[q];
        undefine op_reg[q];
      endif;
    endif;
  endfor;
  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := grant;
  if stage[3] = NOBODY then
    undefine bucket[3];
  else
    bucket[3] := bucket[2];
  endif;
  if stage[2] = NOBODY then
    undefine bucket[2];
  else
    bucket[2] := bucket[1];
  endif;
  if grant = NOBODY then
    undefine bucket[1];
  else
    bucket[1] := grant_bucket;
  endif;

  -- ------------------------------------------------------------------ ports
  for q : port_t do
    -- a grant pulse takes the request that was valid in the cycle before
    if taken[q] then
      if waiting[q] then
        error "second grant before the response";
      endif;
      waiting[q] := true;
      if req_valid[q] then
        waiting_ev[q] := req[q];
        abandoned[q] := false;
      elsif dropped[q] then
        waiting_ev[q] := dropped_ev[q];
        abandoned[q] := true;
      else
        error "grant without a request";
      endif;
      req_valid[q] := false;
      undefine req[q];
    endif;
    dropped[q] := false;
    undefine dropped_ev[q];

    if choice[q] = 2 then
      dropped[q] := true;
      dropped_ev[q] := req[q];
      req_valid[q] := false;
      undefine req[q];
    elsif choice[q] = 1 then
      req_valid[q] := true;
      if erase_was_due[q] then
        req[q].op := ERASE;
        req[q].key := erase_key[q];
        erase_due[q] := false;
        undefine erase_key[q];
      else
        req[q].key := script_key(q, position[q]);
        if q = C then
          req[q].op := INSERT_C;
        else
          req[q].op := LOOKUP;
        endif;
        position[q] := position[q] + 1;
      endif;
    endif;
  endfor;
end;
endruleset;

-- -----------------------------------------------------------------------------
-- Start: reset released, table clear begins
-- -----------------------------------------------------------------------------

startstate
begin
  for q : port_t do
    position[q] := 0;
    req_valid[q] := false;
    undefine req[q];
    dropped[q] := false;
    undefine dropped_ev[q];
    waiting[q] := false;
    undefine waiting_ev[q];
    abandoned[q] := false;
    erase_due[q] := false;
    undefine erase_key[q];
    pending[q] := false;
    undefine key_reg[q];
    undefine op_reg[q];
  endfor;
  for s : stage_t do
    stage[s] := NOBODY;
  endfor;
  undefine bucket;
  undefine rsp_class;
  scan_active := false;
  scan_again := false;
  pointer := 0;
  clear_done := false;
  epoch := 0;
  ticks := 0;
  way_enable := false;
  state_enable := false;
  state_write := false;
  undefine address;
  undefine write_byte;
  for w : way_t do
    way_write[w] := false;
    clear_mask(write_mask[w]);
    undefine macro_way[w];
    undefine macro_state[w];
    undefine read_way[w];
    undefine read_state[w];
  endfor;
  for b : bucket_t do
    for w : way_t do
      undefine way_mem[b][w];
      undefine state_mem[b][w];
    endfor;
  endfor;
  for k : key_t do
    reference[k].present := false;
    undefine reference[k].seen;
    undefine reference[k].age;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one operation per bucket"
  !INFLIGHT_CHECK | !BY_BUCKET
  | forall s : stage_t do forall t : stage_t do
      (s < t & t < 4 & stage[s] != NOBODY & stage[t] != NOBODY) -> bucket[s] != bucket[t]
    endforall endforall;

invariant "table clear done before the first grant"
  clear_done | forall s : stage_t do stage[s] = NOBODY endforall;
