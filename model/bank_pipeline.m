-- SIZES
const
  TXN_COUNT: 3;            -- three, so that a lock can have two waiters and a walk two grants
  WAYS: 2;
  NODE_COUNT: 4;
  GROUP_MAX: 2;
  INGRESS_DEPTH: 3;        -- one offered request and the two that a walk can push back
  EXPECT_DEPTH: 6;
  POLICY_SET: 0;           -- 0 both policies, 1 wait-die only, 2 wound-wait only
  FULL_HOST: false;        -- false: transaction 2 asks only S of key 0, key 1 only X by 0, key 2 only X by 1
  FREED_WAY_FIX: true;     -- resolve may reuse the way that the previous request left free
  MUTATION: 0;             -- 0 none, 1 no line wait, 2 line merge without the write register, 3 no retained forward
  STREAM_WITNESS: false;   -- true: four requests to one bucket issued in four cycles are an error, to show they occur

type
  txn_t: 0..TXN_COUNT-1;
  key_t: 0..2;             -- keys 0 and 1 in bucket 0, key 2 in bucket 1
  bucket_t: 0..1;
  way_t: 0..WAYS-1;
  node_t: 0..NODE_COUNT-1;
  ts_t: 1..TXN_COUNT;
  mode_t: enum { S, X };
  policy_t: enum { WAIT_DIE, WOUND_WAIT };
  op_t: enum { ACQUIRE, RELEASE, CANCEL, GRANT_STEP, CANCEL_STEP };
  kind_t: enum { EV_GRANT, EV_WAIT, EV_DIE, EV_OVERFLOW, EV_RELEASE, EV_LATE_GRANT, EV_CANCELLED, EV_WOUND, EV_ERROR };

  head_t: record           -- a free head has every field but the count undefined
    key: key_t;
    bound: ts_t;
    holder: txn_t;
    holder_valid: boolean;
    count: 0..GROUP_MAX;
    group_mode: mode_t;
    queue_head: node_t;
    queue_tail: node_t;    -- head and tail are undefined while the queue is empty
  end;
  line_t: array[way_t] of head_t;

  waiter_t: record
    txn: txn_t;
    mode: mode_t;
    next: node_t;
    cancelled: boolean;
  end;

  op_rec_t: record
    op: op_t;
    txn: txn_t;
    key: key_t;
    mode: mode_t;
    node: node_t;          -- node read by a walk step
  end;

  event_t: record
    kind: kind_t;
    txn: txn_t;
  end;

  read_stage_t: record     -- issued in the previous cycle
    valid: boolean;
    request: op_rec_t;
    line_lost: boolean;    -- its line read missed a write of its bucket that no write register still holds
    node_clash: boolean;
  end;

  resolve_stage_t: record
    valid: boolean;
    request: op_rec_t;
    line: line_t;
    way: way_t;            -- matching way, else first free way, else undefined
    matched: boolean;
    second_free: way_t;
    node_data: waiter_t;
    poisoned: boolean;
  end;

  write_register_t: record
    valid: boolean;
    key: key_t;
    bucket: bucket_t;
    way: way_t;
    line: line_t;
    node_valid: boolean;
    node: node_t;
    node_data: waiter_t;
  end;

  freed_t: array[0..1] of node_t;

  -- reference: one request at a time
  ref_waiter_t: record
    txn: txn_t;
    mode: mode_t;
    cancelled: boolean;
  end;
  ref_lock_t: record
    bound: ts_t;
    holder: txn_t;
    holder_valid: boolean;
    count: 0..GROUP_MAX;
    group_mode: mode_t;
    length: 0..TXN_COUNT-1;
    queue: array[0..TXN_COUNT-2] of ref_waiter_t;
  end;

var
  policy: policy_t;

  -- tables
  line_mem: array[bucket_t] of line_t;
  node_mem: array[node_t] of waiter_t;
  free_map: array[node_t] of boolean;      -- free and not prefetched
  prefetch: array[0..1] of node_t;         -- undefined when empty, slot 0 filled first

  -- pipeline registers
  ingress: record
    count: 0..INGRESS_DEPTH;
    entries: array[0..INGRESS_DEPTH-1] of op_rec_t;
  end;
  read_stage: read_stage_t;
  resolve_stage: resolve_stage_t;
  write_register: write_register_t;
  walk: record
    active: boolean;
    cancel: boolean;                       -- a cancel walk looking for target
    target: txn_t;
    key: key_t;
    next: node_t;                          -- first node, until the first step issues
  end;

  -- reference and checking
  ref_locks: array[key_t] of ref_lock_t;
  ref_grants: array[key_t] of array[txn_t] of mode_t;
  ref_waiting: array[txn_t] of key_t;
  expected: record
    count: 0..EXPECT_DEPTH;
    entries: array[0..EXPECT_DEPTH-1] of event_t;
  end;

-- HELPERS
function bucket_of(k: key_t): bucket_t;
begin
  if k = 2 then return 1; else return 0; endif;
end;

function ts_of(t: txn_t): ts_t;
begin
  return t + 1;
end;

function compatible(a: mode_t; b: mode_t): boolean;
begin
  return a = S & b = S;
end;

function head_free(h: head_t): boolean;
begin
  return h.count = 0 & isundefined(h.queue_head);
end;

function head_fits(h: head_t; m: mode_t): boolean;
begin
  if h.count = 0 then return true; endif;
  return compatible(h.group_mode, m) & h.count < GROUP_MAX;
end;

procedure free_head(var h: head_t);
begin
  undefine h;
  h.count := 0;
end;

function prefetched(): 0..2;
var n: 0..2;
begin
  n := 0;
  for i: 0..1 do
    if !isundefined(prefetch[i]) then n := n + 1; endif;
  endfor;
  return n;
end;

-- EXPECTED EVENTS
procedure expect(kind: kind_t; t: txn_t);
begin
  assert expected.count < EXPECT_DEPTH "expected event queue overrun";
  expected.entries[expected.count].kind := kind;
  expected.entries[expected.count].txn := t;
  expected.count := expected.count + 1;
end;

procedure emit(kind: kind_t; t: txn_t);
begin
  assert expected.count > 0 "event without an expected event";
  assert expected.entries[0].kind = kind & expected.entries[0].txn = t "event differs from one-at-a-time resolution";
  for i: 0..EXPECT_DEPTH-1 do
    if i < EXPECT_DEPTH-1 then expected.entries[i] := expected.entries[i+1]; endif;
  endfor;
  undefine expected.entries[EXPECT_DEPTH-1];
  expected.count := expected.count - 1;
end;

-- REFERENCE
function ref_free(k: key_t): boolean;
begin
  return ref_locks[k].count = 0 & ref_locks[k].length = 0;
end;

function ref_fits(k: key_t; m: mode_t): boolean;
begin
  if ref_locks[k].count = 0 then return true; endif;
  return compatible(ref_locks[k].group_mode, m) & ref_locks[k].count < GROUP_MAX;
end;

function ref_nodes_free(): 0..NODE_COUNT;
var used: 0..NODE_COUNT;
begin
  used := 0;
  for k: key_t do
    if ref_locks[k].length > 0 then used := used + ref_locks[k].length + 1; endif;
  endfor;
  return NODE_COUNT - used;
end;

function ref_bucket_full(k: key_t): boolean;
var used: 0..3;
begin
  used := 0;
  for j: key_t do
    if j != k & bucket_of(j) = bucket_of(k) & !ref_free(j) then used := used + 1; endif;
  endfor;
  return used >= WAYS;
end;

procedure ref_clear(k: key_t);
begin
  undefine ref_locks[k];
  ref_locks[k].count := 0;
  ref_locks[k].length := 0;
end;

procedure ref_fold(k: key_t; ts: ts_t);
begin
  if policy = WAIT_DIE then
    if ts < ref_locks[k].bound then ref_locks[k].bound := ts; endif;
  else
    if ts > ref_locks[k].bound then ref_locks[k].bound := ts; endif;
    ref_locks[k].holder_valid := false;
    undefine ref_locks[k].holder;
  endif;
end;

procedure ref_pop(k: key_t);
begin
  for i: 0..TXN_COUNT-2 do
    if i < TXN_COUNT-2 then ref_locks[k].queue[i] := ref_locks[k].queue[i+1]; endif;
  endfor;
  undefine ref_locks[k].queue[TXN_COUNT-2];
  ref_locks[k].length := ref_locks[k].length - 1;
end;

procedure ref_walk(k: key_t);
var done: boolean;
begin
  done := false;
  while !done & ref_locks[k].length > 0 do
    if ref_locks[k].queue[0].cancelled then
      ref_pop(k);
    elsif ref_fits(k, ref_locks[k].queue[0].mode) then
      ref_locks[k].count := ref_locks[k].count + 1;
      ref_locks[k].group_mode := ref_locks[k].queue[0].mode;
      ref_grants[k][ref_locks[k].queue[0].txn] := ref_locks[k].queue[0].mode;
      undefine ref_waiting[ref_locks[k].queue[0].txn];
      expect(EV_LATE_GRANT, ref_locks[k].queue[0].txn);
      ref_pop(k);
    else
      done := true;
    endif;
  endwhile;
end;

procedure ref_resolve(r: op_rec_t);
var k: key_t; ts: ts_t; wait: boolean; wound: boolean; victim: txn_t; n: 0..TXN_COUNT-1; found: boolean;
begin
  k := r.key;
  ts := ts_of(r.txn);
  switch r.op
  case ACQUIRE:
    if ref_free(k) then
      if ref_bucket_full(k) then expect(EV_OVERFLOW, r.txn); return; endif;
      ref_locks[k].bound := ts;
      ref_locks[k].holder_valid := policy = WOUND_WAIT;
      if policy = WOUND_WAIT then ref_locks[k].holder := r.txn; endif;
      ref_locks[k].count := 1;
      ref_locks[k].group_mode := r.mode;
      ref_grants[k][r.txn] := r.mode;
      expect(EV_GRANT, r.txn);
      return;
    endif;
    if ref_fits(k, r.mode) & ref_locks[k].length = 0 & !(policy = WAIT_DIE & ref_locks[k].holder_valid) then
      ref_locks[k].count := ref_locks[k].count + 1;
      ref_locks[k].group_mode := r.mode;
      ref_fold(k, ts);
      ref_grants[k][r.txn] := r.mode;
      expect(EV_GRANT, r.txn);
      return;
    endif;
    wound := false;
    if policy = WAIT_DIE then
      wait := ts < ref_locks[k].bound;
    else
      wait := ts > ref_locks[k].bound;
      if ts < ref_locks[k].bound & ref_locks[k].holder_valid & ref_locks[k].length = 0 then
        wait := true;
        wound := true;
        victim := ref_locks[k].holder;
      endif;
    endif;
    if !wait then
      if policy = WAIT_DIE then ref_locks[k].holder_valid := true; endif;
      expect(EV_DIE, r.txn);
      return;
    endif;
    if ref_nodes_free() < 2 then expect(EV_OVERFLOW, r.txn); return; endif;
    n := ref_locks[k].length;
    ref_locks[k].queue[n].txn := r.txn;
    ref_locks[k].queue[n].mode := r.mode;
    ref_locks[k].queue[n].cancelled := false;
    ref_locks[k].length := n + 1;
    ref_fold(k, ts);
    ref_waiting[r.txn] := k;
    expect(EV_WAIT, r.txn);
    if wound then expect(EV_WOUND, victim); endif;

  case RELEASE:
    ref_locks[k].count := ref_locks[k].count - 1;
    undefine ref_grants[k][r.txn];
    expect(EV_RELEASE, r.txn);
    if ref_locks[k].count = 0 then undefine ref_locks[k].group_mode; endif;
    if ref_free(k) then ref_clear(k); else ref_walk(k); endif;

  case CANCEL:
    found := false;
    for i: 0..TXN_COUNT-2 do
      if !found & i < ref_locks[k].length then
        if ref_locks[k].queue[i].txn = r.txn & !ref_locks[k].queue[i].cancelled then
          found := true;
          ref_locks[k].queue[i].cancelled := true;
          undefine ref_waiting[r.txn];
          expect(EV_CANCELLED, r.txn);
          if i = 0 then ref_walk(k); endif;
        endif;
      endif;
    endfor;
    if !found then expect(EV_ERROR, r.txn); endif;
  endswitch;
end;

-- PIPELINE: RESOLVE STAGE
procedure squash_younger();
var n: 0..INGRESS_DEPTH;
begin
  if read_stage.valid & (read_stage.request.op = ACQUIRE | read_stage.request.op = RELEASE | read_stage.request.op = CANCEL) then
    n := ingress.count;
    assert n < INGRESS_DEPTH "no room to push a request back";
    for i: 0..INGRESS_DEPTH-1 do
      if INGRESS_DEPTH-1-i >= 1 & INGRESS_DEPTH-1-i <= n then
        ingress.entries[INGRESS_DEPTH-1-i] := ingress.entries[INGRESS_DEPTH-2-i];
      endif;
    endfor;
    ingress.entries[0] := read_stage.request;
    ingress.count := n + 1;
  endif;
  undefine read_stage;
  read_stage.valid := false;
end;

procedure take_node(var index: node_t);
begin
  index := prefetch[0];
  if isundefined(prefetch[1]) then
    undefine prefetch[0];
  else
    prefetch[0] := prefetch[1];
    undefine prefetch[1];
  endif;
end;

procedure start_walk(k: key_t; first: node_t; cancel: boolean; target: txn_t);
begin
  walk.active := true;
  walk.cancel := cancel;
  if cancel then walk.target := target; else undefine walk.target; endif;
  walk.key := k;
  walk.next := first;
  squash_younger();
end;

procedure end_walk();
begin
  undefine walk;
  walk.active := false;
  squash_younger();
end;

-- removes the first waiter after a grant or a cancelled waiter
procedure drop_first(var h: head_t; var freed: freed_t; next: node_t);
begin
  freed[0] := h.queue_head;
  if next = h.queue_tail then
    freed[1] := h.queue_tail;
    undefine h.queue_head;
    undefine h.queue_tail;
  else
    h.queue_head := next;
  endif;
end;

procedure resolve(var result: write_register_t; var freed: freed_t);
var
  request: op_rec_t;
  k: key_t;
  ts: ts_t;
  way: way_t;
  matched: boolean;
  loop: boolean;
  h: head_t;
  base: line_t;
  wait: boolean;
  wound: boolean;
  victim: txn_t;
  first: node_t;
  second: node_t;
  data: waiter_t;
begin
  request := resolve_stage.request;
  k := request.key;
  if request.op = ACQUIRE then ts := ts_of(request.txn); endif;
  assert !resolve_stage.poisoned "resolved on a read that missed a write";

  -- loop: correct against the previous request of the same bucket
  undefine way;
  if !isundefined(resolve_stage.way) then way := resolve_stage.way; endif;
  matched := resolve_stage.matched;
  loop := false;
  base := resolve_stage.line;
  if write_register.valid & write_register.bucket = bucket_of(k) then
    if MUTATION != 2 then base := write_register.line; endif;
    if write_register.key = k & !isundefined(write_register.way) then
      way := write_register.way;
      matched := !head_free(write_register.line[way]);
    elsif !matched & !isundefined(write_register.way) then
      if !isundefined(way) then
        if way = write_register.way & !head_free(write_register.line[way]) then
          if isundefined(resolve_stage.second_free) then
            undefine way;
          else
            way := resolve_stage.second_free;
          endif;
        endif;
      endif;
      if FREED_WAY_FIX & head_free(write_register.line[write_register.way]) then
        if isundefined(way) then
          way := write_register.way;
        elsif write_register.way < way then
          way := write_register.way;
        endif;
      endif;
    endif;
    if !isundefined(way) & !isundefined(write_register.way) then
      loop := way = write_register.way;
    endif;
  endif;
  if !isundefined(way) then
    if loop then h := write_register.line[way]; else h := resolve_stage.line[way]; endif;
  else
    undefine h;
  endif;

  undefine result;
  result.valid := true;
  result.key := k;
  result.bucket := bucket_of(k);
  result.node_valid := false;

  switch request.op
  case ACQUIRE:
    if !matched then
      if isundefined(way) then
        emit(EV_OVERFLOW, request.txn);
      else
        undefine h;
        h.key := k;
        h.bound := ts;
        h.holder_valid := policy = WOUND_WAIT;
        if policy = WOUND_WAIT then h.holder := request.txn; endif;
        h.count := 1;
        h.group_mode := request.mode;
        emit(EV_GRANT, request.txn);
      endif;
    elsif head_fits(h, request.mode) & isundefined(h.queue_head) & !(policy = WAIT_DIE & h.holder_valid) then
      h.count := h.count + 1;
      h.group_mode := request.mode;
      if policy = WAIT_DIE then
        if ts < h.bound then h.bound := ts; endif;
      else
        if ts > h.bound then h.bound := ts; endif;
        h.holder_valid := false;
        undefine h.holder;
      endif;
      emit(EV_GRANT, request.txn);
    else
      wound := false;
      if policy = WAIT_DIE then
        wait := ts < h.bound;
      else
        wait := ts > h.bound;
        if ts < h.bound & h.holder_valid & isundefined(h.queue_head) then
          wait := true;
          wound := true;
          victim := h.holder;
        endif;
      endif;
      if !wait then
        if policy = WAIT_DIE then h.holder_valid := true; endif;
        emit(EV_DIE, request.txn);
      elsif prefetched() < 2 then
        emit(EV_OVERFLOW, request.txn);
      else
        data.txn := request.txn;
        data.mode := request.mode;
        data.cancelled := false;
        result.node_valid := true;
        if isundefined(h.queue_head) then
          take_node(first);
          take_node(second);
          data.next := second;
          result.node := first;
          h.queue_head := first;
          h.queue_tail := second;
        else
          take_node(first);
          data.next := first;
          result.node := h.queue_tail;
          h.queue_tail := first;
        endif;
        result.node_data := data;
        if policy = WAIT_DIE then
          if ts < h.bound then h.bound := ts; endif;
        else
          if ts > h.bound then h.bound := ts; endif;
          h.holder_valid := false;
          undefine h.holder;
        endif;
        emit(EV_WAIT, request.txn);
        if wound then emit(EV_WOUND, victim); endif;
      endif;
    endif;

  case RELEASE:
    assert matched "release of a lock that the pipeline does not find";
    h.count := h.count - 1;
    if h.count = 0 then undefine h.group_mode; endif;
    emit(EV_RELEASE, request.txn);
    if head_free(h) then
      free_head(h);
    elsif !isundefined(h.queue_head) then
      start_walk(k, h.queue_head, false, 0);
    endif;

  case CANCEL:
    if !matched then
      emit(EV_ERROR, request.txn);
    elsif isundefined(h.queue_head) then
      emit(EV_ERROR, request.txn);
    else
      start_walk(k, h.queue_head, true, request.txn);
    endif;

  case GRANT_STEP:
    data := resolve_stage.node_data;
    assert matched & !isundefined(h.queue_head) "grant step without a queue";
    assert h.queue_head = request.node "grant step off the queue head";
    if data.cancelled then
      drop_first(h, freed, data.next);
    elsif head_fits(h, data.mode) then
      h.count := h.count + 1;
      h.group_mode := data.mode;
      emit(EV_LATE_GRANT, data.txn);
      drop_first(h, freed, data.next);
    else
      end_walk();
    endif;
    if walk.active & isundefined(h.queue_head) then end_walk(); endif;

  case CANCEL_STEP:
    data := resolve_stage.node_data;
    assert matched & !isundefined(h.queue_head) "cancel step without a queue";
    if data.txn = walk.target & !data.cancelled then
      data.cancelled := true;
      result.node_valid := true;
      result.node := request.node;
      result.node_data := data;
      emit(EV_CANCELLED, data.txn);
      if request.node = h.queue_head then
        start_walk(k, h.queue_head, false, 0);
      else
        end_walk();
      endif;
    elsif data.next = h.queue_tail then
      emit(EV_ERROR, walk.target);
      end_walk();
    endif;
  endswitch;

  if !isundefined(way) then
    base[way] := h;
    result.way := way;
  endif;
  result.line := base;
end;

-- PIPELINE: READ STAGE
procedure read(var result: resolve_stage_t);
var request: op_rec_t; b: bucket_t; line: line_t; found: boolean;
begin
  request := read_stage.request;
  b := bucket_of(request.key);
  undefine result;
  result.valid := true;
  result.request := request;
  result.poisoned := false;

  -- The line memory already holds the write that the read missed in the macros, and stands for the heads that
  -- the way slices keep and forward.
  line := line_mem[b];
  if write_register.valid & write_register.bucket = b then line := write_register.line; endif;
  result.line := line;
  result.poisoned := read_stage.line_lost;

  if request.op = GRANT_STEP | request.op = CANCEL_STEP then
    result.node_data := node_mem[request.node];
    if read_stage.node_clash then result.poisoned := true; endif;
  endif;

  found := false;
  result.matched := false;
  for w: way_t do
    if !head_free(line[w]) then
      if line[w].key = request.key then
        result.matched := true;
        result.way := w;
      endif;
    endif;
  endfor;
  if !result.matched then
    for w: way_t do
      if head_free(line[w]) then
        if isundefined(result.way) then
          result.way := w;
        elsif isundefined(result.second_free) then
          result.second_free := w;
        endif;
      endif;
    endfor;
  endif;
end;

-- PIPELINE: ISSUE STAGE
-- waits only when the write behind the one that its read misses goes to another bucket
function line_stall(b: bucket_t): boolean;
begin
  if MUTATION = 1 then return false; endif;
  return write_register.valid & write_register.bucket = b
         & resolve_stage.valid & bucket_of(resolve_stage.request.key) != b;
end;

procedure issue(var result: read_stage_t);
var request: op_rec_t; address: node_t;
begin
  undefine result;
  undefine address;
  result.valid := false;

  if walk.active then
    if !isundefined(walk.next) then
      address := walk.next;
    elsif read_stage.valid & (read_stage.request.op = GRANT_STEP | read_stage.request.op = CANCEL_STEP) & !read_stage.node_clash then
      -- speculative: the next node named by the node in the read stage
      address := node_mem[read_stage.request.node].next;
    endif;
    if isundefined(address) then return; endif;
    if line_stall(bucket_of(walk.key)) | (write_register.node_valid & write_register.node = address) then
      walk.next := address;
      return;
    endif;
    undefine walk.next;
    undefine request;
    if walk.cancel then request.op := CANCEL_STEP; request.txn := walk.target; else request.op := GRANT_STEP; endif;
    request.key := walk.key;
    request.node := address;
    result.valid := true;
    result.request := request;
    result.node_clash := false;
    return;
  endif;

  if ingress.count = 0 then return; endif;
  request := ingress.entries[0];
  if line_stall(bucket_of(request.key)) then return; endif;
  for i: 0..INGRESS_DEPTH-1 do
    if i < INGRESS_DEPTH-1 then ingress.entries[i] := ingress.entries[i+1]; endif;
  endfor;
  undefine ingress.entries[INGRESS_DEPTH-1];
  ingress.count := ingress.count - 1;
  result.valid := true;
  result.request := request;
  result.node_clash := false;
end;

-- A read issued now misses the write register's write in the macros, and the way slice keeps that head until its
-- way is loaded again. The write register here holds a merged line, so any write of another bucket behind it counts
-- as reloading the way.
function write_lost(b: bucket_t; behind: write_register_t): boolean;
begin
  if !(write_register.valid & write_register.bucket = b) then return false; endif;
  if behind.valid then return behind.bucket != b; endif;
  return MUTATION = 3;
end;

function host_request(r: op_rec_t): boolean;
begin
  return r.op = ACQUIRE | r.op = RELEASE | r.op = CANCEL;
end;

-- the fourth of four host requests to one bucket issuing in consecutive cycles
function stream_issued(r: op_rec_t): boolean;
var b: bucket_t;
begin
  b := bucket_of(r.key);
  if !(host_request(r) & read_stage.valid & resolve_stage.valid & write_register.valid) then return false; endif;
  if !(host_request(read_stage.request) & host_request(resolve_stage.request)) then return false; endif;
  return bucket_of(read_stage.request.key) = b & bucket_of(resolve_stage.request.key) = b & write_register.bucket = b;
end;

-- PIPELINE: ONE CYCLE
procedure clock();
var
  next_write: write_register_t;
  next_resolve: resolve_stage_t;
  next_read: read_stage_t;
  freed: freed_t;
  walk_before: boolean;
  squashed: boolean;
begin
  undefine freed;
  undefine next_write;
  next_write.valid := false;
  next_write.node_valid := false;
  undefine next_resolve;
  next_resolve.valid := false;
  walk_before := walk.active;

  if resolve_stage.valid then resolve(next_write, freed); endif;
  squashed := walk.active != walk_before | (walk.active & resolve_stage.valid & resolve_stage.request.op = CANCEL_STEP & !walk.cancel);

  if read_stage.valid then read(next_resolve); endif;
  if squashed then
    undefine next_read;
    next_read.valid := false;
  else
    issue(next_read);
  endif;
  if next_read.valid then
    next_read.line_lost := write_lost(bucket_of(next_read.request.key), next_write);
    assert !(STREAM_WITNESS & stream_issued(next_read.request)) "four requests to one bucket issued in four cycles";
  endif;

  -- macros take the write register at the end of the cycle
  if write_register.valid & !isundefined(write_register.bucket) then
    line_mem[write_register.bucket] := write_register.line;
  endif;
  if write_register.node_valid then
    node_mem[write_register.node] := write_register.node_data;
  endif;

  -- prefetch refill, then the nodes freed in this cycle
  for i: 0..1 do
    if isundefined(prefetch[i]) then
      for n: node_t do
        if isundefined(prefetch[i]) & free_map[n] then
          prefetch[i] := n;
          free_map[n] := false;
        endif;
      endfor;
    endif;
  endfor;
  if isundefined(prefetch[0]) & !isundefined(prefetch[1]) then
    prefetch[0] := prefetch[1];
    undefine prefetch[1];
  endif;
  for i: 0..1 do
    if !isundefined(freed[i]) then
      free_map[freed[i]] := true;
      undefine node_mem[freed[i]];
    endif;
  endfor;

  write_register := next_write;
  resolve_stage := next_resolve;
  read_stage := next_read;
end;

function pipeline_empty(): boolean;
begin
  return !read_stage.valid & !resolve_stage.valid & !write_register.valid & ingress.count = 0 & !walk.active;
end;

-- the tables hold exactly the reference's locks
function tables_match(): boolean;
var found: boolean; h: head_t; n: node_t; free_count: 0..NODE_COUNT;
begin
  for k: key_t do
    found := false;
    for w: way_t do
      if !head_free(line_mem[bucket_of(k)][w]) then
        if line_mem[bucket_of(k)][w].key = k then
          if found then return false; endif;
          found := true;
          h := line_mem[bucket_of(k)][w];
        endif;
      endif;
    endfor;
    if found != !ref_free(k) then return false; endif;
    if found then
      if h.count != ref_locks[k].count | h.bound != ref_locks[k].bound | h.holder_valid != ref_locks[k].holder_valid then
        return false;
      endif;
      if h.count > 0 then
        if h.group_mode != ref_locks[k].group_mode then return false; endif;
      endif;
      if policy = WOUND_WAIT & h.holder_valid then
        if h.holder != ref_locks[k].holder then return false; endif;
      endif;
      if ref_locks[k].length = 0 then
        if !isundefined(h.queue_head) then return false; endif;
      else
        if isundefined(h.queue_head) then return false; endif;
        n := h.queue_head;
        for i: 0..TXN_COUNT-2 do
          if i < ref_locks[k].length then
            if n = h.queue_tail then return false; endif;
            if node_mem[n].txn != ref_locks[k].queue[i].txn | node_mem[n].mode != ref_locks[k].queue[i].mode
               | node_mem[n].cancelled != ref_locks[k].queue[i].cancelled then
              return false;
            endif;
            n := node_mem[n].next;
          endif;
        endfor;
        if n != h.queue_tail then return false; endif;
      endif;
    endif;
  endfor;
  free_count := 0;
  for i: node_t do
    if free_map[i] then free_count := free_count + 1; endif;
  endfor;
  return free_count + prefetched() = ref_nodes_free();
end;

-- START
ruleset p: policy_t do
  startstate "reset"
    undefine line_mem;
    undefine node_mem;
    undefine prefetch;
    undefine ingress;
    undefine read_stage;
    undefine resolve_stage;
    undefine write_register;
    undefine walk;
    undefine ref_locks;
    undefine ref_grants;
    undefine ref_waiting;
    undefine expected;
    if POLICY_SET = 1 then policy := WAIT_DIE;
    elsif POLICY_SET = 2 then policy := WOUND_WAIT;
    else policy := p;
    endif;
    for b: bucket_t do
      for w: way_t do free_head(line_mem[b][w]); endfor;
    endfor;
    for n: node_t do free_map[n] := n >= 2; endfor;
    prefetch[0] := 0;
    prefetch[1] := 1;
    ingress.count := 0;
    read_stage.valid := false;
    resolve_stage.valid := false;
    write_register.valid := false;
    write_register.node_valid := false;
    walk.active := false;
    for k: key_t do ref_clear(k); endfor;
    expected.count := 0;
  endstartstate;
endruleset;

-- HOST: OFFER ONE REQUEST
procedure offer(op: op_t; t: txn_t; k: key_t; m: mode_t);
var r: op_rec_t;
begin
  undefine r;
  r.op := op;
  r.txn := t;
  r.key := k;
  r.mode := m;
  ingress.entries[ingress.count] := r;
  ingress.count := ingress.count + 1;
  ref_resolve(r);
end;

function can_offer(): boolean;
begin
  return ingress.count = 0 & expected.count + 3 <= EXPECT_DEPTH;
end;

function offered(t: txn_t; k: key_t; m: mode_t): boolean;
begin
  if FULL_HOST then return true; endif;
  if k = 0 then return t < 2 | m = S; endif;
  return m = X & t = k - 1;
end;

ruleset t: txn_t; k: key_t; m: mode_t do
  rule "acquire"
    can_offer() & offered(t, k, m) & isundefined(ref_waiting[t]) & isundefined(ref_grants[k][t])
  ==>
    offer(ACQUIRE, t, k, m);
  endrule;
endruleset;

ruleset t: txn_t; k: key_t do
  rule "release"
    can_offer() & !isundefined(ref_grants[k][t])
  ==>
    offer(RELEASE, t, k, ref_grants[k][t]);
  endrule;
endruleset;

ruleset t: txn_t do
  rule "cancel"
    can_offer() & !isundefined(ref_waiting[t])
  ==>
    offer(CANCEL, t, ref_waiting[t], S);
  endrule;
endruleset;

rule "clock"
  !pipeline_empty()
==>
  clock();
endrule;

-- PROPERTIES
invariant "tables equal the reference when the pipeline is empty"
  !pipeline_empty() | (expected.count = 0 & tables_match());

liveness "pipeline drains"
  pipeline_empty();
