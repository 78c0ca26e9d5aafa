-- ============================================================================
-- cidr_pipeline.m  Partition tag-half pipeline and release path, by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TAGS          : 4;    -- tags of the half
  WORD          : 2;    -- tags a free-list word
  WORDS         : 2;    -- macro words of the half
  PUSH_STAGE    : 2 * WORD;
  POP_STAGE     : 2 * WORD;
  DEVICES       : 2;
  VOQ_DEPTH     : 1;    -- the VOQ record holds one entry
  RELEASE_DEPTH : DEVICES * VOQ_DEPTH + DEVICES;
  ACCEPT_MASKS  : 4;    -- 2 ** DEVICES
  EVENTS        : 1;    -- non-final, repeat, wrong-lane or final double error a run

  -- host answers: none, the pending repeat, a wrong-lane arrival, then one
  -- group of TAGS each for final, final sent twice, non-final and late
  NO_ANSWER     : 0;
  REPEAT        : 1;
  OTHER_HALF    : 2;
  FINAL         : 3;
  FINAL_TWICE   : FINAL + TAGS;
  NON_FINAL     : FINAL + 2 * TAGS;
  LATE          : FINAL + 3 * TAGS;
  ANSWERS       : FINAL + 4 * TAGS;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tag_t        : 0 .. TAGS - 1;
  device_t     : 0 .. DEVICES - 1;
  answer_t     : 0 .. ANSWERS - 1;
  word_t       : array [0 .. WORD - 1] of tag_t;
  host_state_t : enum { NOT_HELD, HELD, HELD_PULLED, HELD_LATE };

  push_queue_t : record
    count : 0 .. PUSH_STAGE;
    entry : array [0 .. PUSH_STAGE - 1] of tag_t;
  end;

  pop_queue_t : record
    count : 0 .. POP_STAGE;
    entry : array [0 .. POP_STAGE - 1] of tag_t;
  end;

  order_t : record
    count : 0 .. TAGS;
    entry : array [0 .. TAGS - 1] of tag_t;
  end;

  release_queue_t : record
    count : 0 .. RELEASE_DEPTH;
    entry : array [0 .. RELEASE_DEPTH - 1] of tag_t;
  end;

  -- copy, late and other_half mark faults the unit must drop
  arrival_t : record
    valid      : boolean;
    tag        : tag_t;
    final      : boolean;
    copy       : boolean;
    late       : boolean;
    other_half : boolean;
  end;

  tested_t : record
    valid : boolean;
    tag   : tag_t;
    final : boolean;
  end;

  read_t : record
    valid  : boolean;
    tag    : tag_t;
    final  : boolean;
    device : device_t;
  end;

  tag_entry_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  delivery_t : record
    valid : boolean;
    tag   : tag_t;
    final : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- half 0 owns both macro ports when parity is 0, half 1 when it is 1
  parity        : 0 .. 1;
  resets_left   : 0 .. 1;
  events_left   : 0 .. EVENTS;
  drain         : boolean;

  -- free-tag FIFO, order is the free order kept aside for the check
  fresh         : 0 .. TAGS;
  push          : push_queue_t;
  macro         : array [0 .. WORDS - 1] of word_t;
  macro_count   : 0 .. WORDS;
  macro_read    : 0 .. WORDS - 1;
  macro_write   : 0 .. WORDS - 1;
  read_valid    : boolean;
  read_word     : word_t;
  pop           : pop_queue_t;
  order         : order_t;

  -- request and response path
  outstanding   : array [tag_t] of boolean;
  remap         : array [tag_t] of device_t;
  host_output   : tag_entry_t;
  stage0        : arrival_t;
  stage1        : tested_t;
  stage2        : read_t;

  -- top response plane of the half
  credit        : array [device_t] of 0 .. VOQ_DEPTH;
  voq           : array [device_t] of delivery_t;
  device_output : array [device_t] of delivery_t;
  release       : release_queue_t;

  -- host
  host          : array [tag_t] of host_state_t;
  repeat        : tag_entry_t;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

-- Requests of device t mod DEVICES take tag t, which spreads responses over both devices.
function device_of(t : tag_t) : device_t;
begin
  return t % DEVICES;
end;

function accepts(mask : 0 .. ACCEPT_MASKS - 1; d : device_t) : boolean;
var m : 0 .. ACCEPT_MASKS - 1;
begin
  m := mask;
  for k : device_t do
    if k < d then
      m := m / 2;
    end;
  end;
  return m % 2 = 1;
end;

-- Every tag is counted once over the free structures, the outstanding bitmap
-- and the final responses between test and clear and the free list.
function ownership_holds() : boolean;
var n : array [tag_t] of 0 .. 2 * TAGS + 4 * DEVICES + RELEASE_DEPTH;
begin
  for t : tag_t do
    n[t] := (t >= fresh | outstanding[t]) ? ((t >= fresh & outstanding[t]) ? 2 : 1) : 0;
  end;
  for k : 0 .. PUSH_STAGE - 1 do
    if k < push.count then
      n[push.entry[k]] := n[push.entry[k]] + 1;
    end;
  end;
  for k : 0 .. POP_STAGE - 1 do
    if k < pop.count then
      n[pop.entry[k]] := n[pop.entry[k]] + 1;
    end;
  end;
  for w : 0 .. WORDS - 1 do
    if (w + WORDS - macro_read) % WORDS < macro_count then
      for k : 0 .. WORD - 1 do
        n[macro[w][k]] := n[macro[w][k]] + 1;
      end;
    end;
  end;
  if read_valid then
    for k : 0 .. WORD - 1 do
      n[read_word[k]] := n[read_word[k]] + 1;
    end;
  end;
  if stage1.valid & stage1.final then
    n[stage1.tag] := n[stage1.tag] + 1;
  end;
  if stage2.valid & stage2.final then
    n[stage2.tag] := n[stage2.tag] + 1;
  end;
  for d : device_t do
    if voq[d].valid & voq[d].final then
      n[voq[d].tag] := n[voq[d].tag] + 1;
    end;
    if device_output[d].valid & device_output[d].final then
      n[device_output[d].tag] := n[device_output[d].tag] + 1;
    end;
  end;
  for k : 0 .. RELEASE_DEPTH - 1 do
    if k < release.count then
      n[release.entry[k]] := n[release.entry[k]] + 1;
    end;
  end;
  return forall t : tag_t do n[t] = 1 end;
end;

function stage0_dropped() : boolean;
begin
  return drain | stage0.other_half | !outstanding[stage0.tag];
end;

-- stage 0 empties in this cycle, so the host's next response finds room
function stage0_frees(double_error : boolean) : boolean;
var stage2_frees : boolean;
    stage1_frees : boolean;
begin
  stage2_frees := !stage2.valid | double_error | credit[stage2.device] > 0;
  stage1_frees := !stage1.valid | stage2_frees;
  return !stage0.valid | stage0_dropped() | stage1_frees;
end;

procedure clear_arrival(var r : arrival_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_tested(var r : tested_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_delivery(var r : delivery_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_tag_entry(var r : tag_entry_t);
begin
  undefine r;
  r.valid := false;
end;

-- A freed entry is forgotten, so a response that reads it stops the check.
procedure push_free(t : tag_t);
begin
  if push.count = PUSH_STAGE then
    error "push staging overflow";
  end;
  push.entry[push.count] := t;
  push.count := push.count + 1;
  order.entry[order.count] := t;
  order.count := order.count + 1;
  undefine remap[t];
end;

procedure drop_push_head(n : 1 .. PUSH_STAGE);
begin
  for k : 0 .. PUSH_STAGE - 1 do
    if k + n < push.count then
      push.entry[k] := push.entry[k + n];
    end;
  end;
  for k : 0 .. PUSH_STAGE - 1 do
    if k >= push.count - n then
      undefine push.entry[k];
    end;
  end;
  push.count := push.count - n;
end;

procedure drop_pop_head();
begin
  for k : 0 .. POP_STAGE - 2 do
    if k + 1 < pop.count then
      pop.entry[k] := pop.entry[k + 1];
    end;
  end;
  pop.count := pop.count - 1;
  undefine pop.entry[pop.count];
end;

procedure drop_order_head();
begin
  for k : 0 .. TAGS - 2 do
    if k + 1 < order.count then
      order.entry[k] := order.entry[k + 1];
    end;
  end;
  order.count := order.count - 1;
  undefine order.entry[order.count];
end;

-- The macro and the remap banks keep their contents through reset, so the
-- model forgets them.
procedure reset_unit();
begin
  parity      := 0;
  fresh       := 0;
  undefine push;
  push.count  := 0;
  undefine macro;
  macro_count := 0;
  macro_read  := 0;
  macro_write := 0;
  read_valid  := false;
  undefine read_word;
  undefine pop;
  pop.count   := 0;
  undefine order;
  order.count := TAGS;
  for t : tag_t do
    order.entry[t] := t;
    outstanding[t] := false;
  end;
  undefine remap;
  clear_tag_entry(host_output);
  clear_arrival(stage0);
  clear_tested(stage1);
  clear_read(stage2);
  for d : device_t do
    credit[d] := VOQ_DEPTH;
    clear_delivery(voq[d]);
    clear_delivery(device_output[d]);
  end;
  undefine release;
  release.count := 0;
  clear_tag_entry(repeat);
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(accept : 0 .. ACCEPT_MASKS - 1; double_error : boolean;
                request : boolean; answer : answer_t);
var
  leaving       : array [device_t] of boolean;
  returned      : array [device_t] of boolean;
  release_valid : boolean;
  release_tag   : tag_t;
  internal      : boolean;
  internal_tag  : tag_t;
  stage2_moves  : boolean;
  stage1_moves  : boolean;
  stage0_moves  : boolean;
  next_stage2   : read_t;
  device        : device_t;
  t             : tag_t;
  popped        : boolean;
  popped_tag    : tag_t;
  from_push     : boolean;
  own_cycle     : boolean;
  pop_start     : 0 .. POP_STAGE;
  macro_start   : 0 .. WORDS;
  read_issued   : boolean;
  fetched       : word_t;
begin
  own_cycle := parity = 0;

  -- device lanes accept, a stall is a zero in the mask
  for d : device_t do
    leaving[d] := device_output[d].valid & accepts(accept, d);
    returned[d] := false;
  end;

  -- release queue: one release a cycle, then this cycle's accepted finals
  release_valid := release.count > 0;
  if release_valid then
    release_tag := release.entry[0];
    for k : 0 .. RELEASE_DEPTH - 2 do
      if k + 1 < release.count then
        release.entry[k] := release.entry[k + 1];
      end;
    end;
    release.count := release.count - 1;
    undefine release.entry[release.count];
  end;
  for d : device_t do
    if leaving[d] then
      if device_output[d].final then
        if release.count = RELEASE_DEPTH then
          error "release queue overflow";
        end;
        release.entry[release.count] := device_output[d].tag;
        release.count := release.count + 1;
      end;
      clear_delivery(device_output[d]);
    end;
  end;

  -- response crossbar grant, credit back to the partition
  for d : device_t do
    if voq[d].valid & !device_output[d].valid then
      device_output[d] := voq[d];
      clear_delivery(voq[d]);
      returned[d] := true;
    end;
  end;

  -- stage 2 to the VOQ: SEC-DED correction and restore
  stage2_moves := false;
  internal := false;
  if stage2.valid then
    if double_error then
      stage2_moves := true;
      if stage2.final then
        events_left := events_left - 1;
        internal := true;
        internal_tag := stage2.tag;
      end;
    else
      device := stage2.device;
      assert device = device_of(stage2.tag) "restored device differs from the request";
      if credit[device] > 0 then
        if voq[device].valid then
          error "response VOQ overrun";
        end;
        credit[device] := credit[device] - 1;
        voq[device].valid := true;
        voq[device].tag   := stage2.tag;
        voq[device].final := stage2.final;
        stage2_moves := true;
      end;
    end;
  end;
  for d : device_t do
    if returned[d] then
      credit[d] := credit[d] + 1;
    end;
  end;

  -- stage 1 to stage 2: bank read
  stage1_moves := false;
  if stage1.valid & (!stage2.valid | stage2_moves) then
    next_stage2.valid  := true;
    next_stage2.tag    := stage1.tag;
    next_stage2.final  := stage1.final;
    next_stage2.device := remap[stage1.tag];
    stage1_moves := true;
  end;
  if stage2_moves then
    clear_read(stage2);
  end;
  if stage1_moves then
    stage2 := next_stage2;
    clear_tested(stage1);
  end;

  -- stage 0 to stage 1: lane rule, drain window, test and clear
  stage0_moves := false;
  if stage0.valid then
    if stage0_dropped() then
      stage0_moves := true;
    elsif !stage1.valid then
      assert !stage0.copy "repeated response passed test and clear";
      assert !stage0.late "response from before the reset delivered";
      if stage0.final then
        outstanding[stage0.tag] := false;
      end;
      stage1.valid := true;
      stage1.tag   := stage0.tag;
      stage1.final := stage0.final;
      stage0_moves := true;
    end;
  end;
  if stage0_moves then
    clear_arrival(stage0);
  end;

  -- host to stage 0
  if answer != NO_ANSWER then
    assert !stage0.valid "host response without room";
    stage0.valid      := true;
    stage0.final      := true;
    stage0.copy       := false;
    stage0.late       := false;
    stage0.other_half := false;
    if answer = REPEAT then
      stage0.tag  := repeat.tag;
      stage0.copy := true;
      clear_tag_entry(repeat);
    elsif answer = OTHER_HALF then
      stage0.other_half := true;
      events_left := events_left - 1;
    elsif answer < FINAL_TWICE then
      t := answer - FINAL;
      stage0.tag := t;
      host[t] := NOT_HELD;
    elsif answer < NON_FINAL then
      t := answer - FINAL_TWICE;
      stage0.tag := t;
      host[t] := NOT_HELD;
      repeat.valid := true;
      repeat.tag := t;
      events_left := events_left - 1;
    elsif answer < LATE then
      t := answer - NON_FINAL;
      stage0.tag   := t;
      stage0.final := false;
      host[t] := HELD_PULLED;
      events_left := events_left - 1;
    else
      t := answer - LATE;
      stage0.tag  := t;
      stage0.late := true;
      host[t] := NOT_HELD;
    end;
  end;

  -- host takes the stamped request
  if host_output.valid then
    assert host[host_output.tag] = NOT_HELD "tag held by two requests";
    host[host_output.tag] := HELD;
    clear_tag_entry(host_output);
  end;

  -- tag pop with remap write, oldest free tag first
  pop_start   := pop.count;
  macro_start := macro_count;
  popped      := false;
  from_push   := false;
  if request then
    if fresh < TAGS then
      popped := true;
      popped_tag := fresh;
      fresh := fresh + 1;
    elsif pop.count > 0 then
      popped := true;
      popped_tag := pop.entry[0];
      drop_pop_head();
    elsif macro_count = 0 & !read_valid & push.count > 0 then
      popped := true;
      popped_tag := push.entry[0];
      from_push := true;
    end;
  end;
  if popped then
    assert popped_tag = order.entry[0] "popped tag is not the oldest free tag";
    drop_order_head();
    assert !outstanding[popped_tag] "free tag still outstanding";
    assert host[popped_tag] = NOT_HELD "tag held by two requests";
    outstanding[popped_tag] := true;
    remap[popped_tag] := device_of(popped_tag);
    host_output.valid := true;
    host_output.tag   := popped_tag;
  end;
  if from_push then
    drop_push_head(1);
  end;

  -- macro write port: oldest full word of push staging
  if own_cycle & push.count >= WORD then
    if macro_start = WORDS then
      error "free-tag macro overflow";
    end;
    for k : 0 .. WORD - 1 do
      macro[macro_write][k] := push.entry[k];
    end;
    drop_push_head(WORD);
    macro_write := (macro_write + 1) % WORDS;
    macro_count := macro_count + 1;
  end;

  -- macro read port: prefetch when pop staging has room for a word
  read_issued := false;
  if own_cycle & macro_start > 0 then
    if pop_start + (read_valid ? WORD : 0) + WORD <= POP_STAGE then
      read_issued := true;
      fetched := macro[macro_read];
      undefine macro[macro_read];
      macro_read := (macro_read + 1) % WORDS;
      macro_count := macro_count - 1;
    end;
  end;
  if read_valid then
    for k : 0 .. WORD - 1 do
      if pop.count = POP_STAGE then
        error "pop staging overflow";
      end;
      pop.entry[pop.count] := read_word[k];
      pop.count := pop.count + 1;
    end;
  end;
  read_valid := read_issued;
  undefine read_word;
  if read_issued then
    read_word := fetched;
  end;

  -- pushes: the release first, then a tag freed inside the partition
  if release_valid then
    assert !outstanding[release_tag] "released tag still outstanding";
    push_free(release_tag);
  end;
  if internal then
    push_free(internal_tag);
  end;

  parity := 1 - parity;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- The repeat of a final response follows it as soon as stage 0 has room.
function answer_allowed(answer : answer_t; double_error : boolean) : boolean;
var t     : tag_t;
    spare : boolean;
    ready : boolean;
begin
  if answer = NO_ANSWER then
    return !repeat.valid | !stage0_frees(double_error);
  end;
  if answer = REPEAT then
    return repeat.valid & stage0_frees(double_error);
  end;
  if repeat.valid then
    return false;
  end;
  spare := events_left > ((double_error & stage2.final) ? 1 : 0);
  if answer = OTHER_HALF then
    ready := !drain & spare;
  elsif answer < FINAL_TWICE then
    t := answer - FINAL;
    ready := host[t] = HELD | host[t] = HELD_PULLED;
  elsif answer < NON_FINAL then
    t := answer - FINAL_TWICE;
    ready := (host[t] = HELD | host[t] = HELD_PULLED) & spare;
  elsif answer < LATE then
    t := answer - NON_FINAL;
    ready := host[t] = HELD & spare;
  else
    t := answer - LATE;
    ready := host[t] = HELD_LATE;
  end;
  return ready & stage0_frees(double_error);
end;

startstate "after reset and drain window"
begin
  reset_unit();
  resets_left := 1;
  events_left := EVENTS;
  drain := false;
  for t : tag_t do
    host[t] := NOT_HELD;
  end;
end;

-- A double error on the non-final response costs no event, because the run
-- has at most one non-final response anyway.
ruleset accept : 0 .. ACCEPT_MASKS - 1; double_error : boolean;
        request : boolean; answer : answer_t do
  rule "clock"
    (double_error -> (stage2.valid & (events_left > 0 | !stage2.final)))
    & (request -> !drain)
    & (forall d : device_t do accepts(accept, d) -> device_output[d].valid end)
    & answer_allowed(answer, double_error)
  ==>
  begin
    cycle(accept, double_error, request, answer);
  end;
end;

-- Requests in flight are lost, and the host keeps answering them late.
rule "reset"
  resets_left > 0
==>
begin
  reset_unit();
  resets_left := 0;
  drain := true;
  for t : tag_t do
    if host[t] = HELD | host[t] = HELD_PULLED then
      host[t] := HELD_LATE;
    end;
  end;
end;

-- The window outlasts the longest host turnaround.
rule "drain window ends"
  drain
  & (forall t : tag_t do host[t] != HELD_LATE end)
  & !(stage0.valid & stage0.late)
==>
begin
  drain := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tag ownership"
  ownership_holds();

invariant "host holds only outstanding tags"
  forall t : tag_t do
    ((host[t] = HELD | host[t] = HELD_PULLED) -> outstanding[t])
    & ((host_output.valid & host_output.tag = t) -> (outstanding[t] & host[t] = NOT_HELD))
  end;

invariant "free order matches the free structures"
  order.count = (TAGS - fresh) + push.count + pop.count + macro_count * WORD
                + (read_valid ? WORD : 0);

invariant "response credits"
  forall d : device_t do
    credit[d] + (voq[d].valid ? 1 : 0) = VOQ_DEPTH
  end;

liveness "every tag returns to the free list"
  !drain & order.count = TAGS
  & forall t : tag_t do host[t] = NOT_HELD end;
