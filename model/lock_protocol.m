-- SIZES
const
  TXN_COUNT: 2;
  TAG_COUNT: 1;            -- acquires one transaction may have outstanding
  KEY_COUNT: 3;            -- keys 0 and 1 share bucket 0 of engine 0, key 2 sits in engine 1
  TS_MAX: 3;
  BUCKET_WAYS: 1;          -- heads in the shared bucket, so a second key can overflow it
  NODE_COUNT: 4;           -- waiter nodes per engine
  QUEUE_MAX: 2;            -- waiters on one lock, as many as the node pool allows
  IS_MAX: 1;               -- count maxima cut down so that passing one is reachable
  GROUP_MAX: 2;
  REQ_DEPTH: 1;
  EVT_DEPTH: 2;
  WAITS_MAX: 3;
  ALL_MODES: false;        -- false: key 0 is asked only IS, S and X
  KEY2_SHARED: true;       -- false: key 2 is asked only X
  SPLIT_TS: true;
  HOST_CANCEL: false;      -- false: only an aborting transaction cancels
  STRICT_NOTICE: false;    -- true: a wound notice for an ended incarnation is an error
  POLICY_SET: 0;           -- 0 both policies, 1 wait-die only, 2 wound-wait only
  MUTATION: 0;             -- 0 none, 1 grant walk obeys the drain flag

type
  txn_t: 0..TXN_COUNT-1;
  tag_t: 0..TAG_COUNT-1;
  key_t: 0..KEY_COUNT-1;
  engine_t: 0..1;
  ts_t: 1..TS_MAX;
  mode_t: enum { IS, IX, S, SIX, X };
  policy_t: enum { WAIT_DIE, WOUND_WAIT };
  op_t: enum { ACQUIRE, RELEASE, CANCEL };
  kind_t: enum { EV_GRANT, EV_WAIT, EV_DIE, EV_OVERFLOW, EV_RELEASE, EV_LATE_GRANT, EV_CANCELLED, EV_WOUND, EV_ERROR };
  status_t: enum { GRANTED, DIED, OVERFLOWED, CANCELLED, WOUNDED, ERRORED };
  phase_t: enum { IDLE, RUNNING, ENDING, ABORTING };

  request_t: record
    op: op_t;
    txn: txn_t;
    ts: ts_t;
    key: key_t;
    mode: mode_t;
    tag: tag_t;
  end;

  event_t: record
    kind: kind_t;
    txn: txn_t;
    ts: ts_t;              -- undefined for late grant and cancelled, which carry zero
    tag: tag_t;
    mode: mode_t;
    incarnation: ts_t;     -- checking only: timestamp of the transaction the event belongs to
  end;

  response_t: record
    status: status_t;
    tag: tag_t;
    mode: mode_t;
    wounded: boolean;
    waits: 0..WAITS_MAX;
    incarnation: ts_t;     -- checking only
  end;

  waiter_t: record
    txn: txn_t;
    mode: mode_t;
    tag: tag_t;
    cancelled: boolean;
    incarnation: ts_t;     -- checking only, the node keeps no timestamp
  end;

  head_t: record
    bound: ts_t;
    holder: txn_t;
    holder_valid: boolean; -- wound-wait: sole named holder; wait-die: drain flag
    is_count: 0..IS_MAX;
    group_count: 0..GROUP_MAX;
    group_mode: mode_t;
    length: 0..QUEUE_MAX;
    queue: array[0..QUEUE_MAX-1] of waiter_t;
  end;

  entry_t: record
    ts: ts_t;
    active: boolean;
    wounded: boolean;
    waits: 0..WAITS_MAX;
  end;

  slot_t: record
    busy: boolean;
    key: key_t;
    mode: mode_t;
    cancel_pending: boolean;
  end;

  host_t: record
    phase: phase_t;
    ts: ts_t;
    held: array[key_t] of mode_t;
    slot: array[tag_t] of slot_t;
  end;

var
  policy: policy_t;
  draining: boolean;
  hosts: array[txn_t] of host_t;
  request_queue: array[engine_t] of record
    count: 0..REQ_DEPTH;
    entries: array[0..REQ_DEPTH-1] of request_t;
  end;
  heads: array[key_t] of head_t;
  walking: array[engine_t] of key_t;    -- undefined when no walk runs
  event_queue: array[engine_t] of record
    count: 0..EVT_DEPTH;
    entries: array[0..EVT_DEPTH-1] of event_t;
  end;
  entries: array[txn_t] of entry_t;
  grants: array[key_t] of array[txn_t] of mode_t;   -- checking only: what the engine has granted

-- HELPERS
function engine_of(k: key_t): engine_t;
begin
  if k = 2 then return 1; else return 0; endif;
end;

function compatible(a: mode_t; b: mode_t): boolean;
begin
  switch a
  case IS: return b != X;
  case IX: return b = IS | b = IX;
  case S: return b = IS | b = S;
  case SIX: return b = IS;
  case X: return false;
  endswitch;
end;

function is_free(h: head_t): boolean;
begin
  return h.is_count = 0 & h.group_count = 0 & h.length = 0;
end;

function fits(h: head_t; m: mode_t): boolean;
begin
  if h.is_count > 0 & !compatible(IS, m) then return false; endif;
  if h.group_count > 0 & !compatible(h.group_mode, m) then return false; endif;
  if m = IS then return h.is_count < IS_MAX; endif;
  if m = SIX | m = X then return h.group_count = 0; endif;
  return h.group_count < GROUP_MAX;
end;

function nodes_used(e: engine_t): 0..NODE_COUNT;
var used: 0..NODE_COUNT;
begin
  used := 0;
  for k: key_t do
    if engine_of(k) = e & heads[k].length > 0 then
      used := used + heads[k].length + 1;
    endif;
  endfor;
  return used;
end;

function bucket_full(k: key_t): boolean;
var used: 0..KEY_COUNT;
begin
  if engine_of(k) = 1 then return false; endif;
  used := 0;
  for j: key_t do
    if j != k & engine_of(j) = 0 & !is_free(heads[j]) then used := used + 1; endif;
  endfor;
  return used >= BUCKET_WAYS;
end;

procedure clear_head(k: key_t);
begin
  undefine heads[k];
  heads[k].is_count := 0;
  heads[k].group_count := 0;
  heads[k].length := 0;
end;

procedure raise_count(k: key_t; m: mode_t);
begin
  if m = IS then
    heads[k].is_count := heads[k].is_count + 1;
  else
    heads[k].group_count := heads[k].group_count + 1;
    heads[k].group_mode := m;
  endif;
end;

procedure push_event(e: engine_t; kind: kind_t; t: txn_t; ts: ts_t; tag: tag_t; m: mode_t; incarnation: ts_t);
var n: 0..EVT_DEPTH;
begin
  n := event_queue[e].count;
  assert n < EVT_DEPTH "event queue overrun";
  undefine event_queue[e].entries[n];
  event_queue[e].entries[n].kind := kind;
  event_queue[e].entries[n].txn := t;
  if kind = EV_RELEASE then
    event_queue[e].count := n + 1;
    return;
  endif;
  if kind != EV_LATE_GRANT & kind != EV_CANCELLED & kind != EV_ERROR then event_queue[e].entries[n].ts := ts; endif;
  if kind != EV_WOUND then
    event_queue[e].entries[n].tag := tag;
    event_queue[e].entries[n].mode := m;
  endif;
  if kind != EV_ERROR then event_queue[e].entries[n].incarnation := incarnation; endif;
  event_queue[e].count := n + 1;
end;

procedure push_request(e: engine_t; op: op_t; t: txn_t; k: key_t; m: mode_t; tag: tag_t);
var n: 0..REQ_DEPTH;
begin
  n := request_queue[e].count;
  undefine request_queue[e].entries[n];
  request_queue[e].entries[n].op := op;
  request_queue[e].entries[n].txn := t;
  if op = ACQUIRE then request_queue[e].entries[n].ts := hosts[t].ts; endif;
  request_queue[e].entries[n].key := k;
  request_queue[e].entries[n].mode := m;
  if op != RELEASE then request_queue[e].entries[n].tag := tag; endif;
  request_queue[e].count := n + 1;
end;

procedure pop_waiter(k: key_t);
begin
  for i: 0..QUEUE_MAX-2 do
    heads[k].queue[i] := heads[k].queue[i+1];
  endfor;
  undefine heads[k].queue[QUEUE_MAX-1];
  heads[k].length := heads[k].length - 1;
end;

-- the bound moves toward the request's timestamp under each policy
procedure fold_bound(k: key_t; ts: ts_t);
begin
  if policy = WAIT_DIE then
    if ts < heads[k].bound then heads[k].bound := ts; endif;
  else
    if ts > heads[k].bound then heads[k].bound := ts; endif;
    heads[k].holder_valid := false;
    undefine heads[k].holder;
  endif;
end;

-- ENGINE: ONE REQUEST
procedure resolve_acquire(e: engine_t; r: request_t);
var k: key_t; wait: boolean; wound: boolean; victim: txn_t; victim_ts: ts_t; n: 0..QUEUE_MAX;
begin
  k := r.key;
  wait := false;
  wound := false;

  if is_free(heads[k]) then
    if bucket_full(k) then
      push_event(e, EV_OVERFLOW, r.txn, r.ts, r.tag, r.mode, r.ts);
    else
      heads[k].bound := r.ts;
      heads[k].holder_valid := policy = WOUND_WAIT;
      if policy = WOUND_WAIT then heads[k].holder := r.txn; endif;
      raise_count(k, r.mode);
      assert isundefined(grants[k][r.txn]) "grant to a transaction that holds the key";
      grants[k][r.txn] := r.mode;
      push_event(e, EV_GRANT, r.txn, r.ts, r.tag, r.mode, r.ts);
    endif;
    return;
  endif;

  if fits(heads[k], r.mode) & heads[k].length = 0 & !(policy = WAIT_DIE & heads[k].holder_valid) then
    raise_count(k, r.mode);
    fold_bound(k, r.ts);
    assert isundefined(grants[k][r.txn]) "grant to a transaction that holds the key";
    grants[k][r.txn] := r.mode;
    push_event(e, EV_GRANT, r.txn, r.ts, r.tag, r.mode, r.ts);
    return;
  endif;

  -- conflict: the policy decides
  if policy = WAIT_DIE then
    wait := r.ts < heads[k].bound;
  else
    if r.ts > heads[k].bound then
      wait := true;
    elsif r.ts < heads[k].bound & heads[k].holder_valid & heads[k].length = 0 then
      wait := true;
      wound := true;
      victim := heads[k].holder;
      victim_ts := heads[k].bound;
    endif;
  endif;

  if !wait then
    if policy = WAIT_DIE then heads[k].holder_valid := true; endif;
    push_event(e, EV_DIE, r.txn, r.ts, r.tag, r.mode, r.ts);
    return;
  endif;

  if NODE_COUNT - nodes_used(e) < 2 then
    push_event(e, EV_OVERFLOW, r.txn, r.ts, r.tag, r.mode, r.ts);
    return;
  endif;

  n := heads[k].length;
  assert n < QUEUE_MAX "waiter queue overrun";
  heads[k].queue[n].txn := r.txn;
  heads[k].queue[n].mode := r.mode;
  heads[k].queue[n].tag := r.tag;
  heads[k].queue[n].cancelled := false;
  heads[k].queue[n].incarnation := r.ts;
  heads[k].length := n + 1;
  fold_bound(k, r.ts);
  push_event(e, EV_WAIT, r.txn, r.ts, r.tag, r.mode, r.ts);
  if wound then
    push_event(e, EV_WOUND, victim, victim_ts, r.tag, r.mode, victim_ts);
  endif;
end;

procedure resolve_release(e: engine_t; r: request_t);
var k: key_t; ok: boolean;
begin
  k := r.key;
  ok := !is_free(heads[k]);
  if ok then
    if r.mode = IS then
      ok := heads[k].is_count > 0;
    else
      ok := heads[k].group_count > 0;
      if ok then ok := heads[k].group_mode = r.mode; endif;
    endif;
  endif;
  if !ok then
    push_event(e, EV_ERROR, r.txn, 1, 0, r.mode, 1);
    return;
  endif;

  if r.mode = IS then
    heads[k].is_count := heads[k].is_count - 1;
  else
    heads[k].group_count := heads[k].group_count - 1;
    if heads[k].group_count = 0 then undefine heads[k].group_mode; endif;
  endif;
  assert !isundefined(grants[k][r.txn]) & grants[k][r.txn] = r.mode "release of a mode the transaction was not granted";
  undefine grants[k][r.txn];
  push_event(e, EV_RELEASE, r.txn, 1, 0, r.mode, 1);

  if is_free(heads[k]) then
    clear_head(k);
  elsif heads[k].length > 0 then
    assert !heads[k].queue[0].cancelled "cancelled waiter left at the queue head";
    if fits(heads[k], heads[k].queue[0].mode) then walking[e] := k; endif;
  endif;
end;

procedure resolve_cancel(e: engine_t; r: request_t);
var k: key_t; found: boolean; index: 0..QUEUE_MAX-1;
begin
  k := r.key;
  found := false;
  for i: 0..QUEUE_MAX-1 do
    if !found & i < heads[k].length then
      if heads[k].queue[i].txn = r.txn & heads[k].queue[i].tag = r.tag & !heads[k].queue[i].cancelled then
        found := true;
        index := i;
      endif;
    endif;
  endfor;
  if !found then
    push_event(e, EV_ERROR, r.txn, 1, r.tag, r.mode, 1);
    return;
  endif;
  heads[k].queue[index].cancelled := true;
  push_event(e, EV_CANCELLED, r.txn, r.ts, r.tag, heads[k].queue[index].mode, heads[k].queue[index].incarnation);
  if index = 0 then walking[e] := k; endif;
end;

-- HOST: TAKE ONE RESPONSE
procedure take_response(t: txn_t; r: response_t);
var tag: tag_t; k: key_t;
begin
  switch r.status
  case WOUNDED:
    if STRICT_NOTICE then
      assert hosts[t].phase != IDLE & hosts[t].ts = r.incarnation "wound notice for an ended incarnation";
    endif;
    if hosts[t].phase = RUNNING then hosts[t].phase := ABORTING; endif;
    return;
  case ERRORED:
    tag := r.tag;
    assert !hosts[t].slot[tag].busy & hosts[t].slot[tag].cancel_pending "unexpected error response";
    hosts[t].slot[tag].cancel_pending := false;
    return;
  endswitch;

  tag := r.tag;
  assert hosts[t].slot[tag].busy "final response without an outstanding acquire";
  assert r.incarnation = hosts[t].ts "final response for another incarnation";
  assert r.mode = hosts[t].slot[tag].mode "final response with the wrong mode";
  k := hosts[t].slot[tag].key;
  switch r.status
  case GRANTED:
    assert isundefined(hosts[t].held[k]) "upgrade granted";
    hosts[t].held[k] := r.mode;
  case DIED:
    hosts[t].phase := ABORTING;
  case OVERFLOWED:
  case CANCELLED:
    assert hosts[t].slot[tag].cancel_pending "cancelled without a cancel";
    hosts[t].slot[tag].cancel_pending := false;
  endswitch;
  hosts[t].slot[tag].busy := false;
  undefine hosts[t].slot[tag].key;
  undefine hosts[t].slot[tag].mode;
end;

-- TRANSACTION PARTITION
-- the response lanes are not modelled: each response reaches its host as it is made, in event order
procedure respond(t: txn_t; status: status_t; ev: event_t);
var r: response_t;
begin
  undefine r;
  r.status := status;
  if status != WOUNDED then
    r.tag := ev.tag;
    r.mode := ev.mode;
  endif;
  r.wounded := entries[t].wounded;
  r.waits := entries[t].waits;
  if status != ERRORED then r.incarnation := ev.incarnation; endif;
  take_response(t, r);
end;

procedure apply_event(ev: event_t);
var t: txn_t;
begin
  t := ev.txn;
  switch ev.kind
  case EV_GRANT, EV_WAIT, EV_DIE, EV_OVERFLOW:
    if !entries[t].active | entries[t].ts != ev.ts then
      entries[t].ts := ev.ts;
      entries[t].active := true;
      entries[t].wounded := false;
      entries[t].waits := 0;
    endif;
    switch ev.kind
    case EV_WAIT:
      assert entries[t].waits < WAITS_MAX "waits counter range";
      entries[t].waits := entries[t].waits + 1;
    case EV_GRANT: respond(t, GRANTED, ev);
    case EV_DIE: respond(t, DIED, ev);
    case EV_OVERFLOW: respond(t, OVERFLOWED, ev);
    endswitch;
  case EV_RELEASE:
  case EV_LATE_GRANT, EV_CANCELLED:
    assert entries[t].waits > 0 "late grant or cancelled event without an outstanding wait";
    entries[t].waits := entries[t].waits - 1;
    if ev.kind = EV_LATE_GRANT then respond(t, GRANTED, ev); else respond(t, CANCELLED, ev); endif;
  case EV_WOUND:
    if entries[t].active & entries[t].ts = ev.ts then
      entries[t].wounded := true;
      respond(t, WOUNDED, ev);
    endif;
  case EV_ERROR:
    respond(t, ERRORED, ev);
  endswitch;
end;

function offered(k: key_t; m: mode_t): boolean;
begin
  if k = 1 then return m = X; endif;
  if k = 2 then return m = X | (KEY2_SHARED & m = S); endif;
  return ALL_MODES | m = IS | m = S | m = X;
end;

-- transaction 1 keeps one timestamp, transaction 0 takes one older and one younger
function offered_ts(t: txn_t; ts: ts_t): boolean;
begin
  if !SPLIT_TS then return true; endif;
  if t = 0 then return ts != 2; endif;
  return ts = 2;
end;

function busy_on(t: txn_t; k: key_t): boolean;
begin
  return exists g: tag_t do hosts[t].slot[g].busy & hosts[t].slot[g].key = k endexists;
end;

function blocked(t: txn_t): boolean;
begin
  return exists g: tag_t do hosts[t].slot[g].busy endexists;
end;

-- START
ruleset p: policy_t do
  startstate "reset"
    assume POLICY_SET = 0 | (POLICY_SET = 1 & p = WAIT_DIE) | (POLICY_SET = 2 & p = WOUND_WAIT);
    undefine hosts;
    undefine request_queue;
    undefine heads;
    undefine walking;
    undefine event_queue;
    undefine entries;
    undefine grants;
    policy := p;
    draining := false;
    for t: txn_t do
      hosts[t].phase := IDLE;
      for g: tag_t do
        hosts[t].slot[g].busy := false;
        hosts[t].slot[g].cancel_pending := false;
      endfor;
      entries[t].active := false;
      entries[t].wounded := false;
      entries[t].waits := 0;
    endfor;
    for e: engine_t do
      request_queue[e].count := 0;
      event_queue[e].count := 0;
    endfor;
    for k: key_t do clear_head(k); endfor;
  endstartstate;
endruleset;

-- HOST RULES
rule "drain"
  !draining
==>
  draining := true;
endrule;

ruleset t: txn_t; ts: ts_t do
  rule "begin"
    !draining & hosts[t].phase = IDLE & offered_ts(t, ts)
    & forall u: txn_t do u = t | isundefined(hosts[u].ts) | hosts[u].ts != ts endforall
  ==>
    hosts[t].phase := RUNNING;
    hosts[t].ts := ts;
  endrule;
endruleset;

ruleset t: txn_t; g: tag_t; k: key_t; m: mode_t do
  rule "acquire"
    !draining & hosts[t].phase = RUNNING & offered(k, m)
    & !hosts[t].slot[g].busy & !hosts[t].slot[g].cancel_pending
    & !busy_on(t, k)
    & (isundefined(hosts[t].held[k]) | (m = X & hosts[t].held[k] != X))
    & request_queue[engine_of(k)].count < REQ_DEPTH
  ==>
    push_request(engine_of(k), ACQUIRE, t, k, m, g);
    hosts[t].slot[g].busy := true;
    hosts[t].slot[g].key := k;
    hosts[t].slot[g].mode := m;
  endrule;
endruleset;

ruleset t: txn_t; k: key_t do
  rule "release"
    (hosts[t].phase = ENDING | hosts[t].phase = ABORTING) & !isundefined(hosts[t].held[k])
    & request_queue[engine_of(k)].count < REQ_DEPTH
  ==>
    push_request(engine_of(k), RELEASE, t, k, hosts[t].held[k], 0);
    undefine hosts[t].held[k];
  endrule;
endruleset;

ruleset t: txn_t; g: tag_t do
  rule "cancel"
    (hosts[t].phase = ABORTING | (HOST_CANCEL & hosts[t].phase = RUNNING & !draining))
    & hosts[t].slot[g].busy & !hosts[t].slot[g].cancel_pending
    & request_queue[engine_of(hosts[t].slot[g].key)].count < REQ_DEPTH
  ==>
    push_request(engine_of(hosts[t].slot[g].key), CANCEL, t, hosts[t].slot[g].key, hosts[t].slot[g].mode, g);
    hosts[t].slot[g].cancel_pending := true;
  endrule;
endruleset;

ruleset t: txn_t do
  rule "commit"
    hosts[t].phase = RUNNING & !blocked(t)
  ==>
    hosts[t].phase := ENDING;
  endrule;
endruleset;

ruleset t: txn_t do
  rule "finish"
    (hosts[t].phase = ENDING | hosts[t].phase = ABORTING)
    & forall k: key_t do isundefined(hosts[t].held[k]) endforall
    & forall g: tag_t do !hosts[t].slot[g].busy & !hosts[t].slot[g].cancel_pending endforall
  ==>
    hosts[t].phase := IDLE;
    undefine hosts[t].ts;
  endrule;

endruleset;

-- ENGINE RULES
ruleset e: engine_t do
  rule "resolve"
    isundefined(walking[e]) & request_queue[e].count > 0 & event_queue[e].count + 2 <= EVT_DEPTH
  ==>
  var r: request_t;
  begin
    r := request_queue[e].entries[0];
    for i: 0..REQ_DEPTH-1 do
      if i < REQ_DEPTH-1 then request_queue[e].entries[i] := request_queue[e].entries[i+1]; endif;
    endfor;
    undefine request_queue[e].entries[REQ_DEPTH-1];
    request_queue[e].count := request_queue[e].count - 1;
    switch r.op
    case ACQUIRE: resolve_acquire(e, r);
    case RELEASE: resolve_release(e, r);
    case CANCEL: resolve_cancel(e, r);
    endswitch;
  endrule;

  rule "walk step"
    !isundefined(walking[e]) & event_queue[e].count < EVT_DEPTH
  ==>
  var k: key_t; w: waiter_t;
  begin
    k := walking[e];
    if heads[k].length = 0 then
      undefine walking[e];
      if is_free(heads[k]) then clear_head(k); endif;
      return;
    endif;
    w := heads[k].queue[0];
    if w.cancelled then
      pop_waiter(k);
    elsif fits(heads[k], w.mode) & !(MUTATION = 1 & policy = WAIT_DIE & heads[k].holder_valid) then
      raise_count(k, w.mode);
      assert isundefined(grants[k][w.txn]) "late grant to a transaction that holds the key";
      grants[k][w.txn] := w.mode;
      push_event(e, EV_LATE_GRANT, w.txn, 1, w.tag, w.mode, w.incarnation);
      pop_waiter(k);
    else
      undefine walking[e];
    endif;
  endrule;

  rule "apply event"
    event_queue[e].count > 0
  ==>
  var ev: event_t;
  begin
    ev := event_queue[e].entries[0];
    for i: 0..EVT_DEPTH-1 do
      if i < EVT_DEPTH-1 then event_queue[e].entries[i] := event_queue[e].entries[i+1]; endif;
    endfor;
    undefine event_queue[e].entries[EVT_DEPTH-1];
    event_queue[e].count := event_queue[e].count - 1;
    apply_event(ev);
  endrule;
endruleset;

-- PROPERTIES
function granted_count(k: key_t; intent_shared: boolean): 0..TXN_COUNT;
var n: 0..TXN_COUNT;
begin
  n := 0;
  for t: txn_t do
    if !isundefined(grants[k][t]) then
      if (grants[k][t] = IS) = intent_shared then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "no incompatible holders"
  forall k: key_t do forall a: txn_t do forall b: txn_t do
    a = b | isundefined(grants[k][a]) | isundefined(grants[k][b]) | compatible(grants[k][a], grants[k][b])
  endforall endforall endforall;

invariant "hosts never hold incompatible modes"
  forall k: key_t do forall a: txn_t do forall b: txn_t do
    a = b | isundefined(hosts[a].held[k]) | isundefined(hosts[b].held[k]) | compatible(hosts[a].held[k], hosts[b].held[k])
  endforall endforall endforall;

invariant "counts equal the grants"
  forall k: key_t do
    heads[k].is_count = granted_count(k, true)
    & heads[k].group_count = granted_count(k, false)
    & forall t: txn_t do
        isundefined(grants[k][t]) | grants[k][t] = IS | grants[k][t] = heads[k].group_mode
      endforall
  endforall;

invariant "named holder holds alone"
  forall k: key_t do
    policy = WAIT_DIE | is_free(heads[k]) | !heads[k].holder_valid
    | (heads[k].length = 0 & heads[k].is_count + heads[k].group_count = 1 & !isundefined(grants[k][heads[k].holder]))
  endforall;

invariant "node pool within its size"
  forall e: engine_t do nodes_used(e) <= NODE_COUNT endforall;

invariant "queued waiters are outstanding acquires"
  forall k: key_t do forall i: 0..QUEUE_MAX-1 do
    i >= heads[k].length | heads[k].queue[i].cancelled
    | hosts[heads[k].queue[i].txn].slot[heads[k].queue[i].tag].busy
  endforall endforall;

-- grant order: a lock with a waiter grants nothing new, so a later acquire never overtakes
invariant "a queued lock is held"
  forall k: key_t do
    heads[k].length = 0 | heads[k].is_count + heads[k].group_count > 0 | !isundefined(walking[engine_of(k)])
  endforall;

liveness "every waiting acquire ends"
  !draining | forall t: txn_t do forall g: tag_t do !hosts[t].slot[g].busy endforall endforall;
