-- ============================================================================
-- fhc_messages.m
-- Fill, miss and tracker message protocol of one slice
-- ============================================================================

-- ============================================================================
-- Configuration
-- ============================================================================

const
  FINGERPRINTS        : 2;
  REQUESTS            : 3;
  TRACKER_DEPTH       : 2;
  LOOKUP_THRESHOLD    : 0;
  SPONTANEOUS_LIMIT   : 2;
  HOLD_LIMIT          : 0;
  OPEN_HOLD_LIMIT     : 2;
  DISPATCH_DEPTH      : 2;
  FILL_DEPTH          : 2;
  RESULT_DEPTH        : 2;
  LOG_LENGTH          : SPONTANEOUS_LIMIT + REQUESTS + HOLD_LIMIT;

-- ============================================================================
-- Types
-- ============================================================================

type
  fingerprint_t : scalarset(FINGERPRINTS);
  request_t     : scalarset(REQUESTS);
  entry_t       : scalarset(TRACKER_DEPTH);
  sequence_t    : 0..LOG_LENGTH-1;
  log_count_t   : 0..LOG_LENGTH;

  command_kind_t : enum {
    HANDLE_FILL,
    HANDLE_STALE,
    HANDLE_INVALIDATE,
    HANDLE_INVALIDATE_HOLD,
    HANDLE_FLUSH
  };

  status_t : enum { OK, STALE };

  command_t : record
    kind        : command_kind_t;
    fingerprint : fingerprint_t;
    sequence    : sequence_t;
  end;

  request_phase_t : enum { IDLE, DISPATCHED, PARKED, QUEUED, ANSWERED };

  request_record_t : record
    phase         : request_phase_t;
    fingerprint   : fingerprint_t;
    accepted_at   : log_count_t;
    snapshot_hit  : boolean;
    snapshot      : sequence_t;
  end;

  entry_state_t : enum { FREE, MISS, WAIT, HELD, RELEASED };

  entry_record_t : record
    state          : entry_state_t;
    fingerprint    : fingerprint_t;
    request        : request_t;
    notice_pending : boolean;
  end;

  -- One set with one way, so a fill of the other fingerprint evicts
  way_record_t : record
    valid       : boolean;
    tag         : fingerprint_t;
    data_owner  : fingerprint_t;
    version     : sequence_t;
  end;

  result_record_t : record
    request     : request_t;
    status      : status_t;
    data_owner  : fingerprint_t;
    version     : sequence_t;
  end;

  release_record_t : record
    active      : boolean;
    status      : status_t;
    fingerprint : fingerprint_t;
    version     : sequence_t;
  end;

  log_record_t : record
    kind        : command_kind_t;
    fingerprint : fingerprint_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  requests         : array [request_t] of request_record_t;
  dispatch_queue   : array [0..DISPATCH_DEPTH-1] of request_t;
  dispatch_count   : 0..DISPATCH_DEPTH;

  fill_queue       : array [0..FILL_DEPTH-1] of command_t;
  fill_count       : 0..FILL_DEPTH;

  way              : way_record_t;
  tracker          : array [entry_t] of entry_record_t;
  release          : release_record_t;
  result_queue     : array [0..RESULT_DEPTH-1] of result_record_t;
  result_count     : 0..RESULT_DEPTH;

  miss_port_valid  : boolean;
  miss_port        : fingerprint_t;

  -- firmware
  owed             : array [fingerprint_t] of boolean;
  open_holds       : array [fingerprint_t] of 0..HOLD_LIMIT;
  spontaneous_sent : 0..SPONTANEOUS_LIMIT;
  holds_sent       : 0..HOLD_LIMIT;

  -- command history for the order checks
  command_log      : array [sequence_t] of log_record_t;
  log_count        : log_count_t;
  reference_way    : way_record_t;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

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

function open_hold_total() : 0..FINGERPRINTS * HOLD_LIMIT;
var count : 0..FINGERPRINTS * HOLD_LIMIT;
begin
  count := 0;
  for f : fingerprint_t do
    count := count + open_holds[f];
  endfor;
  return count;
end;

procedure clear_entry(e : entry_t);
begin
  tracker[e].state := FREE;
  undefine tracker[e].fingerprint;
  undefine tracker[e].request;
  tracker[e].notice_pending := false;
end;

procedure clear_way(var target : way_record_t);
begin
  target.valid := false;
  undefine target.tag;
  undefine target.data_owner;
  undefine target.version;
end;

procedure fill_way(var target : way_record_t; f : fingerprint_t; v : sequence_t);
begin
  target.valid := true;
  target.tag := f;
  target.data_owner := f;
  target.version := v;
end;

-- Cache effect of a command, shared by the slice and the reference copy
procedure apply_to_way(var target : way_record_t; c : command_t);
begin
  switch c.kind
  case HANDLE_FILL:
    fill_way(target, c.fingerprint, c.sequence);
  case HANDLE_INVALIDATE, HANDLE_INVALIDATE_HOLD:
    if target.valid & target.tag = c.fingerprint then
      clear_way(target);
    endif;
  case HANDLE_FLUSH:
    clear_way(target);
  else
  endswitch;
end;

procedure push_result(r : request_t; s : status_t; owner : fingerprint_t; v : sequence_t);
begin
  assert result_count < RESULT_DEPTH "result queue overflow";
  result_queue[result_count].request := r;
  result_queue[result_count].status := s;
  result_queue[result_count].data_owner := owner;
  result_queue[result_count].version := v;
  result_count := result_count + 1;
  requests[r].phase := QUEUED;
end;

-- Firmware side of the fill port
procedure send_command(k : command_kind_t; f : fingerprint_t);
var c : command_t;
begin
  assert log_count < LOG_LENGTH "command log too short";
  c.kind := k;
  c.fingerprint := f;
  if k = HANDLE_FLUSH then
    undefine c.fingerprint;
  endif;
  c.sequence := log_count;
  fill_queue[fill_count] := c;
  fill_count := fill_count + 1;
  command_log[log_count].kind := k;
  if k != HANDLE_FLUSH then
    command_log[log_count].fingerprint := f;
  endif;
  log_count := log_count + 1;
  apply_to_way(reference_way, c);
end;

-- True when no command after the snapshot and before acceptance changed f
function answer_allowed(r : request_t; s : status_t; owner : fingerprint_t; v : sequence_t) : boolean;
begin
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

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for r : request_t do
    requests[r].phase := IDLE;
    undefine requests[r].fingerprint;
    undefine requests[r].accepted_at;
    requests[r].snapshot_hit := false;
    undefine requests[r].snapshot;
  endfor;
  undefine dispatch_queue;
  dispatch_count := 0;
  undefine fill_queue;
  fill_count := 0;
  clear_way(way);
  clear_way(reference_way);
  for e : entry_t do
    clear_entry(e);
  endfor;
  release.active := false;
  undefine release.status;
  undefine release.fingerprint;
  undefine release.version;
  undefine result_queue;
  result_count := 0;
  miss_port_valid := false;
  undefine miss_port;
  for f : fingerprint_t do
    owed[f] := false;
    open_holds[f] := 0;
  endfor;
  spontaneous_sent := 0;
  holds_sent := 0;
  undefine command_log;
  log_count := 0;
end;

-- ============================================================================
-- Request port
-- ============================================================================

ruleset r : request_t; f : fingerprint_t do
  rule "request accepted"
    requests[r].phase = IDLE & dispatch_count < DISPATCH_DEPTH
  ==>
  begin
    requests[r].phase := DISPATCHED;
    requests[r].fingerprint := f;
    requests[r].accepted_at := log_count;
    if reference_way.valid & reference_way.tag = f then
      requests[r].snapshot_hit := true;
      requests[r].snapshot := reference_way.version;
    endif;
    dispatch_queue[dispatch_count] := r;
    dispatch_count := dispatch_count + 1;
  end;
endruleset;

-- ============================================================================
-- Slice lookup
-- ============================================================================

rule "lookup"
  dispatch_count > 0
  & fill_count = 0
  & free_entries() > LOOKUP_THRESHOLD
  & result_count < RESULT_DEPTH
==>
var r : request_t;
    f : fingerprint_t;
    found : boolean;
    owner_exists : boolean;
begin
  r := dispatch_queue[0];
  for i : 0..DISPATCH_DEPTH-2 do
    if i + 1 < dispatch_count then
      dispatch_queue[i] := dispatch_queue[i + 1];
    endif;
  endfor;
  dispatch_count := dispatch_count - 1;
  undefine dispatch_queue[dispatch_count];

  assert requests[r].phase = DISPATCHED "lookup of a request not dispatched";
  f := requests[r].fingerprint;

  if way.valid & way.tag = f then
    push_result(r, OK, way.data_owner, way.version);
  else
    owner_exists := false;
    for e : entry_t do
      if (tracker[e].state = MISS | tracker[e].state = HELD) & tracker[e].fingerprint = f then
        owner_exists := true;
      endif;
    endfor;

    found := false;
    for e : entry_t do
      if !found & tracker[e].state = FREE then
        found := true;
        tracker[e].fingerprint := f;
        tracker[e].request := r;
        if owner_exists then
          tracker[e].state := WAIT;
        else
          tracker[e].state := MISS;
          tracker[e].notice_pending := true;
        endif;
      endif;
    endfor;
    assert found "lookup accepted without a free tracker entry";
    requests[r].phase := PARKED;
  endif;
end;

-- ============================================================================
-- Slice update port
-- ============================================================================

rule "update"
  fill_count > 0
  & released_entries() = 0
  & (fill_queue[0].kind != HANDLE_INVALIDATE_HOLD | free_entries() > 0)
==>
var c : command_t;
    found : boolean;
    any_released : boolean;
begin
  c := fill_queue[0];
  for i : 0..FILL_DEPTH-2 do
    if i + 1 < fill_count then
      fill_queue[i] := fill_queue[i + 1];
    endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_queue[fill_count];

  assert !release.active "update taken during a release drain";
  apply_to_way(way, c);

  switch c.kind
  case HANDLE_FILL, HANDLE_STALE:
    any_released := false;
    for e : entry_t do
      if tracker[e].state != FREE & tracker[e].fingerprint = c.fingerprint then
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
      release.active := true;
      release.fingerprint := c.fingerprint;
      release.version := c.sequence;
      if c.kind = HANDLE_FILL then
        release.status := OK;
      else
        release.status := STALE;
      endif;
    endif;

  case HANDLE_INVALIDATE_HOLD:
    found := false;
    for e : entry_t do
      if !found & tracker[e].state = FREE then
        found := true;
        tracker[e].state := HELD;
        tracker[e].fingerprint := c.fingerprint;
      endif;
    endfor;
    assert found "hold taken without a free tracker entry";

  else
  endswitch;
end;

-- ============================================================================
-- Release drain
-- ============================================================================

ruleset e : entry_t do
  rule "release to result queue"
    tracker[e].state = RELEASED & result_count < RESULT_DEPTH
  ==>
  begin
    assert release.active "released entry without a release";
    assert tracker[e].fingerprint = release.fingerprint "released entry of another fingerprint";
    assert requests[tracker[e].request].phase = PARKED "released request not parked";
    push_result(tracker[e].request, release.status, release.fingerprint, release.version);
    clear_entry(e);
    if released_entries() = 0 then
      release.active := false;
      undefine release.status;
      undefine release.fingerprint;
      undefine release.version;
    endif;
  end;
endruleset;

-- ============================================================================
-- Miss notices
-- ============================================================================

ruleset e : entry_t do
  rule "notice to miss port"
    tracker[e].notice_pending & !miss_port_valid
  ==>
  begin
    assert tracker[e].state = MISS "notice from an entry not in the miss state";
    miss_port_valid := true;
    miss_port := tracker[e].fingerprint;
    tracker[e].notice_pending := false;
  end;
endruleset;

rule "firmware takes notice"
  miss_port_valid
==>
begin
  owed[miss_port] := true;
  miss_port_valid := false;
  undefine miss_port;
end;

-- ============================================================================
-- Responses
-- ============================================================================

rule "response"
  result_count > 0
==>
var head : result_record_t;
begin
  head := result_queue[0];
  for i : 0..RESULT_DEPTH-2 do
    if i + 1 < result_count then
      result_queue[i] := result_queue[i + 1];
    endif;
  endfor;
  result_count := result_count - 1;
  undefine result_queue[result_count];

  assert requests[head.request].phase = QUEUED "response for a request not queued";
  assert answer_allowed(head.request, head.status, head.data_owner, head.version)
    "response data or order not allowed";
  requests[head.request].phase := ANSWERED;
end;

-- ============================================================================
-- Firmware
-- ============================================================================

ruleset f : fingerprint_t; k : command_kind_t do
  rule "firmware answers"
    (owed[f] | open_holds[f] > 0)
    & (k = HANDLE_FILL | k = HANDLE_STALE)
    & fill_count < FILL_DEPTH
  ==>
  begin
    send_command(k, f);
    owed[f] := false;
    open_holds[f] := 0;
  end;

  rule "firmware command"
    spontaneous_sent < SPONTANEOUS_LIMIT
    & fill_count < FILL_DEPTH
    & (k != HANDLE_INVALIDATE_HOLD
       | (holds_sent < HOLD_LIMIT & open_hold_total() < OPEN_HOLD_LIMIT))
    & k != HANDLE_STALE
  ==>
  begin
    send_command(k, f);
    spontaneous_sent := spontaneous_sent + 1;
    if k = HANDLE_INVALIDATE_HOLD then
      holds_sent := holds_sent + 1;
      open_holds[f] := open_holds[f] + 1;
    endif;
    if k = HANDLE_FILL then
      owed[f] := false;
      open_holds[f] := 0;
    endif;
  end;
endruleset;

-- ============================================================================
-- Quiescence
-- ============================================================================

function quiescent() : boolean;
begin
  return (forall r : request_t do requests[r].phase = ANSWERED endforall)
         & fill_count = 0;
end;

-- Every other rule moves the state forward, so the graph has no cycle and a
-- stuck state that is not quiescent is the only way to lose a request. Run
-- with stuck deadlock detection, which this rule keeps off the end state.
rule "quiescent"
  quiescent()
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "each parked request owns exactly one entry"
  forall r : request_t do
    (requests[r].phase = PARKED)
    = (exists e : entry_t do
         tracker[e].state != FREE & tracker[e].state != HELD & tracker[e].request = r
       endexists)
  endforall;

invariant "no request in two entries"
  forall e1 : entry_t do
    forall e2 : entry_t do
      (e1 != e2 & tracker[e1].state != FREE & tracker[e1].state != HELD
       & tracker[e2].state != FREE & tracker[e2].state != HELD)
      -> tracker[e1].request != tracker[e2].request
    endforall
  endforall;

invariant "entry fingerprint matches its request"
  forall e : entry_t do
    (tracker[e].state = MISS | tracker[e].state = WAIT | tracker[e].state = RELEASED)
    -> tracker[e].fingerprint = requests[tracker[e].request].fingerprint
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

invariant "missing fingerprint is known to firmware"
  forall e : entry_t do
    tracker[e].state = MISS & !tracker[e].notice_pending
    -> owed[tracker[e].fingerprint]
       | (miss_port_valid & miss_port = tracker[e].fingerprint)
       | exists i : 0..FILL_DEPTH-1 do
           i < fill_count
           & (fill_queue[i].kind = HANDLE_FILL | fill_queue[i].kind = HANDLE_STALE)
           & fill_queue[i].fingerprint = tracker[e].fingerprint
         endexists
  endforall;
