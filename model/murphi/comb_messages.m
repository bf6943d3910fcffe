-- Combiner message order

const
  -- One carrier with two lanes, two IR slots that every block reuses, one
  -- value for each RLC block in a burst and one front-end reset.
  SLOTS: 2;
  NUMS: 4;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  ABORTS: 1;

  -- Design rules; clearing one gives its counterexample.
  DRAIN_AFTER_ABORT: true;
  WRITE_WAITS_STREAM: true;
  EMPTY_STILL_CLEARS: true;

type
  lane_t: 0..1;
  slot_t: 0..SLOTS-1;
  num_t: 0..NUMS-1;
  pos_t: 0..3;
  block_t: 0..1;
  epoch_t: 0..1;
  index_t: 0..1;
  mask_t: array [pos_t] of boolean;

  -- one soft value on a lane link
  beat_t: record
    tag: num_t;
    index: index_t;
    epoch: epoch_t;
  end;

  -- block, epoch and mask are not sent: the model uses them to check
  desc_t: record
    num: num_t;
    newblk: boolean;
    pos: pos_t;
    slot_a: slot_t;
    empty: boolean;
    lane: lane_t;
    block: block_t;
    epoch: epoch_t;
    mask: mask_t;
  end;

  job_t: record
    num: num_t;
    epoch: epoch_t;
    next: index_t;
  end;

  -- what a slot holds: the block of its last clear and the bursts added since
  content_t: record
    block: block_t;
    count: array [pos_t] of 0..2;
    foreign: boolean;
  end;

  comb_state_t: enum { IDLE, WAIT, CLEAR_A, CLEAR_B, BURST, FINISH, DRAIN };

var
  src_num: num_t;
  src_pos: pos_t;
  src_block: block_t;
  src_slot_a: slot_t;
  src_mask: mask_t;
  src_lane: lane_t;
  src_stopped: boolean;
  epoch: epoch_t;
  aborts_left: 0..ABORTS;

  queue: array [0..QUEUE_DEPTH-1] of desc_t;
  queue_count: 0..QUEUE_DEPTH;

  job_queued: array [lane_t] of job_t;
  job_queued_valid: array [lane_t] of boolean;
  job_active: array [lane_t] of job_t;
  job_active_valid: array [lane_t] of boolean;
  abort_pending: array [lane_t] of boolean;
  link: array [lane_t] of beat_t;
  link_valid: array [lane_t] of boolean;
  fifo: array [lane_t] of array [0..FIFO_DEPTH-1] of beat_t;
  fifo_count: array [lane_t] of 0..FIFO_DEPTH;

  state: comb_state_t;
  desc: desc_t;
  next_index: index_t;
  expected_num: num_t;

  stream_valid: boolean;
  stream_slot_a: slot_t;
  stream_block: block_t;
  stream_mask: mask_t;
  stream_read_a: boolean;

  content: array [slot_t] of content_t;

function other(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

function stream_holds(s: slot_t): boolean;
begin
  return stream_valid & (stream_slot_a = s | other(stream_slot_a) = s);
end;

-- Check ownership before a write
procedure write_check(s: slot_t);
begin
  if stream_valid & (other(stream_slot_a) = s | (stream_slot_a = s & !stream_read_a)) then
    error "combiner writes a slot that the stream-out has not read yet";
  end;
end;

-- Check a streamed slot against its block
procedure stream_check(s: slot_t);
begin
  if content[s].foreign | content[s].block != stream_block then
    error "streamed slot holds another block";
  end;
  for p: pos_t do
    if stream_mask[p] then
      if content[s].count[p] != 1 then
        error "streamed slot lacks a burst or holds it twice";
      end;
    else
      if content[s].count[p] != 0 then
        error "streamed slot holds a dropped burst";
      end;
    end;
  end;
end;

procedure queue_pop();
begin
  for i: 0..QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure fifo_pop(l: lane_t);
begin
  for i: 0..FIFO_DEPTH-2 do
    fifo[l][i] := fifo[l][i+1];
  end;
  undefine fifo[l][FIFO_DEPTH-1];
  fifo_count[l] := fifo_count[l] - 1;
end;

startstate
begin
  src_num := 0;
  src_pos := 0;
  src_block := 0;
  src_slot_a := 0;
  undefine src_mask;
  src_lane := 0;
  src_stopped := false;
  epoch := 0;
  aborts_left := ABORTS;
  undefine queue;
  queue_count := 0;
  undefine job_queued;
  undefine job_active;
  undefine link;
  undefine fifo;
  for l: lane_t do
    job_queued_valid[l] := false;
    job_active_valid[l] := false;
    abort_pending[l] := false;
    link_valid[l] := false;
    fifo_count[l] := 0;
  end;
  state := IDLE;
  undefine desc;
  undefine next_index;
  expected_num := 0;
  stream_valid := false;
  undefine stream_slot_a;
  undefine stream_block;
  undefine stream_mask;
  undefine stream_read_a;
  for s: slot_t do
    content[s].block := 0;
    for p: pos_t do
      content[s].count[p] := 0;
    end;
    content[s].foreign := true;
  end;
end;

-- Burst received or dropped, with its descriptor
ruleset drop: boolean; choice: slot_t do
  rule "burst arrives"
    !src_stopped & queue_count < QUEUE_DEPTH
    & (drop | !job_queued_valid[src_lane])
    & (src_pos = 0 | choice = 0)
  ==>
  var d: desc_t;
  begin
    if src_pos = 0 then
      src_slot_a := choice;
      src_block := (src_block + 1) % 2;
      for p: pos_t do
        src_mask[p] := false;
      end;
    end;
    src_mask[src_pos] := !drop;
    d.num := src_num;
    d.newblk := src_pos = 0;
    d.pos := src_pos;
    d.slot_a := src_slot_a;
    d.empty := drop;
    d.block := src_block;
    d.epoch := epoch;
    if src_pos = 3 then
      d.mask := src_mask;
      undefine src_mask;
    end;
    if !drop then
      d.lane := src_lane;
      job_queued[src_lane].num := src_num;
      job_queued[src_lane].epoch := epoch;
      job_queued[src_lane].next := 0;
      job_queued_valid[src_lane] := true;
      src_lane := 1 - src_lane;
    end;
    queue[queue_count] := d;
    queue_count := queue_count + 1;
    src_num := (src_num + 1) % NUMS;
    src_pos := (src_pos + 1) % 4;
  end;
end;

-- Lanes and their registered links
ruleset l: lane_t do
  rule "lane starts a job"
    !job_active_valid[l] & job_queued_valid[l] & !abort_pending[l]
  ==>
  begin
    job_active[l] := job_queued[l];
    job_active_valid[l] := true;
    undefine job_queued[l];
    job_queued_valid[l] := false;
  end;

  rule "lane sends a value"
    job_active_valid[l] & !link_valid[l] & fifo_count[l] < FIFO_DEPTH
  ==>
  begin
    link[l].tag := job_active[l].num;
    link[l].index := job_active[l].next;
    link[l].epoch := job_active[l].epoch;
    link_valid[l] := true;
    if job_active[l].next = 1 then
      undefine job_active[l];
      job_active_valid[l] := false;
    else
      job_active[l].next := 1;
    end;
  end;

  rule "link register delivers"
    link_valid[l] & fifo_count[l] < FIFO_DEPTH
  ==>
  begin
    fifo[l][fifo_count[l]] := link[l];
    fifo_count[l] := fifo_count[l] + 1;
    undefine link[l];
    link_valid[l] := false;
  end;

  rule "lane takes the abort"
    abort_pending[l]
  ==>
  begin
    undefine job_queued[l];
    job_queued_valid[l] := false;
    undefine job_active[l];
    job_active_valid[l] := false;
    abort_pending[l] := false;
  end;

  rule "combiner drains a link"
    state = DRAIN & fifo_count[l] > 0
  ==>
  begin
    fifo_pop(l);
  end;
end;

-- Combiner
rule "combiner takes a descriptor"
  state = IDLE & queue_count > 0
==>
begin
  if queue[0].num != expected_num then
    error "descriptor out of reception order";
  end;
  expected_num := (expected_num + 1) % NUMS;
  desc := queue[0];
  queue_pop();
  if desc.empty & !EMPTY_STILL_CLEARS then
    undefine desc;
  else
    state := WAIT;
    next_index := 0;
  end;
end;

rule "combiner may write its slots"
  state = WAIT
  & (!WRITE_WAITS_STREAM | (!stream_holds(desc.slot_a) & !stream_holds(other(desc.slot_a))))
==>
begin
  if desc.newblk then
    state := CLEAR_A;
  elsif !desc.empty then
    state := BURST;
  else
    state := FINISH;
  end;
end;

rule "combiner clears slot_a"
  state = CLEAR_A
==>
begin
  write_check(desc.slot_a);
  content[desc.slot_a].block := desc.block;
  for p: pos_t do
    content[desc.slot_a].count[p] := 0;
  end;
  content[desc.slot_a].foreign := false;
  state := CLEAR_B;
end;

rule "combiner clears slot_b"
  state = CLEAR_B
==>
var s: slot_t;
begin
  s := other(desc.slot_a);
  write_check(s);
  content[s].block := desc.block;
  for p: pos_t do
    content[s].count[p] := 0;
  end;
  content[s].foreign := false;
  if desc.empty then
    state := FINISH;
  else
    state := BURST;
  end;
end;

rule "combiner adds a value"
  state = BURST & fifo_count[desc.lane] > 0
==>
var b: beat_t;
    s: slot_t;
begin
  b := fifo[desc.lane][0];
  fifo_pop(desc.lane);
  if b.tag != desc.num | b.epoch != desc.epoch then
    error "value of another burst";
  end;
  if b.index != next_index then
    error "value out of order";
  end;
  if b.index = 0 then
    s := desc.slot_a;
  else
    s := other(desc.slot_a);
  end;
  write_check(s);
  if content[s].block != desc.block then
    content[s].foreign := true;
  elsif content[s].count[desc.pos] < 2 then
    content[s].count[desc.pos] := content[s].count[desc.pos] + 1;
  end;
  if b.index = 1 then
    state := FINISH;
    undefine next_index;
  else
    next_index := 1;
  end;
end;

rule "combiner finishes a burst"
  state = FINISH & (desc.pos != 3 | !stream_valid)
==>
begin
  if desc.pos = 3 then
    stream_valid := true;
    stream_slot_a := desc.slot_a;
    stream_block := desc.block;
    stream_mask := desc.mask;
    stream_read_a := false;
  end;
  undefine desc;
  undefine next_index;
  state := IDLE;
end;

-- Stream-out
rule "stream-out reads slot_a"
  stream_valid & !stream_read_a
==>
begin
  stream_check(stream_slot_a);
  stream_read_a := true;
end;

rule "stream-out reads slot_b"
  stream_valid & stream_read_a
==>
begin
  stream_check(other(stream_slot_a));
  stream_valid := false;
  undefine stream_slot_a;
  undefine stream_block;
  undefine stream_mask;
  undefine stream_read_a;
end;

-- Front-end reset
rule "front-end reset"
  aborts_left > 0
==>
begin
  aborts_left := aborts_left - 1;
  epoch := 1 - epoch;
  src_stopped := true;
  undefine src_mask;
  undefine queue;
  queue_count := 0;
  for l: lane_t do
    abort_pending[l] := true;
  end;
  expected_num := 0;
  undefine desc;
  undefine next_index;
  if DRAIN_AFTER_ABORT then
    state := DRAIN;
  else
    state := IDLE;
    undefine fifo;
    for l: lane_t do
      fifo_count[l] := 0;
    end;
  end;
end;

-- The drain counter outlasts the lane's reaction and the link registers
rule "combiner ends the drain"
  state = DRAIN
  & forall l: lane_t do
      !abort_pending[l] & !link_valid[l] & fifo_count[l] = 0
    end
==>
begin
  state := IDLE;
end;

rule "front end re-armed"
  src_stopped & state = IDLE
  & forall l: lane_t do !abort_pending[l] end
==>
begin
  src_stopped := false;
  src_num := 0;
  src_pos := 0;
  src_lane := 0;
end;

liveness "carrier can go idle"
  state = IDLE & queue_count = 0 & !stream_valid
  & forall l: lane_t do
      !job_queued_valid[l] & !job_active_valid[l] & !link_valid[l] & fifo_count[l] = 0
    end;
