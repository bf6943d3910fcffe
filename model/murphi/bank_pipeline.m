-- Bank update pipeline, cycle by cycle

const
  -- Design rules; clearing one gives its counterexample.
  PARITY: true;
  FORWARD_READS: true;
  CLEAR_THROUGH_ARBITER: true;
  HELD_FORWARD: true;

  WAIT_LIMIT: 6;
  GARBAGE: 8;

type
  who_t: 0..2;
  word_t: 0..1;
  data_t: 0..31;
  pc_t: 0..5;
  kind_t: enum { ADD_VALUE, CLEAR_WORD, READ_WORD };

  stage_t: record
    valid: boolean;
    kind: kind_t;
    word: word_t;
    value: data_t;
    forward: boolean;
  end;

var
  odd: boolean;

  pc: array [who_t] of pc_t;
  request: array [who_t] of boolean;
  grant: array [who_t] of boolean;
  waited: array [who_t] of 0..WAIT_LIMIT;
  last_winner: who_t;

  pin_read: boolean;
  pin_write: boolean;
  pin_word: word_t;
  pin_data: data_t;
  mem: array [word_t] of data_t;
  dout: data_t;
  capture: data_t;

  s0: stage_t;
  s1: stage_t;
  s2: stage_t;

  held_valid: boolean;
  held_word: word_t;
  held_data: data_t;

-- Combiner 0 owns word 0: clear, add 1 and 2, stream-out, clear, add 4.
-- Combiner 1 owns word 1: clear, add 1, 2 and 4, stream-out. The values are
-- powers of two, so a sum tells which updates a word holds.
function script_length(r: who_t): pc_t;
begin
  switch r
    case 0: return 5;
    case 1: return 4;
  else
    return 2;
  end;
end;

function item_kind(r: who_t; n: pc_t): kind_t;
begin
  if r = 2 then
    return READ_WORD;
  elsif n = 0 | (r = 0 & n = 3) then
    return CLEAR_WORD;
  else
    return ADD_VALUE;
  end;
end;

function item_word(r: who_t; n: pc_t): word_t;
begin
  if r = 2 then
    return n;
  else
    return r;
  end;
end;

-- update value, or the value that a stream-out read must return
function item_value(r: who_t; n: pc_t): data_t;
begin
  if r = 2 then
    if n = 0 then
      return 3;
    else
      return 7;
    end;
  elsif r = 0 then
    switch n
      case 1: return 1;
      case 2: return 2;
      case 4: return 4;
    else
      return 0;
    end;
  else
    switch n
      case 1: return 1;
      case 2: return 2;
      case 3: return 4;
    else
      return 0;
    end;
  end;
end;

-- item n of r was granted, in this cycle or before
function completed(r: who_t; n: pc_t): boolean;
begin
  return pc[r] > n | (pc[r] = n & grant[r]);
end;

-- Stream-out after the block, clear after the stream-out
function may_request(r: who_t; n: pc_t): boolean;
begin
  if r = 2 & n = 0 then
    return completed(0, 2);
  elsif r = 2 & n = 1 then
    return completed(1, 3);
  elsif r = 0 & n = 3 then
    return completed(2, 0);
  else
    return true;
  end;
end;

function eligible(r: who_t): boolean;
begin
  if !request[r] | grant[r] then
    return false;
  end;
  if !CLEAR_THROUGH_ARBITER & r != 2 then
    if item_kind(r, pc[r]) = CLEAR_WORD then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  odd := false;
  for r: who_t do
    pc[r] := 0;
    request[r] := false;
    grant[r] := false;
    waited[r] := 0;
  end;
  last_winner := 2;
  pin_read := false;
  pin_write := false;
  undefine pin_word;
  undefine pin_data;
  for w: word_t do
    mem[w] := GARBAGE;
  end;
  undefine dout;
  undefine capture;
  s0.valid := false;
  s1.valid := false;
  s2.valid := false;
  undefine s0.kind; undefine s0.word; undefine s0.value; undefine s0.forward;
  undefine s1.kind; undefine s1.word; undefine s1.value; undefine s1.forward;
  undefine s2.kind; undefine s2.word; undefine s2.value; undefine s2.forward;
  held_valid := false;
  undefine held_word;
  undefine held_data;
end;

ruleset raise0: boolean; raise1: boolean; raise2: boolean do
  rule "clock"
    true
  ==>
  var
    raise: array [who_t] of boolean;
    next_request: array [who_t] of boolean;
    next_grant: array [who_t] of boolean;
    next_pc: array [who_t] of pc_t;
    can_issue: boolean;
    found: boolean;
    winner: who_t;
    candidate: who_t;
    old: data_t;
    sum: data_t;
    next_read: boolean;
    next_write: boolean;
    next_word: word_t;
    next_data: data_t;
    next_s0: stage_t;
    next_s2: stage_t;
  begin
    raise[0] := raise0;
    raise[1] := raise1;
    raise[2] := raise2;

    -- Macro port
    if pin_read & pin_write then
      error "a read meets a write";
    end;
    if PARITY & pin_read & odd then
      error "read in an odd cycle";
    end;
    if PARITY & pin_write & !odd then
      error "write in an even cycle";
    end;

    -- Add and forward, cycle 2
    next_write := false;
    undefine next_word;
    undefine next_data;
    if s2.valid then
      if s2.forward & (s2.kind != READ_WORD | FORWARD_READS) then
        old := held_data;
      else
        old := capture;
      end;
      if s2.kind = READ_WORD then
        if old != s2.value then
          error "stream-out read misses an update or holds one twice";
        end;
      else
        if s2.kind = CLEAR_WORD then
          sum := 0;
        elsif old + s2.value > 31 then
          sum := 31;
        else
          sum := old + s2.value;
        end;
        next_write := true;
        next_word := s2.word;
        next_data := sum;
        held_valid := true;
        held_word := s2.word;
        held_data := sum;
      end;
    end;

    -- Forward select from the held write, cycle 1
    next_s2 := s1;
    if s1.valid then
      next_s2.forward := HELD_FORWARD & held_valid & held_word = s1.word;
    end;

    -- Arbitration for the next read slot
    if PARITY then
      can_issue := odd;
    else
      can_issue := !s0.valid;
    end;
    found := false;
    winner := 0;
    if can_issue then
      for k: 1..3 do
        candidate := (last_winner + k) % 3;
        if !found & eligible(candidate) then
          found := true;
          winner := candidate;
        end;
      end;
    end;
    next_read := false;
    next_s0.valid := false;
    undefine next_s0.kind;
    undefine next_s0.word;
    undefine next_s0.value;
    undefine next_s0.forward;
    for r: who_t do
      next_grant[r] := false;
    end;
    if found then
      last_winner := winner;
      next_grant[winner] := true;
      next_read := true;
      next_s0.valid := true;
      next_s0.kind := item_kind(winner, pc[winner]);
      next_s0.word := item_word(winner, pc[winner]);
      next_s0.value := item_value(winner, pc[winner]);
      if next_read & next_write then
        error "a read meets a write at the pin register";
      end;
      next_word := next_s0.word;
    end;

    -- Clear written straight into a free write slot (rejected alternative)
    if !CLEAR_THROUGH_ARBITER & !odd & !next_write & !next_read then
      for r: 0..1 do
        if !next_write & request[r] & !grant[r] & item_kind(r, pc[r]) = CLEAR_WORD then
          next_write := true;
          next_word := item_word(r, pc[r]);
          next_data := 0;
          next_grant[r] := true;
        end;
      end;
    end;

    -- Requesters
    for r: who_t do
      next_request[r] := request[r];
      next_pc[r] := pc[r];
      if request[r] & !grant[r] then
        if waited[r] = WAIT_LIMIT then
          error "a requester waits too long";
        end;
        waited[r] := waited[r] + 1;
      else
        waited[r] := 0;
      end;
      if grant[r] then
        next_request[r] := false;
        next_pc[r] := pc[r] + 1;
      end;
      if raise[r] & !next_request[r] & next_pc[r] < script_length(r) then
        if may_request(r, next_pc[r]) then
          next_request[r] := true;
        end;
      end;
    end;

    -- Registers
    if s1.valid then
      capture := dout;
    else
      undefine capture;
    end;
    if pin_read then
      dout := mem[pin_word];
    else
      undefine dout;
    end;
    if pin_write then
      mem[pin_word] := pin_data;
    end;
    pin_read := next_read;
    pin_write := next_write;
    if next_read | next_write then
      pin_word := next_word;
    else
      undefine pin_word;
    end;
    if next_write then
      pin_data := next_data;
    else
      undefine pin_data;
    end;
    s2 := next_s2;
    s1 := s0;
    s0 := next_s0;
    request := next_request;
    grant := next_grant;
    pc := next_pc;
    odd := !odd;
  end;
end;

invariant "each word ends with exactly its block's updates"
  (pc[0] = 5 & pc[1] = 4 & pc[2] = 2 & !s0.valid & !s1.valid & !s2.valid
   & !pin_read & !pin_write)
  -> (mem[0] = 4 & mem[1] = 7);

liveness "every script completes"
  pc[0] = 5 & pc[1] = 4 & pc[2] = 2;
