-- ============================================================================
-- fhc_slice_pipeline.m
-- Slice pipeline and miss tracker, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Configuration
-- ============================================================================

const
  FINGERPRINTS        : 2;
  WAYS                : 2;
  REQUESTS            : 3;
  TRACKER_DEPTH       : 2;
  LOOKUP_THRESHOLD    : 0;
  RESULT_DEPTH        : 2;
  DISPATCH_DEPTH      : 1;
  SPONTANEOUS_LIMIT   : 1;
  HOLD_LIMIT          : 0;
  OPEN_HOLD_LIMIT     : 2;
  ERROR_LIMIT         : 0;
  IDLE_SLOTS          : 2;
  RELEASE_GUARD       : true;
  FORWARDING          : true;
  ERASE_CANCEL        : true;
  STAGES              : 5;
  LOG_LENGTH          : SPONTANEOUS_LIMIT + REQUESTS + HOLD_LIMIT + ERROR_LIMIT;
  ERROR_CHOICES       : 3 * WAYS * ERROR_LIMIT;

-- ============================================================================
-- Types
-- ============================================================================

type
  fingerprint_t : 0..FINGERPRINTS-1;
  request_t     : 0..REQUESTS-1;
  entry_t       : 0..TRACKER_DEPTH-1;
  way_t         : 0..WAYS-1;
  stage_t       : 0..STAGES-1;
  sequence_t    : 0..LOG_LENGTH-1;
  log_count_t   : 0..LOG_LENGTH;

  command_kind_t : enum {
    HANDLE_FILL,
    HANDLE_STALE,
    HANDLE_INVALIDATE,
    HANDLE_INVALIDATE_HOLD,
    HANDLE_FLUSH
  };

  status_t       : enum { OK, STALE, ECC };
  op_kind_t      : enum { BUBBLE, LOOKUP, UPDATE, SCRUB, CLEAR_WAY, ERASE };
  tag_error_t    : enum { CLEAN, SINGLE, DOUBLE };

  op_t : record
    kind        : op_kind_t;
    request     : request_t;
    fingerprint : fingerprint_t;
    command     : command_kind_t;
    sequence    : sequence_t;
    target_way  : way_t;
    -- S1 tag read, after correction
    hit         : boolean;
    hit_way     : way_t;
    free_way    : way_t;
    any_free    : boolean;
    target_bad  : boolean;
    error_kind  : tag_error_t;
    error_way   : way_t;
    error_seen  : boolean;
    -- S2 tracker compare
    match       : array [entry_t] of boolean;
    -- S3 outcome
    parked      : boolean;
    overwritten : boolean;
    status      : status_t;
    data_owner  : fingerprint_t;
    data_version: sequence_t;
  end;

  way_record_t : record
    valid       : boolean;
    tag         : fingerprint_t;
    tag_error   : tag_error_t;
    data_owner  : fingerprint_t;
    data_version: sequence_t;
    data_error  : boolean;
  end;

  entry_state_t : enum { FREE, MISS, WAIT, HELD, RELEASED };

  entry_record_t : record
    state          : entry_state_t;
    fingerprint    : fingerprint_t;
    request        : request_t;
    notice_pending : boolean;
  end;

  result_record_t : record
    request     : request_t;
    status      : status_t;
    data_owner  : fingerprint_t;
    data_version: sequence_t;
  end;

  internal_record_t : record
    kind        : op_kind_t;
    way         : way_t;
  end;

  request_phase_t : enum { IDLE, DISPATCHED, INSIDE, PARKED, QUEUED, ANSWERED };

  request_record_t : record
    phase         : request_phase_t;
    fingerprint   : fingerprint_t;
    accepted_at   : log_count_t;
    snapshot_hit  : boolean;
    snapshot      : sequence_t;
    may_miss      : boolean;
  end;

  command_t : record
    kind        : command_kind_t;
    fingerprint : fingerprint_t;
    sequence    : sequence_t;
  end;

  log_record_t : record
    kind        : command_kind_t;
    fingerprint : fingerprint_t;
  end;

  -- firmware action offered at one clock edge
  action_kind_t : enum { NO_ACTION, ANSWER_FILL, ANSWER_STALE, SEND_FILL, SEND_INVALIDATE, SEND_HOLD, SEND_FLUSH };

-- ============================================================================
-- State
-- ============================================================================

var
  -- slice
  stage            : array [stage_t] of op_t;
  ways             : array [way_t] of way_record_t;
  plru_victim      : way_t;
  tracker          : array [entry_t] of entry_record_t;
  release_active   : boolean;
  release_status   : status_t;
  release_owner    : fingerprint_t;
  release_version  : sequence_t;
  result_queue     : array [0..RESULT_DEPTH-1] of result_record_t;
  result_count     : 0..RESULT_DEPTH;
  idle_slots       : 0..IDLE_SLOTS;
  internal_pending : boolean;
  internal         : internal_record_t;

  -- dispatch side
  requests         : array [request_t] of request_record_t;
  dispatch_queue   : array [0..DISPATCH_DEPTH-1] of request_t;
  dispatch_count   : 0..DISPATCH_DEPTH;
  lookup_valid     : boolean;

  -- fill router side, one command at the update port
  update_valid     : boolean;
  update           : command_t;

  -- firmware
  owed             : array [fingerprint_t] of boolean;
  open_holds       : array [fingerprint_t] of 0..HOLD_LIMIT;
  spontaneous_sent : 0..SPONTANEOUS_LIMIT;
  holds_sent       : 0..HOLD_LIMIT;
  errors_injected  : 0..ERROR_LIMIT;

  -- order checks
  command_log      : array [sequence_t] of log_record_t;
  log_count        : log_count_t;
  reference        : array [way_t] of way_record_t;
  reference_victim : way_t;
  finished         : boolean;
  written          : array [way_t] of boolean;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure clear_entry(e : entry_t);
begin
  undefine tracker[e];
  tracker[e].state := FREE;
  tracker[e].notice_pending := false;
end;

procedure clear_way(var target : way_record_t);
begin
  undefine target;
  target.valid := false;
  target.tag_error := CLEAN;
  target.data_error := false;
end;

function free_entries() : 0..TRACKER_DEPTH;
var count : 0..TRACKER_DEPTH;
begin
  count := 0;
  for e : entry_t do
    if tracker[e].state = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function released_entries() : 0..TRACKER_DEPTH;
var count : 0..TRACKER_DEPTH;
begin
  count := 0;
  for e : entry_t do
    if tracker[e].state = RELEASED then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Lookups and holds that have not reached S3 still own a reservation
function reservations() : 0..STAGES;
var count : 0..STAGES;
begin
  count := 0;
  for s : 0..2 do
    if stage[s].kind = LOOKUP
       | (stage[s].kind = UPDATE & stage[s].command = HANDLE_INVALIDATE_HOLD) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Registered free count of the tracker, net of work in flight
function free_count() : 0..TRACKER_DEPTH;
begin
  assert free_entries() >= reservations() "more reservations than free entries";
  return free_entries() - reservations();
end;

-- Lookups that may still need a result queue slot
function lookups_in_flight() : 0..STAGES;
var count : 0..STAGES;
begin
  count := 0;
  for s : stage_t do
    if stage[s].kind = LOOKUP then
      if isundefined(stage[s].parked) then
        count := count + 1;
      elsif !stage[s].parked then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function release_in_flight() : boolean;
begin
  for s : 0..2 do
    if stage[s].kind = UPDATE
       & (stage[s].command = HANDLE_FILL | stage[s].command = HANDLE_STALE) then
      return true;
    endif;
  endfor;
  return false;
end;

function open_hold_total() : 0..FINGERPRINTS * HOLD_LIMIT;
var count : 0..FINGERPRINTS * HOLD_LIMIT;
begin
  count := 0;
  for f : fingerprint_t do
    count := count + open_holds[f];
  endfor;
  return count;
end;

-- Way rule of a fill, on a set that is known exactly
function fill_way_of(set : array [way_t] of way_record_t; victim : way_t; f : fingerprint_t) : way_t;
begin
  for w : way_t do
    if set[w].valid & set[w].tag = f then
      return w;
    endif;
  endfor;
  for w : way_t do
    if !set[w].valid then
      return w;
    endif;
  endfor;
  return victim;
end;

function other_way(w : way_t) : way_t;
begin
  if WAYS = 1 then
    return w;
  endif;
  return (w + 1) % WAYS;
end;

-- Requests not yet looked up may miss once their entry has left the cache
procedure reference_removed(f : fingerprint_t);
begin
  for r : request_t do
    if (requests[r].phase = DISPATCHED | requests[r].phase = INSIDE)
       & requests[r].fingerprint = f then
      requests[r].may_miss := true;
    endif;
  endfor;
end;

-- An internal clear of a word that no accepted command has replaced yet
procedure internal_removed(f : fingerprint_t; v : sequence_t);
begin
  for w : way_t do
    if reference[w].valid & reference[w].tag = f & reference[w].data_version = v then
      clear_way(reference[w]);
    endif;
  endfor;
  reference_removed(f);
end;

-- Reference cache, updated when the fill port accepts a command
procedure reference_apply(c : command_t);
var w : way_t;
begin
  switch c.kind
  case HANDLE_FILL:
    w := fill_way_of(reference, reference_victim, c.fingerprint);
    if reference[w].valid & reference[w].tag != c.fingerprint then
      reference_removed(reference[w].tag);
    endif;
    reference[w].valid := true;
    reference[w].tag := c.fingerprint;
    reference[w].data_version := c.sequence;
    reference_victim := other_way(w);
  case HANDLE_INVALIDATE, HANDLE_INVALIDATE_HOLD:
    for v : way_t do
      if reference[v].valid & reference[v].tag = c.fingerprint then
        clear_way(reference[v]);
      endif;
    endfor;
    reference_removed(c.fingerprint);
  case HANDLE_FLUSH:
    for v : way_t do
      clear_way(reference[v]);
    endfor;
    for f : fingerprint_t do
      reference_removed(f);
    endfor;
  else
  endswitch;
end;

function answer_allowed(r : request_t; s : status_t; owner : fingerprint_t; v : sequence_t) : boolean;
begin
  if s = ECC then
    return true;
  endif;
  if owner != requests[r].fingerprint then
    return false;
  endif;
  if v >= requests[r].accepted_at then
    if s = OK then
      return command_log[v].kind = HANDLE_FILL & command_log[v].fingerprint = owner;
    else
      return command_log[v].kind = HANDLE_STALE & command_log[v].fingerprint = owner;
    endif;
  endif;
  return s = OK & requests[r].snapshot_hit & requests[r].snapshot = v;
end;

procedure enqueue_result(r : request_t; s : status_t; owner : fingerprint_t; v : sequence_t);
begin
  assert result_count < RESULT_DEPTH "result queue overflow";
  result_queue[result_count].request := r;
  result_queue[result_count].status := s;
  if s = ECC then
    undefine result_queue[result_count].data_owner;
    undefine result_queue[result_count].data_version;
  else
    result_queue[result_count].data_owner := owner;
    result_queue[result_count].data_version := v;
  endif;
  result_count := result_count + 1;
  requests[r].phase := QUEUED;
end;

procedure queue_internal(k : op_kind_t; w : way_t);
begin
  if !internal_pending then
    internal_pending := true;
    internal.kind := k;
    internal.way := w;
  endif;
end;

-- ============================================================================
-- Stage work
-- ============================================================================

-- S1: tag words read at the edge that closes S0
procedure tag_read(var op : op_t);
var f : fingerprint_t;
begin
  op.hit := false;
  op.any_free := false;
  op.error_kind := CLEAN;
  op.error_seen := false;
  for w : way_t do
    if ways[w].tag_error != CLEAN & op.error_kind = CLEAN then
      op.error_kind := ways[w].tag_error;
      op.error_way := w;
    endif;
    if ways[w].tag_error = DOUBLE then
      op.error_seen := true;
    endif;
  endfor;

  if op.kind = SCRUB | op.kind = CLEAR_WAY | op.kind = ERASE then
    op.target_bad := (op.kind = SCRUB & ways[op.target_way].tag_error = SINGLE)
                     | (op.kind = CLEAR_WAY & ways[op.target_way].tag_error = DOUBLE);
    return;
  endif;

  if op.kind = UPDATE & op.command = HANDLE_FLUSH then
    return;
  endif;

  f := op.fingerprint;
  for w : way_t do
    if ways[w].tag_error != DOUBLE & ways[w].valid & ways[w].tag = f then
      op.hit := true;
      op.hit_way := w;
    endif;
  endfor;
  for w : way_t do
    if !op.any_free & (ways[w].tag_error = DOUBLE | !ways[w].valid) then
      op.any_free := true;
      op.free_way := w;
    endif;
  endfor;
end;

function live_match(f : fingerprint_t; e : entry_t) : boolean;
begin
  return tracker[e].state != FREE & tracker[e].fingerprint = f;
end;

-- S2: fingerprint compare with the tracker as it stood before this edge
procedure tracker_compare(var op : op_t);
begin
  for e : entry_t do
    op.match[e] := live_match(op.fingerprint, e);
  endfor;
end;

-- S3 of a lookup
procedure lookup_s3(var op : op_t);
var owner : boolean;
    found : boolean;
begin
  op.parked := false;
  op.overwritten := false;
  if op.hit then
    op.status := OK;
    op.data_owner := ways[op.hit_way].data_owner;
    op.data_version := ways[op.hit_way].data_version;
    if ways[op.hit_way].data_error then
      op.status := ECC;
    endif;
    plru_victim := other_way(op.hit_way);
    return;
  endif;

  assert requests[op.request].may_miss | op.error_seen
    "lookup missed an entry that a command before it had filled";

  owner := false;
  for e : entry_t do
    if op.match[e] & (tracker[e].state = MISS | tracker[e].state = HELD) then
      owner := true;
    endif;
  endfor;

  found := false;
  for e : entry_t do
    if !found & tracker[e].state = FREE then
      found := true;
      tracker[e].fingerprint := op.fingerprint;
      tracker[e].request := op.request;
      if owner then
        tracker[e].state := WAIT;
      else
        tracker[e].state := MISS;
        tracker[e].notice_pending := true;
      endif;
    endif;
  endfor;
  assert found "lookup parked without a free tracker entry";
  op.parked := true;
  requests[op.request].phase := PARKED;
end;

-- S3 of a port update
procedure update_s3(var op : op_t);
var w : way_t;
    any_released : boolean;
    found : boolean;
begin
  switch op.command
  case HANDLE_FILL:
    if op.hit then
      w := op.hit_way;
    elsif op.any_free then
      w := op.free_way;
    else
      w := plru_victim;
    endif;
    ways[w].valid := true;
    ways[w].tag := op.fingerprint;
    ways[w].tag_error := CLEAN;
    ways[w].data_owner := op.fingerprint;
    ways[w].data_version := op.sequence;
    ways[w].data_error := false;
    written[w] := true;
    plru_victim := other_way(w);

  case HANDLE_INVALIDATE, HANDLE_INVALIDATE_HOLD:
    if op.hit then
      clear_way(ways[op.hit_way]);
      written[op.hit_way] := true;
    endif;

  case HANDLE_FLUSH:
    for v : way_t do
      clear_way(ways[v]);
      written[v] := true;
    endfor;

  else
  endswitch;

  if op.command = HANDLE_FILL | op.command = HANDLE_STALE then
    any_released := false;
    for e : entry_t do
      if op.match[e] & tracker[e].state != RELEASED then
        if tracker[e].state = HELD then
          clear_entry(e);
        else
          tracker[e].state := RELEASED;
          tracker[e].notice_pending := false;
          any_released := true;
        endif;
      endif;
    endfor;
    if any_released then
      assert !release_active "release register overwritten while entries drain";
      release_active := true;
      release_owner := op.fingerprint;
      release_version := op.sequence;
      if op.command = HANDLE_FILL then
        release_status := OK;
      else
        release_status := STALE;
      endif;
    endif;
  endif;

  if op.command = HANDLE_INVALIDATE_HOLD then
    found := false;
    for e : entry_t do
      if !found & tracker[e].state = FREE then
        found := true;
        tracker[e].state := HELD;
        tracker[e].fingerprint := op.fingerprint;
      endif;
    endfor;
    assert found "hold without a free tracker entry";
  endif;
end;

-- S3 of an internal operation
procedure internal_s3(var op : op_t);
begin
  switch op.kind
  case SCRUB:
    if op.target_bad then
      ways[op.target_way].tag_error := CLEAN;
    endif;
  case CLEAR_WAY:
    if op.target_bad then
      if ways[op.target_way].valid & ways[op.target_way].tag_error = DOUBLE then
        internal_removed(ways[op.target_way].tag, ways[op.target_way].data_version);
      endif;
      clear_way(ways[op.target_way]);
    endif;
  case ERASE:
    if ways[op.target_way].valid then
      if ways[op.target_way].data_error then
        internal_removed(ways[op.target_way].tag, ways[op.target_way].data_version);
      endif;
      clear_way(ways[op.target_way]);
    endif;
  else
  endswitch;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for s : stage_t do
    clear_op(stage[s]);
  endfor;
  for w : way_t do
    clear_way(ways[w]);
    clear_way(reference[w]);
  endfor;
  plru_victim := 0;
  reference_victim := 0;
  for e : entry_t do
    clear_entry(e);
  endfor;
  release_active := false;
  undefine release_status;
  undefine release_owner;
  undefine release_version;
  undefine result_queue;
  result_count := 0;
  idle_slots := 0;
  internal_pending := false;
  undefine internal;
  for r : request_t do
    undefine requests[r];
    requests[r].phase := IDLE;
    requests[r].snapshot_hit := false;
  endfor;
  undefine dispatch_queue;
  dispatch_count := 0;
  lookup_valid := false;
  update_valid := false;
  undefine update;
  for f : fingerprint_t do
    owed[f] := false;
    open_holds[f] := 0;
  endfor;
  spontaneous_sent := 0;
  holds_sent := 0;
  errors_injected := 0;
  undefine command_log;
  log_count := 0;
  finished := false;
  for w : way_t do
    written[w] := false;
  endfor;
end;

-- ============================================================================
-- Quiescence
-- ============================================================================

function quiescent() : boolean;
begin
  return (forall r : request_t do requests[r].phase = ANSWERED endforall)
         & !update_valid
         & (forall s : stage_t do stage[s].kind = BUBBLE endforall);
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

-- One rule is one rising edge of clk. The parameters are the environment's
-- choices for the edge: a request arriving at dispatch, a firmware command
-- offered to the fill port, result_ready and an injected SRAM error.
ruleset arrival : 0..FINGERPRINTS;
        action : action_kind_t;
        action_fingerprint : fingerprint_t;
        result_ready : boolean;
        error_choice : 0..ERROR_CHOICES do
rule "edge"
  !quiescent()
  & (result_ready -> result_count > 0)
  & (action = NO_ACTION -> action_fingerprint = 0)
  -- request arrival
  & (arrival = FINGERPRINTS
   | (dispatch_count < DISPATCH_DEPTH
      & exists r : request_t do requests[r].phase = IDLE endexists))
  -- firmware
  & (action = NO_ACTION
     | (!update_valid
        & ((action = ANSWER_FILL | action = ANSWER_STALE)
           -> (owed[action_fingerprint] | open_holds[action_fingerprint] > 0))
        & ((action = SEND_FILL | action = SEND_INVALIDATE | action = SEND_HOLD | action = SEND_FLUSH)
           -> spontaneous_sent < SPONTANEOUS_LIMIT)
        & (action = SEND_HOLD
           -> (holds_sent < HOLD_LIMIT & open_hold_total() < OPEN_HOLD_LIMIT))
        & (action = SEND_FLUSH -> action_fingerprint = 0)))
  -- SRAM errors, choice 0 is none
  & (error_choice > 0
     -> (errors_injected < ERROR_LIMIT
         & ways[(error_choice - 1) % WAYS].valid
         & ways[(error_choice - 1) % WAYS].tag_error = CLEAN
         & !ways[(error_choice - 1) % WAYS].data_error))
==>
var
  next_stage       : array [stage_t] of op_t;
  before           : array [entry_t] of entry_record_t;
  captured         : op_t;
  take_update      : boolean;
  take_internal    : boolean;
  take_lookup      : boolean;
  lookup_ready     : boolean;
  update_ready     : boolean;
  start_allowed    : boolean;
  space            : 0..RESULT_DEPTH;
  drained          : boolean;
  head             : result_record_t;
  r                : request_t;
  c                : command_t;
  found            : boolean;
begin
  before := tracker;

  -- ready signals, all from state held in registers
  start_allowed := idle_slots = 0;
  update_ready := start_allowed & update_valid
                  & released_entries() = 0
                  & !(RELEASE_GUARD & release_in_flight())
                  & (update.kind != HANDLE_INVALIDATE_HOLD | free_count() > 0);
  space := RESULT_DEPTH - result_count;
  lookup_ready := start_allowed
                  & free_count() > LOOKUP_THRESHOLD
                  & space > lookups_in_flight();

  -- S0 arbitration: port update, then internal operation, then lookup
  take_update := update_ready;
  take_internal := !take_update & start_allowed & internal_pending;
  -- a hold that finds no entry waits in S0 and keeps lookups out
  take_lookup := !take_update & !take_internal & lookup_ready & lookup_valid
                 & !(update_valid & update.kind = HANDLE_INVALIDATE_HOLD);

  clear_op(captured);
  if take_update then
    captured.kind := UPDATE;
    captured.command := update.kind;
    captured.sequence := update.sequence;
    if update.kind != HANDLE_FLUSH then
      captured.fingerprint := update.fingerprint;
    endif;
    update_valid := false;
    undefine update;
  elsif take_internal then
    captured.kind := internal.kind;
    captured.target_way := internal.way;
    internal_pending := false;
    undefine internal;
  elsif take_lookup then
    r := dispatch_queue[0];
    captured.kind := LOOKUP;
    captured.request := r;
    captured.fingerprint := requests[r].fingerprint;
    requests[r].phase := INSIDE;
    for i : 0..DISPATCH_DEPTH-1 do
      if i + 1 < dispatch_count then
        dispatch_queue[i] := dispatch_queue[i + 1];
      endif;
    endfor;
    dispatch_count := dispatch_count - 1;
    undefine dispatch_queue[dispatch_count];
    lookup_valid := false;
  endif;

  -- idle slots after an update or internal operation
  if idle_slots > 0 then
    idle_slots := idle_slots - 1;
  endif;
  if take_update | take_internal then
    idle_slots := IDLE_SLOTS;
  endif;

  -- result port
  if result_ready then
    head := result_queue[0];
    for i : 0..RESULT_DEPTH-1 do
      if i + 1 < result_count then
        result_queue[i] := result_queue[i + 1];
      endif;
    endfor;
    result_count := result_count - 1;
    undefine result_queue[result_count];
    assert requests[head.request].phase = QUEUED "result for a request not queued";
    assert answer_allowed(head.request, head.status, head.data_owner, head.data_version)
      "result data or order not allowed";
    requests[head.request].phase := ANSWERED;
  endif;

  -- pipeline advance, every stage working on the state before the edge
  next_stage := stage;

  -- S1: tag read
  next_stage[1] := stage[0];
  if stage[0].kind != BUBBLE then
    tag_read(next_stage[1]);
  endif;

  -- S2: tracker compare
  next_stage[2] := stage[1];
  if stage[1].kind = LOOKUP
     | (stage[1].kind = UPDATE & stage[1].command != HANDLE_FLUSH) then
    tracker_compare(next_stage[2]);
  endif;

  -- S5: result queued
  if stage[4].kind = LOOKUP & !stage[4].parked then
    enqueue_result(stage[4].request, stage[4].status, stage[4].data_owner, stage[4].data_version);
    if stage[4].status = ECC & !stage[4].overwritten then
      queue_internal(ERASE, stage[4].hit_way);
    endif;
  endif;

  -- S4
  next_stage[4] := stage[3];
  for w : way_t do
    written[w] := false;
  endfor;

  -- S3: tags compared, tracker matched, allocated and released, SRAMs written
  next_stage[3] := stage[2];
  if stage[2].kind != BUBBLE then
    if stage[2].kind = LOOKUP | stage[2].kind = UPDATE then
      if stage[2].kind = LOOKUP
         | (stage[2].command = HANDLE_FILL | stage[2].command = HANDLE_STALE) then
        for e : entry_t do
          assert next_stage[3].match[e] = live_match(next_stage[3].fingerprint, e)
            "forwarded tracker match differs from the live entries";
        endfor;
      endif;
    endif;
    switch stage[2].kind
    case LOOKUP:
      lookup_s3(next_stage[3]);
      if stage[2].error_kind = SINGLE then
        queue_internal(SCRUB, stage[2].error_way);
      elsif stage[2].error_kind = DOUBLE then
        queue_internal(CLEAR_WAY, stage[2].error_way);
      endif;
    case UPDATE:
      update_s3(next_stage[3]);
      -- A write to a way after a lookup read its data makes the erase that the
      -- lookup's data error asks for void, because it would clear the new word.
      if ERASE_CANCEL then
        for w : way_t do
          if written[w] then
            if internal_pending & internal.kind = ERASE & internal.way = w then
              internal_pending := false;
              undefine internal;
            endif;
            if captured.kind = ERASE & captured.target_way = w then
              clear_op(captured);
            endif;
            if next_stage[4].kind = LOOKUP & next_stage[4].hit & next_stage[4].hit_way = w then
              next_stage[4].overwritten := true;
            endif;
          endif;
        endfor;
      endif;
    else
      internal_s3(next_stage[3]);
    endswitch;
  endif;

  -- S0
  next_stage[0] := captured;

  -- release drain, one entry per edge into a slot no lookup in flight needs
  drained := false;
  if release_active then
    if space > lookups_in_flight() + (take_lookup ? 1 : 0) then
      for e : entry_t do
        if !drained & tracker[e].state = RELEASED & before[e].state = RELEASED then
          drained := true;
          assert tracker[e].fingerprint = release_owner "released entry of another fingerprint";
          enqueue_result(tracker[e].request, release_status, release_owner, release_version);
          clear_entry(e);
        endif;
      endfor;
    endif;
    if released_entries() = 0 & release_active then
      release_active := false;
      undefine release_status;
      undefine release_owner;
      undefine release_version;
    endif;
  endif;

  for w : way_t do
    written[w] := false;
  endfor;

  -- forward this edge's tracker changes into the compare just registered
  if FORWARDING
     & (next_stage[2].kind = LOOKUP
        | (next_stage[2].kind = UPDATE & next_stage[2].command != HANDLE_FLUSH)) then
    for e : entry_t do
      if before[e].state != tracker[e].state then
        next_stage[2].match[e] := live_match(next_stage[2].fingerprint, e);
      endif;
    endfor;
  endif;

  stage := next_stage;

  -- miss notice, taken by firmware at once
  found := false;
  for e : entry_t do
    if !found & tracker[e].notice_pending & before[e].state = MISS then
      found := true;
      tracker[e].notice_pending := false;
      owed[tracker[e].fingerprint] := true;
    endif;
  endfor;

  -- SRAM error injection
  if error_choice > 0 then
    errors_injected := errors_injected + 1;
    switch (error_choice - 1) / WAYS
    case 0:
      ways[(error_choice - 1) % WAYS].tag_error := SINGLE;
    case 1:
      ways[(error_choice - 1) % WAYS].tag_error := DOUBLE;
    else
      ways[(error_choice - 1) % WAYS].data_error := true;
    endswitch;
  endif;

  -- dispatch: new request, and lookup_valid raised while no command waits
  if arrival < FINGERPRINTS then
    found := false;
    for q : request_t do
      if !found & requests[q].phase = IDLE then
        found := true;
        requests[q].phase := DISPATCHED;
        requests[q].fingerprint := arrival;
        requests[q].accepted_at := log_count;
        requests[q].may_miss := true;
        for w : way_t do
          if reference[w].valid & reference[w].tag = arrival then
            requests[q].snapshot_hit := true;
            requests[q].snapshot := reference[w].data_version;
            requests[q].may_miss := false;
          endif;
        endfor;
        dispatch_queue[dispatch_count] := q;
        dispatch_count := dispatch_count + 1;
      endif;
    endfor;
  endif;

  -- firmware command accepted by the fill port
  if action != NO_ACTION then
    c.sequence := log_count;
    c.fingerprint := action_fingerprint;
    switch action
    case ANSWER_FILL, SEND_FILL:
      c.kind := HANDLE_FILL;
    case ANSWER_STALE:
      c.kind := HANDLE_STALE;
    case SEND_INVALIDATE:
      c.kind := HANDLE_INVALIDATE;
    case SEND_HOLD:
      c.kind := HANDLE_INVALIDATE_HOLD;
    case SEND_FLUSH:
      c.kind := HANDLE_FLUSH;
    endswitch;
    if action != ANSWER_FILL & action != ANSWER_STALE then
      spontaneous_sent := spontaneous_sent + 1;
    endif;
    if c.kind = HANDLE_FILL | c.kind = HANDLE_STALE then
      owed[action_fingerprint] := false;
      open_holds[action_fingerprint] := 0;
    endif;
    if c.kind = HANDLE_INVALIDATE_HOLD then
      holds_sent := holds_sent + 1;
      open_holds[action_fingerprint] := open_holds[action_fingerprint] + 1;
    endif;
    assert log_count < LOG_LENGTH "command log too short";
    command_log[log_count].kind := c.kind;
    if c.kind = HANDLE_FLUSH then
      undefine c.fingerprint;
    else
      command_log[log_count].fingerprint := c.fingerprint;
    endif;
    log_count := log_count + 1;
    reference_apply(c);
    update := c;
    update_valid := true;
  endif;

  if !lookup_valid & dispatch_count > 0 & !update_valid then
    lookup_valid := true;
  endif;
end;
endruleset;

-- The end state toggles a flag so that stuttering deadlock detection does not
-- report it. Any other state in which every edge leaves the state unchanged is
-- a deadlock.
rule "quiescent"
  quiescent()
==>
begin
  finished := !finished;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "each parked request owns exactly one entry"
  forall r : request_t do
    (requests[r].phase = PARKED)
    = (exists e : entry_t do
         (tracker[e].state = MISS | tracker[e].state = WAIT | tracker[e].state = RELEASED)
         & tracker[e].request = r
       endexists)
  endforall;

invariant "no request in two entries"
  forall e1 : entry_t do
    forall e2 : entry_t do
      (e1 != e2
       & (tracker[e1].state = MISS | tracker[e1].state = WAIT | tracker[e1].state = RELEASED)
       & (tracker[e2].state = MISS | tracker[e2].state = WAIT | tracker[e2].state = RELEASED))
      -> tracker[e1].request != tracker[e2].request
    endforall
  endforall;

invariant "at most one miss entry per fingerprint"
  forall e1 : entry_t do
    forall e2 : entry_t do
      (e1 != e2 & tracker[e1].state = MISS & tracker[e2].state = MISS)
      -> tracker[e1].fingerprint != tracker[e2].fingerprint
    endforall
  endforall;

invariant "waiting entry has an owner"
  forall e : entry_t do
    tracker[e].state = WAIT
    -> exists o : entry_t do
         (tracker[o].state = MISS | tracker[o].state = HELD)
         & tracker[o].fingerprint = tracker[e].fingerprint
       endexists
  endforall;

invariant "a fingerprint is held in one way at most"
  forall w1 : way_t do
    forall w2 : way_t do
      (w1 != w2 & ways[w1].valid & ways[w2].valid)
      -> ways[w1].tag != ways[w2].tag
    endforall
  endforall;
