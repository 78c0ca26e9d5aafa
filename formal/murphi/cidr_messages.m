-- ============================================================================
-- cidr_messages.m  Tag life cycle, credits, reset and BIST messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  DEVICES       : 2;
  LANES         : 2;
  TAGS          : 2;    -- tags of one half
  CQIDS         : 1;    -- CQIDs one device keeps in flight
  -- The region, input queue and VOQ records hold one entry each, so these
  -- three depths stay at 1.
  REGION_DEPTH  : 1;
  INPUT_DEPTH   : 1;
  VOQ_DEPTH     : 1;
  RELEASE_DEPTH : DEVICES * VOQ_DEPTH;    -- the VOQ head stands for the output register
  FAULTS        : 1;    -- host copies and double-bit errors a run

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  device_t  : scalarset (DEVICES);
  lane_t    : 0 .. LANES - 1;
  index_t   : 0 .. TAGS - 1;
  cqid_t    : 0 .. CQIDS - 1;

  phase_t       : enum { RUN, RESET, DRAIN };
  cqid_state_t  : enum { CQID_FREE, CQID_WAIT, CQID_PULLED, CQID_LOST };
  host_state_t  : enum { NOT_HELD, HELD, HELD_PULLED, HELD_LATE };
  software_t    : enum { LOAD_MAP, ENABLE, RUNNING };
  status_read_t : enum { NOT_WANTED, WANTED, DONE };
  ahb_t         : enum { AHB_IDLE, AHB_BUSY, AHB_CAUGHT };
  operation_t   : enum { WRITE_MAP, WRITE_ENABLE, READ_STATUS };

  origin_t : record
    device : device_t;
    cqid   : cqid_t;
  end;

  region_entry_t : record
    valid : boolean;
    cqid  : cqid_t;
  end;

  request_t : record
    valid  : boolean;
    origin : origin_t;
  end;

  tag_entry_t : record
    valid : boolean;
    index : index_t;
  end;

  -- copy: a duplicate or wrong-lane copy, late: answer to a request from before a reset
  host_response_t : record
    valid  : boolean;
    half   : lane_t;
    index  : index_t;
    final  : boolean;
    copy   : boolean;
    late   : boolean;
    origin : origin_t;
  end;

  delivery_t : record
    valid  : boolean;
    index  : index_t;
    final  : boolean;
    origin : origin_t;
  end;

  free_list_t : record
    count : 0 .. TAGS;
    entry : array [0 .. TAGS - 1] of index_t;
  end;

  release_queue_t : record
    count : 0 .. RELEASE_DEPTH;
    entry : array [0 .. RELEASE_DEPTH - 1] of index_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- reset, BIST and the register bus
  phase           : phase_t;
  sticky          : boolean;
  resets_left     : 0 .. 1;
  bist_left       : 0 .. 1;
  faults_left     : 0 .. FAULTS;
  software        : software_t;
  status_read     : status_read_t;
  ahb             : ahb_t;
  ahb_operation   : operation_t;
  map_loaded      : boolean;
  traffic_enable  : boolean;
  credits_started : boolean;

  -- devices
  device_credit   : array [device_t] of array [lane_t] of 0 .. 2 * REGION_DEPTH;
  cqid_state      : array [device_t] of array [cqid_t] of cqid_state_t;
  device_cleared  : array [device_t] of boolean;

  -- top
  credit_clear    : array [device_t] of boolean;
  pending         : array [device_t] of array [lane_t] of 0 .. REGION_DEPTH;
  region          : array [device_t] of array [lane_t] of region_entry_t;
  input_credit    : array [lane_t] of 0 .. INPUT_DEPTH;
  response_credit : array [lane_t] of array [device_t] of 0 .. VOQ_DEPTH;
  voq             : array [lane_t] of array [device_t] of delivery_t;
  release         : array [lane_t] of release_queue_t;

  -- partition
  input_queue     : array [lane_t] of request_t;
  fresh           : array [lane_t] of 0 .. TAGS;
  free_list       : array [lane_t] of free_list_t;
  outstanding     : array [lane_t] of array [index_t] of boolean;
  remap           : array [lane_t] of array [index_t] of origin_t;
  host_response   : array [lane_t] of host_response_t;

  -- host
  host            : array [lane_t] of array [index_t] of host_state_t;
  host_origin     : array [lane_t] of array [index_t] of origin_t;
  repeat          : tag_entry_t;
  repeat_half     : lane_t;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function in_free_list(l : lane_t; i : index_t) : 0 .. TAGS;
var n : 0 .. TAGS;
begin
  n := 0;
  if i >= fresh[l] then
    n := n + 1;
  end;
  for k : 0 .. TAGS - 1 do
    if k < free_list[l].count & free_list[l].entry[k] = i then
      n := n + 1;
    end;
  end;
  return n;
end;

-- final responses past test and clear, not yet back in the free list
function in_flight(l : lane_t; i : index_t) : 0 .. DEVICES + RELEASE_DEPTH;
var n : 0 .. DEVICES + RELEASE_DEPTH;
begin
  n := 0;
  for d : device_t do
    if voq[l][d].valid & voq[l][d].final & voq[l][d].index = i then
      n := n + 1;
    end;
  end;
  for k : 0 .. RELEASE_DEPTH - 1 do
    if k < release[l].count & release[l].entry[k] = i then
      n := n + 1;
    end;
  end;
  return n;
end;

function response_pending(d : device_t; c : cqid_t) : boolean;
begin
  return exists l : lane_t do
           voq[l][d].valid & voq[l][d].origin.cqid = c
         end;
end;

function next_tag(l : lane_t) : index_t;
begin
  if fresh[l] < TAGS then
    return fresh[l];
  end;
  return free_list[l].entry[0];
end;

function copy_waiting(l : lane_t; i : index_t) : boolean;
begin
  return (repeat.valid & repeat_half = l & repeat.index = i)
         | exists lane : lane_t do
             host_response[lane].valid & host_response[lane].copy
             & host_response[lane].half = l & host_response[lane].index = i
           end;
end;

procedure push_free(l : lane_t; i : index_t);
begin
  assert in_free_list(l, i) = 0 "tag freed twice";
  undefine remap[l][i];
  free_list[l].entry[free_list[l].count] := i;
  free_list[l].count := free_list[l].count + 1;
end;

procedure pop_free(l : lane_t; var i : index_t);
begin
  if fresh[l] < TAGS then
    i := fresh[l];
    fresh[l] := fresh[l] + 1;
  else
    i := free_list[l].entry[0];
    for k : 0 .. TAGS - 2 do
      if k + 1 < free_list[l].count then
        free_list[l].entry[k] := free_list[l].entry[k + 1];
      end;
    end;
    free_list[l].count := free_list[l].count - 1;
    undefine free_list[l].entry[free_list[l].count];
  end;
end;

procedure push_release(l : lane_t; i : index_t);
begin
  if release[l].count = RELEASE_DEPTH then
    error "release queue overflow";
  end;
  release[l].entry[release[l].count] := i;
  release[l].count := release[l].count + 1;
end;

procedure clear_unit();
begin
  for d : device_t do
    for l : lane_t do
      pending[d][l] := 0;
      undefine region[d][l];
      region[d][l].valid := false;
    end;
  end;
  for l : lane_t do
    input_credit[l] := INPUT_DEPTH;
    undefine input_queue[l];
    input_queue[l].valid := false;
    fresh[l] := 0;
    undefine free_list[l];
    free_list[l].count := 0;
    undefine release[l];
    release[l].count := 0;
    undefine host_response[l];
    host_response[l].valid := false;
    for d : device_t do
      response_credit[l][d] := VOQ_DEPTH;
      undefine voq[l][d];
      voq[l][d].valid := false;
    end;
    for i : index_t do
      outstanding[l][i] := false;
      undefine remap[l][i];
    end;
  end;
  sticky          := false;
  map_loaded      := false;
  traffic_enable  := false;
  credits_started := false;
  for d : device_t do
    credit_clear[d] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start after power-up
-- ----------------------------------------------------------------------------

startstate "power up"
begin
  clear_unit();
  phase       := RUN;
  resets_left := 1;
  bist_left   := 1;
  faults_left := FAULTS;
  undefine repeat;
  repeat.valid := false;
  undefine repeat_half;
  software    := LOAD_MAP;
  status_read := NOT_WANTED;
  ahb         := AHB_IDLE;
  undefine ahb_operation;
  for d : device_t do
    device_cleared[d] := true;
    for l : lane_t do
      device_credit[d][l] := 0;
    end;
    for c : cqid_t do
      cqid_state[d][c] := CQID_FREE;
    end;
  end;
  for l : lane_t do
    for i : index_t do
      host[l][i] := NOT_HELD;
      undefine host_origin[l][i];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Devices
-- ----------------------------------------------------------------------------

-- Requests sent in reset, during BIST or while credit_clear is high are lost.
ruleset d : device_t; l : lane_t; c : cqid_t do
  rule "device sends a request"
    device_credit[d][l] > 0 & cqid_state[d][c] = CQID_FREE
  ==>
  begin
    device_credit[d][l] := device_credit[d][l] - 1;
    cqid_state[d][c] := CQID_WAIT;
    if phase != RESET & !sticky & !credit_clear[d] then
      if region[d][l].valid then
        error "device request into a full region";
      end;
      region[d][l].valid := true;
      region[d][l].cqid  := c;
    end;
  end;
end;

ruleset d : device_t do
  rule "device clears its credits"
    credit_clear[d] & !device_cleared[d]
  ==>
  begin
    for l : lane_t do
      device_credit[d][l] := 0;
    end;
    for c : cqid_t do
      cqid_state[d][c] := CQID_FREE;
    end;
    device_cleared[d] := true;
  end;
end;

ruleset d : device_t; l : lane_t do
  rule "device takes a response"
    voq[l][d].valid & !sticky
  ==>
  var c : cqid_t;
  begin
    assert voq[l][d].origin.device = d "response routed to the wrong device";
    c := voq[l][d].origin.cqid;
    if voq[l][d].final then
      if cqid_state[d][c] != CQID_WAIT & cqid_state[d][c] != CQID_PULLED then
        error "final response for a CQID the device does not expect";
      end;
      cqid_state[d][c] := CQID_FREE;
      push_release(l, voq[l][d].index);
    else
      if cqid_state[d][c] = CQID_WAIT then
        cqid_state[d][c] := CQID_PULLED;
      elsif cqid_state[d][c] != CQID_LOST then
        error "non-final response for a CQID the device does not expect";
      end;
    end;
    undefine voq[l][d];
    voq[l][d].valid := false;
    response_credit[l][d] := response_credit[l][d] + 1;
  end;
end;

-- The final response was dropped for a double-bit error, so the device times out.
ruleset d : device_t; c : cqid_t do
  rule "device times out a lost request"
    cqid_state[d][c] = CQID_LOST & !response_pending(d, c)
  ==>
  begin
    cqid_state[d][c] := CQID_FREE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Top: credits and request crossbar
-- ----------------------------------------------------------------------------

rule "first credits released"
  phase = RUN & traffic_enable & !credits_started & !sticky
==>
begin
  for d : device_t do
    for l : lane_t do
      pending[d][l] := REGION_DEPTH;
    end;
  end;
  credits_started := true;
end;

-- The drain window is longer than a device needs to react to credit_clear.
ruleset d : device_t; l : lane_t do
  rule "credit pulse"
    pending[d][l] > 0 & phase = RUN & !sticky & (!credit_clear[d] | device_cleared[d])
  ==>
  begin
    pending[d][l] := pending[d][l] - 1;
    device_credit[d][l] := device_credit[d][l] + 1;
    credit_clear[d] := false;
  end;
end;

ruleset d : device_t; l : lane_t do
  rule "request crossbar grant"
    region[d][l].valid & input_credit[l] > 0 & !sticky
  ==>
  begin
    if input_queue[l].valid then
      error "partition input queue overrun";
    end;
    input_credit[l] := input_credit[l] - 1;
    input_queue[l].valid := true;
    input_queue[l].origin.device := d;
    input_queue[l].origin.cqid := region[d][l].cqid;
    undefine region[d][l];
    region[d][l].valid := false;
    device_credit[d][l] := device_credit[d][l] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition: tag issue
-- ----------------------------------------------------------------------------

-- A repeated response reaches test and clear one cycle after the original,
-- long before its tag can be issued again, so issue waits for it here.
ruleset l : lane_t do
  rule "tag issue"
    input_queue[l].valid & !sticky
    & (fresh[l] < TAGS | free_list[l].count > 0)
    & !copy_waiting(l, next_tag(l))
  ==>
  var i : index_t;
  begin
    if !map_loaded then
      error "request reached the cache ID map before software loaded it";
    end;
    pop_free(l, i);
    assert !outstanding[l][i] "free tag still outstanding";
    assert host[l][i] = NOT_HELD "tag held by two requests";
    outstanding[l][i] := true;
    remap[l][i] := input_queue[l].origin;
    host[l][i] := HELD;
    host_origin[l][i] := input_queue[l].origin;
    undefine input_queue[l];
    input_queue[l].valid := false;
    input_credit[l] := input_credit[l] + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset l : lane_t; i : index_t; final : boolean do
  rule "host answers"
    (host[l][i] = HELD | (final & host[l][i] = HELD_PULLED))
    & !host_response[l].valid & phase != RESET & !sticky
  ==>
  begin
    host_response[l].valid  := true;
    host_response[l].half   := l;
    host_response[l].index  := i;
    host_response[l].final  := final;
    host_response[l].copy   := false;
    host_response[l].late   := false;
    host_response[l].origin := host_origin[l][i];
    if final then
      host[l][i] := NOT_HELD;
      undefine host_origin[l][i];
    else
      host[l][i] := HELD_PULLED;
    end;
  end;
end;

-- fault: final response sent twice
ruleset l : lane_t; i : index_t do
  rule "host answers twice"
    (host[l][i] = HELD | host[l][i] = HELD_PULLED)
    & !host_response[l].valid & phase != RESET & !sticky & faults_left > 0
  ==>
  begin
    host_response[l].valid  := true;
    host_response[l].half   := l;
    host_response[l].index  := i;
    host_response[l].final  := true;
    host_response[l].copy   := false;
    host_response[l].late   := false;
    host_response[l].origin := host_origin[l][i];
    host[l][i] := NOT_HELD;
    undefine host_origin[l][i];
    repeat.valid := true;
    repeat.index := i;
    repeat_half  := l;
    faults_left  := faults_left - 1;
  end;
end;

-- A host never repeats a response after its tag was issued again.
ruleset lane : lane_t do
  rule "host sends the repeated response"
    repeat.valid & !host_response[lane].valid & phase != RESET & !sticky
  ==>
  begin
    undefine host_response[lane];
    host_response[lane].valid := true;
    host_response[lane].half  := repeat_half;
    host_response[lane].index := repeat.index;
    host_response[lane].final := true;
    host_response[lane].copy  := true;
    host_response[lane].late  := false;
    undefine repeat;
    repeat.valid := false;
    undefine repeat_half;
  end;
end;

-- fault: copy on the other half's lane
ruleset l : lane_t; i : index_t do
  rule "host answers on the wrong lane"
    (host[l][i] = HELD | host[l][i] = HELD_PULLED)
    & !host_response[1 - l].valid & phase != RESET & !sticky & faults_left > 0
  ==>
  begin
    undefine host_response[1 - l];
    host_response[1 - l].valid := true;
    host_response[1 - l].half  := l;
    host_response[1 - l].index := i;
    host_response[1 - l].final := true;
    host_response[1 - l].copy  := true;
    host_response[1 - l].late  := false;
    faults_left := faults_left - 1;
  end;
end;

ruleset l : lane_t; i : index_t do
  rule "host answers a request from before the reset"
    host[l][i] = HELD_LATE & !host_response[l].valid & phase != RESET & !sticky
  ==>
  begin
    host_response[l].valid  := true;
    host_response[l].half   := l;
    host_response[l].index  := i;
    host_response[l].final  := true;
    host_response[l].copy   := false;
    host_response[l].late   := true;
    host_response[l].origin := host_origin[l][i];
    host[l][i] := NOT_HELD;
    undefine host_origin[l][i];
  end;
end;

-- ----------------------------------------------------------------------------
-- Partition: response path
-- ----------------------------------------------------------------------------

function response_dropped(l : lane_t) : boolean;
begin
  return phase = DRAIN
         | host_response[l].half != l
         | !outstanding[l][host_response[l].index];
end;

ruleset l : lane_t; double_error : boolean do
  rule "response path"
    host_response[l].valid & !sticky
    & (response_dropped(l) -> !double_error)
    & (double_error -> faults_left > 0)
    & (!response_dropped(l) & !double_error
       -> response_credit[l][remap[l][host_response[l].index].device] > 0)
  ==>
  var i : index_t;
      o : origin_t;
  begin
    i := host_response[l].index;
    if !response_dropped(l) then
      assert !host_response[l].copy "duplicate or wrong-lane response delivered";
      assert !host_response[l].late "response from before the reset delivered";
      o := remap[l][i];
      assert o = host_response[l].origin "restored CQID or device differs from the request";
      if host_response[l].final then
        outstanding[l][i] := false;
      end;
      if double_error then
        faults_left := faults_left - 1;
        if host_response[l].final then
          push_free(l, i);
          cqid_state[o.device][o.cqid] := CQID_LOST;
        end;
      else
        if voq[l][o.device].valid then
          error "response VOQ overrun";
        end;
        response_credit[l][o.device] := response_credit[l][o.device] - 1;
        voq[l][o.device].valid  := true;
        voq[l][o.device].index  := i;
        voq[l][o.device].final  := host_response[l].final;
        voq[l][o.device].origin := o;
      end;
    end;
    undefine host_response[l];
    host_response[l].valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Top: release merge
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
  rule "tag release"
    release[l].count > 0 & !sticky
  ==>
  var i : index_t;
  begin
    i := release[l].entry[0];
    for k : 0 .. RELEASE_DEPTH - 2 do
      if k + 1 < release[l].count then
        release[l].entry[k] := release[l].entry[k + 1];
      end;
    end;
    release[l].count := release[l].count - 1;
    undefine release[l].entry[release[l].count];
    assert !outstanding[l][i] "released tag still outstanding";
    push_free(l, i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset of the unit alone
-- ----------------------------------------------------------------------------

-- After BIST the system resets the unit only once software has read the status.
rule "reset asserted"
  resets_left > 0 & phase != RESET & (!sticky | status_read = DONE)
==>
begin
  clear_unit();
  phase       := RESET;
  resets_left := 0;

  -- software restarts bring-up
  software    := LOAD_MAP;
  status_read := NOT_WANTED;
  undefine repeat;
  repeat.valid := false;
  undefine repeat_half;
  if ahb = AHB_BUSY then
    ahb := AHB_CAUGHT;
  end;

  -- devices and host keep their state
  for d : device_t do
    device_cleared[d] := false;
  end;
  for l : lane_t do
    for i : index_t do
      if host[l][i] = HELD | host[l][i] = HELD_PULLED then
        host[l][i] := HELD_LATE;
      end;
    end;
  end;
end;

rule "reset released"
  phase = RESET
==>
begin
  phase := DRAIN;
end;

-- The window outlasts the longest turnaround, so every late answer falls in it.
rule "drain window ends"
  phase = DRAIN
  & forall l : lane_t do
      (forall i : index_t do host[l][i] != HELD_LATE end)
      & !(host_response[l].valid & host_response[l].late)
    end
==>
begin
  phase := RUN;
end;

-- ----------------------------------------------------------------------------
-- BIST and the register bus
-- ----------------------------------------------------------------------------

-- March data overwrites the free lists, the remap entries and the buffered
-- requests. Flops keep their values.
rule "BIST starts"
  bist_left > 0 & resets_left > 0 & !sticky & phase = RUN
==>
begin
  sticky      := true;
  status_read := WANTED;
  bist_left   := 0;
  for l : lane_t do
    for k : 0 .. TAGS - 1 do
      if k < free_list[l].count then
        free_list[l].entry[k] := 0;
      end;
    end;
    for i : index_t do
      undefine remap[l][i];
    end;
  end;
  for d : device_t do
    for l : lane_t do
      if region[d][l].valid then
        region[d][l].cqid := 0;
      end;
    end;
  end;
end;

rule "software starts a transfer"
  ahb = AHB_IDLE & (status_read = WANTED | software != RUNNING)
==>
begin
  if status_read = WANTED then
    ahb_operation := READ_STATUS;
  elsif software = LOAD_MAP then
    ahb_operation := WRITE_MAP;
  else
    ahb_operation := WRITE_ENABLE;
  end;
  if phase = RESET then
    ahb := AHB_CAUGHT;
  else
    ahb := AHB_BUSY;
  end;
end;

rule "register slave answers OKAY"
  ahb = AHB_BUSY & phase != RESET
==>
begin
  switch ahb_operation
  case WRITE_MAP:
    map_loaded := true;
    software := ENABLE;
  case WRITE_ENABLE:
    traffic_enable := true;
    software := RUNNING;
  case READ_STATUS:
    status_read := DONE;
  end;
  ahb := AHB_IDLE;
  undefine ahb_operation;
end;

-- A transfer taken in reset ends with ERROR and writes nothing.
rule "register slave answers ERROR"
  ahb = AHB_CAUGHT & phase != RESET
==>
begin
  ahb := AHB_IDLE;
  undefine ahb_operation;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tag ownership"
  !sticky ->
  forall l : lane_t do
    forall i : index_t do
      in_free_list(l, i) + (outstanding[l][i] ? 1 : 0) + in_flight(l, i) = 1
    end
  end;

invariant "host holds only outstanding tags"
  !sticky ->
  forall l : lane_t do
    forall i : index_t do
      (host[l][i] = HELD | host[l][i] = HELD_PULLED) -> outstanding[l][i]
    end
  end;

invariant "device credits match free region entries"
  forall d : device_t do
    forall l : lane_t do
      (!sticky & !credit_clear[d])
      -> device_credit[d][l] + pending[d][l] + (region[d][l].valid ? 1 : 0) = REGION_DEPTH
    end
  end;

invariant "request credits"
  forall l : lane_t do
    input_credit[l] + (input_queue[l].valid ? 1 : 0) = INPUT_DEPTH
  end;

invariant "response credits"
  forall l : lane_t do
    forall d : device_t do
      response_credit[l][d] + (voq[l][d].valid ? 1 : 0) = VOQ_DEPTH
    end
  end;

invariant "traffic enabled only with a loaded map"
  traffic_enable -> map_loaded;

liveness "every request completes and bring-up ends"
  phase = RUN & ahb = AHB_IDLE & software = RUNNING & status_read != WANTED
  & forall d : device_t do
      forall c : cqid_t do cqid_state[d][c] = CQID_FREE end
    end;
