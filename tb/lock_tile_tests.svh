// CONFIGURATION AT POWER-UP
function automatic bit [2:0] initial_control();
  case (test_name)
    "workload": return 3'b010;
    "basic": return 3'b100;
    "policy_wait_die": return 3'b110;
    "policy_wound_wait": return 3'b011;
    "txn_entries": return 3'b101;
    "reset_core": return 3'b111;
    "reset_ring": return 3'b100;
    "reset_min": return 3'b011;
    "backpressure": return 3'b010;
    "ring_rewrite": return 3'b010;
    default: return 3'b000;
  endcase
endfunction

function automatic bit [1:0] initial_lanes();
  case (test_name)
    "ring_rewrite": return 2'b01;
    default: return 2'b11;
  endcase
endfunction

// COMMON STEPS
task automatic release_all(string where);
  for (int round = 0; round < 12 && holdings.size() > 0; round++) begin
    holding_t batch[$];
    batch = holdings;
    holdings.delete();
    foreach (batch[index])
      send(core_lanes == 2'b10 ? 1 : core_lanes == 2'b01 ? 0 : index % 2,
           make_request(batch[index].key, batch[index].txn, batch[index].mode, OP_RELEASE));
    settle(where);
  end
  checks++;
  if (holdings.size() != 0)
    fail($sformatf("%s: %0d locks still held after clean-up", where, holdings.size()));
endtask

// a key of the engine that is not held, in a bucket with a free way
function automatic bit [55:0] fresh_key(int engine);
  bit [55:0] key;
  int bucket;
  do begin
    key = key_in(engine, -1);
    bucket = bucket_of(key);
  end while (engines[engine].find_free(bucket) < 0 || engines[engine].find_key(bucket, key) >= 0);
  return key;
endfunction

task automatic wait_probe(string where);
  longint start;
  start = cycle;
  while (probe_latency < 0) begin
    @(negedge clk);
    if (cycle - start > 400) begin
      fail($sformatf("%s: no response within 400 cycles", where));
      return;
    end
  end
endtask

// WORKLOAD
task automatic test_workload();
  int worst;
  longint start_accepted;
  longint start_cycle;
  real rate;
  worst = 0;
  for (int probe = 0; probe < 8; probe++) begin
    request_t request;
    request = make_request(random_key(), 10'(probe * 37 + probe % 2), random_mode(), OP_ACQUIRE);
    probe_latency = -1;
    probe_accept_cycle = -1;
    probe_tag = request.tag;
    send(probe % 2, request);
    wait_probe("idle latency");
    if (probe_latency > worst)
      worst = probe_latency;
    settle("idle latency");
  end
  probe_tag = 0;
  $display("FIGURE idle_latency_cycles %0d", worst);

  generate_traffic = 1;
  tick(600);
  start_accepted = accepted;
  start_cycle = cycle;
  tick(3000);
  rate = real'(accepted - start_accepted) / real'(cycle - start_cycle);
  generate_traffic = 0;
  settle("workload");
  $display("FIGURE requests_per_cycle %.3f", rate);
  $display("FIGURE cycles %0d", cycle);
  $display("workload model outcomes: grant %0d wait %0d die %0d overflow %0d late-grant %0d",
           model_count(KIND_GRANT), model_count(KIND_WAIT), model_count(KIND_DIE), model_count(KIND_OVERFLOW),
           model_count(KIND_LATE_GRANT));
  release_all("workload clean-up");
endtask

// BASIC
task automatic test_basic();
  bit [55:0] key;
  int lane;
  lane = 0;

  // compatibility matrix: an old holder, then a younger requester, which dies on a conflict
  set_mark();
  for (int held = 0; held < 5; held++)
    for (int mode = 0; mode < 5; mode++) begin
      key = fresh_key(random_below(4));
      acquire(lane, key, 2, held);
      acquire(lane, key, 40 + mode, mode);
      lane = 1 - lane;
    end
  settle("compatibility matrix");
  expect_outcome("compatibility matrix", KIND_GRANT, 34);
  expect_outcome("compatibility matrix", KIND_DIE, 16);
  release_all("compatibility matrix");

  // counts up to their maxima, one more dies
  set_mark();
  key = fresh_key(1);
  for (int count = 0; count < 32; count++)
    acquire(count % 2, key, 100 + count, MODE_IS);
  settle("IS count");
  expect_outcome("IS count to 31", KIND_GRANT, 31);
  expect_outcome("IS count to 31", KIND_DIE, 1);
  release_all("IS count");
  for (int mode = MODE_IX; mode <= MODE_X; mode++) begin
    int limit;
    set_mark();
    limit = (mode == MODE_IX || mode == MODE_S) ? 15 : 1;
    key = fresh_key(mode % 4);
    for (int count = 0; count <= limit; count++)
      acquire(count % 2, key, 200 + count, mode);
    acquire(1, key, 300, MODE_IS);
    settle("group count");
    expect_outcome("group count to its maximum", KIND_GRANT, limit);
    expect_outcome("group count to its maximum", KIND_DIE, 2);
    release_all("group count");
  end

  // release of each mode, then of a mode no longer held
  set_mark();
  for (int mode = 0; mode < 5; mode++) begin
    key = fresh_key(2);
    acquire(0, key, 7, mode);
    acquire(1, key, 9, MODE_IS == mode ? MODE_S : MODE_IS);
    release_lock(0, key, 7, mode);
    release_lock(1, key, 7, mode);
  end
  settle("release per mode");
  expect_outcome("release per mode", KIND_RELEASE, 5);
  expect_outcome("release per mode", KIND_DIE, 1);
  expect_outcome("release per mode", KIND_ERROR, 5);
  release_all("release per mode");

  // release of an absent key, of a mode other than the group's, of IS with none held
  set_mark();
  key = fresh_key(3);
  release_lock(0, key, 11, MODE_X);
  acquire(0, key, 11, MODE_S);
  release_lock(1, key, 11, MODE_IX);
  release_lock(1, key, 11, MODE_IS);
  release_lock(0, key, 11, MODE_SIX);
  release_lock(0, key, 11, MODE_S);
  release_lock(0, key, 11, MODE_S);
  cancel(1, key, 11, 16'h1234);
  settle("release errors");
  expect_outcome("release errors", KIND_ERROR, 6);

  // invalid mode and operation change nothing
  set_mark();
  key = fresh_key(0);
  for (int mode = 5; mode < 8; mode++) begin
    acquire(mode % 2, key, 13, mode);
    release_lock(mode % 2, key, 13, mode);
    send(mode % 2, make_request(key, 13, mode, OP_CANCEL));
  end
  for (int mode = 0; mode < 8; mode++)
    send(mode % 2, make_request(key, 13, mode, 3));
  acquire(0, key, 13, MODE_X);
  acquire(1, key, 14, MODE_X);
  settle("invalid requests");
  expect_outcome("invalid requests", KIND_ERROR, 17);
  expect_outcome("invalid requests", KIND_GRANT, 1);
  release_all("invalid requests");
endtask

// CONTENTION
task automatic test_contention();
  bit [55:0] key;
  bit [15:0] tags [8];

  // waiters, oldest last, granted one walk at a time
  set_mark();
  key = fresh_key(0);
  txn_timestamp[20] = 5000;
  for (int waiter = 0; waiter < 6; waiter++)
    txn_timestamp[21 + waiter] = 4000 - waiter * 10;
  acquire(0, key, 20, MODE_X);
  for (int waiter = 0; waiter < 6; waiter++)
    acquire(0, key, 21 + waiter, waiter < 2 ? MODE_X : MODE_S);
  settle("waiters");
  expect_outcome("waiters", KIND_WAIT, 6);
  release_lock(1, key, 20, MODE_X);
  settle("first walk");
  release_lock(0, key, 21, MODE_X);
  settle("second walk");
  expect_outcome("walks", KIND_LATE_GRANT, 2);
  settle("second walk");
  span_first = -1;
  release_lock(1, key, 22, MODE_X);
  settle("third walk");
  $display("walk of four readers: responses over %0d cycles", span_last - span_first + 1);
  check_value("four late grants of one walk within 12 cycles", 1, span_first >= 0 && span_last - span_first < 12);
  expect_outcome("walk of four readers", KIND_LATE_GRANT, 6);
  release_all("waiters");

  // cancel: a middle waiter, the first waiter, a tag never queued, a granted acquire, the same waiter twice
  set_mark();
  key = fresh_key(1);
  txn_timestamp[30] = 6000;
  acquire(0, key, 30, MODE_X);
  for (int waiter = 0; waiter < 4; waiter++) begin
    request_t request;
    txn_timestamp[31 + waiter] = 5900 - waiter * 10;
    request = make_request(key, 10'(31 + waiter), MODE_X, OP_ACQUIRE);
    tags[waiter] = request.tag;
    send(0, request);
  end
  settle("cancel set-up");
  cancel(0, key, 33, tags[2]);
  cancel(1, key, 33, tags[2]);
  cancel(0, key, 34, 16'hBEEF);
  settle("cancel middle");
  expect_outcome("cancel middle", KIND_CANCELLED, 1);
  expect_outcome("cancel middle", KIND_ERROR, 2);
  cancel(1, key, 31, tags[0]);
  settle("cancel first");
  expect_outcome("cancel first", KIND_CANCELLED, 2);
  release_lock(0, key, 30, MODE_X);
  settle("walk past a cancelled waiter");
  release_lock(0, key, 32, MODE_X);
  cancel(1, key, 32, tags[1]);
  settle("cancel after grant");
  expect_outcome("cancel after grant", KIND_ERROR, 3);
  expect_outcome("walks after cancels", KIND_LATE_GRANT, 2);
  release_all("cancel");

  // release and cancel of the first waiter in one cycle, each order
  for (int order = 0; order < 2; order++) begin
    request_t holder_release;
    request_t waiter_cancel;
    request_t waiter;
    set_mark();
    key = fresh_key(2);
    txn_timestamp[40] = 7000;
    txn_timestamp[41] = 6900;
    acquire(0, key, 40, MODE_X);
    waiter = make_request(key, 41, MODE_X, OP_ACQUIRE);
    send(1, waiter);
    settle("race set-up");
    holder_release = make_request(key, 40, MODE_X, OP_RELEASE);
    waiter_cancel = make_request(key, 41, MODE_IS, OP_CANCEL);
    waiter_cancel.tag = waiter.tag;
    if (order == 0)
      send_pair(holder_release, waiter_cancel);
    else
      send_pair(waiter_cancel, holder_release);
    settle("release and cancel race");
    expect_outcome("race", order == 0 ? KIND_LATE_GRANT : KIND_CANCELLED, 1);
    release_all("race");
  end

  // full bucket: every way taken, the next key overflows, an existing key still grants
  set_mark();
  begin
    bit [55:0] bucket_keys [WAYS + 1];
    int bucket;
    bucket_keys[0] = fresh_key(3);
    bucket = bucket_of(bucket_keys[0]);
    for (int way = 1; way <= WAYS; way++)
      bucket_keys[way] = key_in(3, bucket);
    for (int way = 0; way <= WAYS; way++)
      acquire(way % 2, bucket_keys[way], 50 + way, MODE_S);
    acquire(0, bucket_keys[4], 70, MODE_S);
    settle("full bucket");
    expect_outcome("full bucket", KIND_OVERFLOW, 1);
    release_lock(1, bucket_keys[4], 54, MODE_S);
    release_lock(1, bucket_keys[4], 70, MODE_S);
    acquire(1, bucket_keys[WAYS], 50 + WAYS, MODE_X);
    acquire(1, bucket_keys[WAYS], 51 + WAYS, MODE_X);
    settle("freed way");
    expect_outcome("full bucket", KIND_GRANT, WAYS + 2);
  end
  release_all("full bucket");

  // Full buckets 0 and 127 on every engine, so that every bucket bit of every way's read address is used.
  // Each fill is a burst on both lanes, started after none, one or two single acquires to shift the ways that
  // back-to-back pairs take. Every key is then acquired twice back to back.
  for (int offset = 0; offset < 3; offset++) begin
    bit [55:0] fill_keys [4][2][WAYS + 1];
    set_mark();
    for (int target = 0; target < 4; target++)
      for (int side = 0; side < 2; side++) begin
        for (int way = 0; way <= WAYS; way++)
          fill_keys[target][side][way] = key_in(target, side ? BUCKETS - 1 : 0);
        for (int way = 0; way < offset; way++)
          acquire(0, fill_keys[target][side][way], 600 + way, MODE_S);
      end
    settle("fill start");
    for (int target = 0; target < 4; target++)
      for (int side = 0; side < 2; side++)
        for (int way = offset; way <= WAYS; way++)
          acquire(way % 2, fill_keys[target][side][way], 600 + way, MODE_S);
    settle("fill burst");
    expect_outcome("full buckets", KIND_GRANT, 8 * WAYS);
    expect_outcome("full buckets", KIND_OVERFLOW, 8);
    for (int target = 0; target < 4; target++)
      for (int side = 0; side < 2; side++)
        for (int way = 0; way <= WAYS; way++) begin
          acquire(0, fill_keys[target][side][way], 620, MODE_S);
          acquire(0, fill_keys[target][side][way], 621, MODE_S);
        end
    settle("full buckets revisited");
    expect_outcome("full buckets revisited", KIND_GRANT, 24 * WAYS);
    expect_outcome("full buckets revisited", KIND_OVERFLOW, 24);
    release_all("full buckets");
  end

  // node pool of every engine: 255 first waits take 510 nodes, one append takes the 511th, then every wait overflows
  set_mark();
  begin
    bit [55:0] pool_keys [4][258];
    for (int lock = 0; lock < 200; lock++)
      txn_timestamp[512 + lock] = 90000 + lock;
    for (int target = 0; target < 4; target++)
      for (int lock = 0; lock < 258; lock++) begin
        pool_keys[target][lock] = fresh_key(target);
        acquire(lock % 2, pool_keys[target][lock], 512 + lock % 200, MODE_X);
        if (lock % 32 == 31)
          settle("pool holders");
      end
    settle("pool holders");
    for (int waiter = 0; waiter < 64; waiter++)
      txn_timestamp[800 + waiter] = 20000 + waiter;
    for (int lock = 0; lock < 255; lock++)
      for (int target = 0; target < 4; target++)
        acquire(lock % 2, pool_keys[target][lock], 800 + lock % 64, MODE_X);
    settle("pool waits");
    for (int target = 0; target < 4; target++)
      check_value($sformatf("engine %0d free nodes after 255 first waits", target), 2, engines[target].free_nodes);
    txn_timestamp[900] = 100;
    txn_timestamp[901] = 101;
    for (int target = 0; target < 4; target++)
      acquire(target % 2, pool_keys[target][0], 900, MODE_IS);
    settle("last node");
    for (int target = 0; target < 4; target++) begin
      check_value($sformatf("engine %0d free nodes after an append", target), 1, engines[target].free_nodes);
      acquire(1, pool_keys[target][1], 901, MODE_IS);
      acquire(0, pool_keys[target][256], 901, MODE_IS);
      acquire(1, pool_keys[target][257], 901, MODE_S);
    end
    settle("pool overflow");
    expect_outcome("node pool", KIND_WAIT, 4 * 256);
    expect_outcome("node pool", KIND_OVERFLOW, 4 * 3);

    // Churn at exhaustion: each grant walk frees a lock's two nodes and a first wait takes them back, so that
    // every node is in turn one of exactly two free. Lock 0's walk frees one node first to leave none free.
    set_mark();
    for (int waiter = 0; waiter < 64; waiter++)
      txn_timestamp[720 + waiter] = 200 + waiter;
    for (int target = 0; target < 4; target++) begin
      release_lock(target % 2, pool_keys[target][0], 512, MODE_X);
      acquire(target % 2, pool_keys[target][256], 720 + target * 16, MODE_X);
    end
    for (int lock = 1; lock < 255; lock++)
      for (int target = 0; target < 4; target++) begin
        release_lock(target % 2, pool_keys[target][lock], 512 + lock % 200, MODE_X);
        acquire(target % 2, pool_keys[target][lock], 720 + target * 16 + lock % 16, MODE_X);
      end
    settle("churn at exhaustion");
    for (int target = 0; target < 4; target++)
      check_value($sformatf("engine %0d free nodes after the churn", target), 0, engines[target].free_nodes);
    expect_outcome("churn at exhaustion", KIND_WAIT, 4 * 255);
    expect_outcome("churn at exhaustion", KIND_LATE_GRANT, 4 * 255);
  end
  release_all("node pool");
  for (int target = 0; target < 4; target++)
    check_value($sformatf("engine %0d free nodes after clean-up", target), NODES, engines[target].free_nodes);

  // two waiting acquires of one transaction, on one engine and on two
  set_mark();
  txn_timestamp[60] = 9000;
  txn_timestamp[61] = 8000;
  begin
    bit [55:0] first_key;
    bit [55:0] second_key;
    bit [55:0] third_key;
    first_key = fresh_key(0);
    second_key = fresh_key(0);
    third_key = fresh_key(2);
    acquire(0, first_key, 60, MODE_X);
    acquire(0, second_key, 60, MODE_X);
    acquire(0, third_key, 60, MODE_X);
    acquire(1, first_key, 61, MODE_S);
    acquire(1, second_key, 61, MODE_IX);
    acquire(1, third_key, 61, MODE_X);
    settle("one transaction waits three times");
    expect_outcome("three waits", KIND_WAIT, 3);
    release_lock(0, third_key, 60, MODE_X);
    release_lock(0, second_key, 60, MODE_X);
    release_lock(0, first_key, 60, MODE_X);
    settle("three late grants");
    expect_outcome("three waits", KIND_LATE_GRANT, 3);
  end
  release_all("two waits");

  node_map_sweep(0);
endtask

// FREE-NODE MAP
// The map hands out its lowest and highest free nodes. After a core reset, lock P takes nodes 0, 1 and the top
// three, and the long queue's waiters then sit on consecutive nodes from node 2 up, so the queue fills the map
// from the bottom, and draining its first d waiters leaves nodes 2 to d + 1 free below a full top. A first wait
// at each stop takes the highest free node there, and a refill to exhaustion shows any node lost or given twice.
// At node 218 a run of first waits takes nodes 218 down to 208, and a free node 218 alone above node 207 is
// then taken from the top. Node 211 of that run is made a waiter's node by an append, so that it is freed through
// the first release slot, and node 215 alone through the second.
task automatic node_map_sweep(int target);
  bit [55:0] pool_key;
  bit [55:0] long_key;
  bit [55:0] stop_keys [8];
  bit [55:0] run_keys [11];
  int run_txns [11][3];                        // holder, waiter and an appended waiter
  int long_queue[$];                           // current holder first, then the waiters in queue order
  int spare_txns[$];
  int stops[$];
  int drained;
  int appends;
  bit [31:0] stamp;

  core_reset(10);
  wait_running("free-node map");
  set_mark();
  stops = '{125, 180, 215, 218, 237, 245, 285};
  for (int txn = 0; txn < 1000; txn++)
    spare_txns.push_back(txn);
  stamp = 700000;

  // holders
  pool_key = fresh_key(target);
  long_key = fresh_key(target);
  txn_timestamp[1000] = 900000;
  txn_timestamp[1001] = 900000;
  acquire(0, pool_key, 1000, MODE_X);
  acquire(0, long_key, 1001, MODE_X);
  for (int stop = 0; stop < 8; stop++) begin
    stop_keys[stop] = fresh_key(target);
    txn_timestamp[1002 + stop] = 900000;
    txn_timestamp[1014 + stop] = 850000 - stop;
    acquire(0, stop_keys[stop], 1002 + stop, MODE_X);
  end
  for (int run = 0; run < 11; run++) begin
    run_keys[run] = fresh_key(target);
    run_txns[run][0] = spare_txns.pop_back();
    run_txns[run][1] = spare_txns.pop_back();
    run_txns[run][2] = spare_txns.pop_back();
    txn_timestamp[run_txns[run][2]] = 850000 - run;
    txn_timestamp[run_txns[run][0]] = 900000;
    txn_timestamp[run_txns[run][1]] = 860000 - run;
    acquire(0, run_keys[run], run_txns[run][0], MODE_X);
  end
  long_queue.push_back(1001);
  settle("free-node map holders");

  // lock P takes the two nodes at each end and one more at the top
  for (int waiter = 0; waiter < 4; waiter++)
    txn_timestamp[1010 + waiter] = 800000 - waiter;
  acquire(0, pool_key, 1010, MODE_X);
  acquire(0, pool_key, 1011, MODE_X);
  acquire(0, pool_key, 1012, MODE_X);
  for (int waiter = 0; waiter < 2; waiter++) begin
    int txn;
    txn = spare_txns.pop_front();
    txn_timestamp[txn] = stamp--;
    acquire(0, long_key, txn, MODE_X);
    long_queue.push_back(txn);
  end
  acquire(0, pool_key, 1013, MODE_X);
  settle("free-node map ends");
  check_value("free nodes after both ends are taken", NODES - 8, engines[target].free_nodes);

  // fill from the bottom, then two waits overflow
  appends = engines[target].free_nodes - 1;
  for (int waiter = 0; waiter < appends + 2; waiter++) begin
    int txn;
    txn = spare_txns.pop_front();
    txn_timestamp[txn] = stamp--;
    acquire(0, long_key, txn, MODE_X);
    if (waiter < appends)
      long_queue.push_back(txn);
    else
      spare_txns.push_back(txn);
  end
  settle("free-node map filled from the bottom");
  expect_outcome("free-node map filled", KIND_OVERFLOW, 2);
  check_value("free nodes after the fill", 1, engines[target].free_nodes);

  // drain to each stop, then a first wait takes the pair and the map refills from its highest node
  set_mark();
  drained = 0;
  for (int stop = 0; stop < 8; stop++) begin
    if (stop < stops.size())
      while (drained < stops[stop] - 1) begin
        int holder;
        holder = long_queue.pop_front();
        release_lock(0, long_key, holder, MODE_X);
        spare_txns.push_back(holder);
        drained++;
      end
    acquire(0, stop_keys[stop], 1014 + stop, MODE_X);
    settle("free-node map stop");
    if (stop < stops.size() && stops[stop] == 218) begin
      for (int run = 0; run < 10; run++)
        acquire(0, run_keys[run], run_txns[run][1], MODE_X);
      release_lock(0, run_keys[0], run_txns[0][0], MODE_X);
      release_lock(0, run_keys[0], run_txns[0][1], MODE_X);
      acquire(0, run_keys[10], run_txns[10][1], MODE_X);
      acquire(0, run_keys[6], run_txns[6][2], MODE_X);
      settle("free-node map run below node 218");
    end
  end
  expect_outcome("free-node map stops", KIND_WAIT, 8 + 12);
  expect_outcome("free-node map stops", KIND_LATE_GRANT, drained + 1);

  // the stop and run locks give their nodes back through both release slots
  set_mark();
  for (int stop = 0; stop < 8; stop++) begin
    release_lock(0, stop_keys[stop], 1002 + stop, MODE_X);
    release_lock(0, stop_keys[stop], 1014 + stop, MODE_X);
  end
  for (int run = 1; run < 11; run++) begin
    release_lock(0, run_keys[run], run_txns[run][0], MODE_X);
    release_lock(0, run_keys[run], run_txns[run][1], MODE_X);
    if (run == 6)
      release_lock(0, run_keys[run], run_txns[run][2], MODE_X);
  end
  settle("free-node map stop locks");
  expect_outcome("free-node map stop locks", KIND_LATE_GRANT, 8 + 11);

  // refill to exhaustion through the freed nodes
  set_mark();
  appends = engines[target].free_nodes - 1;
  for (int waiter = 0; waiter < appends + 2; waiter++) begin
    int txn;
    txn = spare_txns.pop_front();
    txn_timestamp[txn] = stamp--;
    acquire(0, long_key, txn, MODE_X);
    if (waiter < appends)
      long_queue.push_back(txn);
    else
      spare_txns.push_back(txn);
  end
  settle("free-node map refilled");
  expect_outcome("free-node map refilled", KIND_OVERFLOW, 2);
  check_value("free nodes after the refill", 1, engines[target].free_nodes);

  // every waiter is granted in queue order
  while (long_queue.size() > 0) begin
    int holder;
    holder = long_queue.pop_front();
    release_lock(0, long_key, holder, MODE_X);
    if (long_queue.size() % 128 == 0)
      settle("free-node map drain");
  end
  release_lock(0, pool_key, 1000, MODE_X);
  for (int txn = 1010; txn < 1014; txn++)
    release_lock(0, pool_key, txn, MODE_X);
  settle("free-node map drain");
  check_value("free nodes after the drain", NODES, engines[target].free_nodes);
  release_all("free-node map");
endtask

// WAIT-DIE
task automatic test_policy_wait_die_on(int turn);
  bit [31:0] shift;
  bit [55:0] key;
  int dies;
  shift = 32'(turn) * 100000;

  // wait and die
  set_mark();
  key = fresh_key(turn);
  txn_timestamp[100] = shift + 500;
  txn_timestamp[101] = shift + 400;
  txn_timestamp[102] = shift + 600;
  acquire(0, key, 100, MODE_X);
  acquire(1, key, 101, MODE_X);
  acquire(0, key, 102, MODE_X);
  settle("wait and die");
  expect_outcome("wait and die", KIND_WAIT, 1);
  expect_outcome("wait and die", KIND_DIE, 1);
  release_all("wait and die");

  // the drain flag: an old released reader's bound stops new grants only until the lock drains
  set_mark();
  key = fresh_key((1 + turn) % 4);
  txn_timestamp[110] = shift + 100;
  txn_timestamp[111] = shift + 900;
  txn_timestamp[112] = shift + 300;
  txn_timestamp[113] = shift + 950;
  txn_timestamp[114] = shift + 50;
  acquire(0, key, 110, MODE_S);
  acquire(0, key, 111, MODE_S);
  release_lock(0, key, 110, MODE_S);
  acquire(0, key, 112, MODE_X);
  acquire(0, key, 113, MODE_S);
  acquire(0, key, 113, MODE_IS);
  settle("drain flag set");
  expect_outcome("drain flag", KIND_DIE, 3);
  acquire(1, key, 114, MODE_S);
  settle("older reader waits while draining");
  expect_outcome("drain flag", KIND_WAIT, 1);
  release_lock(1, key, 111, MODE_S);
  settle("drained");
  release_lock(1, key, 114, MODE_S);
  acquire(0, key, 112, MODE_X);
  acquire(1, key, 113, MODE_S);
  settle("bound restarted");
  expect_outcome("oldest live transaction granted after the drain", KIND_GRANT, 3);
  expect_outcome("drain flag", KIND_DIE, 4);
  release_all("drain flag");

  // equal timestamps die: an upgrade by the holder, and another number with the same timestamp
  set_mark();
  key = fresh_key((2 + turn) % 4);
  txn_timestamp[120] = shift + 700;
  txn_timestamp[121] = shift + 700;
  acquire(0, key, 120, MODE_S);
  acquire(0, key, 120, MODE_X);
  acquire(1, key, 121, MODE_X);
  settle("equal timestamps");
  expect_outcome("equal timestamps", KIND_DIE, 2);
  release_all("equal timestamps");

  // older requests behind a die keep waiting in order
  set_mark();
  key = fresh_key((3 + turn) % 4);
  dies = 0;
  txn_timestamp[130] = shift + 3000;
  for (int waiter = 0; waiter < 5; waiter++)
    txn_timestamp[131 + waiter] = shift + 2000 - waiter * 100 + (waiter == 2 ? 500 : 0);
  acquire(0, key, 130, MODE_S);
  for (int waiter = 0; waiter < 5; waiter++)
    acquire(0, key, 131 + waiter, waiter % 2 ? MODE_X : MODE_IX);
  settle("mixed waits");
  expect_outcome("mixed waits", KIND_DIE, 1);
  expect_outcome("mixed waits", KIND_WAIT, 4);
  release_all("mixed waits");
endtask

// wait-die scenarios on every engine, each turn on later timestamps
task automatic test_policy_wait_die();
  for (int turn = 0; turn < 4; turn++)
    test_policy_wait_die_on(turn);
endtask

// WOUND-WAIT
task automatic test_policy_wound_wait_on(int turn);
  bit [31:0] shift;
  int wounded_before;
  bit [55:0] key;
  int retries;
  shift = 32'(turn) * 100000;
  wounded_before = int'(status_count[STATUS_WOUNDED]);

  // wait behind a younger holder, wound a sole holder, die behind a waiter
  set_mark();
  key = fresh_key(turn);
  txn_timestamp[201] = shift + 500;
  txn_timestamp[202] = shift + 600;
  txn_timestamp[203] = shift + 400;
  acquire(0, key, 201, MODE_X);
  acquire(1, key, 202, MODE_X);
  acquire(0, key, 203, MODE_X);
  settle("wait then die");
  expect_outcome("younger waits", KIND_WAIT, 1);
  expect_outcome("older dies behind a waiter", KIND_DIE, 1);
  release_all("wait then die");

  // requester and holder in different transaction banks
  for (int bank = 0; bank < 4; bank++) begin
    int holder;
    int requester;
    set_mark();
    key = fresh_key((bank + turn) % 4);
    holder = txn_in_bank(bank, 60);
    requester = txn_in_bank((bank + 1 + bank / 2) % 4, 70);
    txn_timestamp[holder] = shift + 5000 + bank;
    txn_timestamp[requester] = shift + 1000 + bank;
    acquire(bank % 2, key, holder, MODE_X);
    settle("wound set-up");
    acquire(1 - bank % 2, key, requester, MODE_S);
    settle("wound");
    expect_outcome("wound", KIND_WOUND, 1);
    expect_outcome("wound", KIND_WAIT, 1);
    check_value("wound notices", wounded_before + bank + 1, status_count[STATUS_WOUNDED]);
    release_lock(0, key, holder, MODE_X);
    settle("wounded holder releases");
    expect_outcome("wounded holder releases", KIND_LATE_GRANT, 1);
    release_all("wound");
  end

  // a restarted transaction, same number and timestamp, wounded again
  set_mark();
  txn_timestamp[290] = shift + 8000;
  txn_timestamp[291] = shift + 1500;
  txn_timestamp[292] = shift + 1400;
  key = fresh_key((1 + turn) % 4);
  acquire(0, key, 290, MODE_X);
  settle("first life");
  acquire(1, key, 291, MODE_X);
  settle("first wound");
  release_lock(0, key, 290, MODE_X);
  settle("abort");
  key = fresh_key((2 + turn) % 4);
  acquire(0, key, 290, MODE_X);
  settle("second life");
  acquire(1, key, 292, MODE_IX);
  settle("second wound");
  expect_outcome("wounded twice", KIND_WOUND, 2);
  release_lock(0, key, 290, MODE_X);
  settle("second abort");
  release_all("restart");

  // equal timestamps die
  set_mark();
  key = fresh_key((3 + turn) % 4);
  txn_timestamp[250] = shift + 3000;
  txn_timestamp[251] = shift + 3000;
  acquire(0, key, 250, MODE_S);
  acquire(0, key, 250, MODE_X);
  acquire(1, key, 251, MODE_X);
  settle("equal timestamps");
  expect_outcome("equal timestamps", KIND_DIE, 2);
  release_all("equal timestamps");

  // the oldest transaction against overlapping readers dies until they drain
  set_mark();
  key = fresh_key(turn);
  retries = 0;
  txn_timestamp[260] = shift + 10;
  for (int reader = 0; reader < 4; reader++)
    txn_timestamp[261 + reader] = shift + 9000 + reader;
  acquire(0, key, 261, MODE_S);
  acquire(1, key, 262, MODE_S);
  settle("readers");
  for (int round = 0; round < 6; round++) begin
    int leaving;
    int joining;
    leaving = 261 + round % 4;
    joining = 261 + (round + 2) % 4;
    acquire(0, key, 260, MODE_X);
    settle("oldest tries");
    release_lock(0, key, leaving, MODE_S);
    acquire(1, key, joining, MODE_S);
    settle("readers overlap");
  end
  retries = since_mark(KIND_DIE);
  release_all("readers drain");
  acquire(0, key, 260, MODE_X);
  settle("oldest after the drain");
  expect_outcome("oldest granted once the readers drain", KIND_GRANT, 9);
  $display("wound-wait: the oldest transaction died %0d times against overlapping readers", retries);
  check_value("oldest transaction retries", 6, retries);
  release_all("oldest");
endtask

// wound-wait scenarios on every engine, each turn on later timestamps
task automatic test_policy_wound_wait();
  for (int turn = 0; turn < 4; turn++)
    test_policy_wound_wait_on(turn);
endtask

// HAZARDS
task automatic test_hazards();
  bit [55:0] keys [8];
  int engine;

  // A, then requests to other buckets of the engine, then D to A's key or bucket
  for (int gap = 0; gap < 6; gap++)
    for (int same_key = 0; same_key < 2; same_key++) begin
      set_mark();
      engine = (gap + same_key) % 4;
      keys[0] = fresh_key(engine);
      keys[1] = same_key ? keys[0] : key_in(engine, bucket_of(keys[0]));
      txn_timestamp[300] = 100;
      txn_timestamp[301] = 200;
      acquire(0, keys[0], 300, MODE_X);
      for (int other = 0; other < gap; other++)
        acquire(0, fresh_key(engine), 302 + other, MODE_S);
      acquire(0, keys[1], 301, MODE_X);
      settle("forwarding distance");
      expect_outcome("forwarding distance", KIND_GRANT, 1 + gap + (same_key ? 0 : 1));
      expect_outcome("forwarding distance", KIND_DIE, same_key);
      release_lock(0, keys[0], 300, MODE_X);
      release_lock(1, keys[1], 301, MODE_X);
      settle("forwarding release");
      expect_outcome("forwarding release", KIND_ERROR, same_key);
      release_all("forwarding");
    end

  // a release that starts a walk, then requests to other buckets, then an acquire of the lock
  for (int gap = 0; gap < 5; gap++) begin
    set_mark();
    engine = gap % 4;
    keys[0] = fresh_key(engine);
    txn_timestamp[310] = 500;
    txn_timestamp[311] = 400;
    txn_timestamp[312] = 900;
    acquire(0, keys[0], 310, MODE_X);
    acquire(0, keys[0], 311, MODE_X);
    settle("walk hazard set-up");
    release_lock(0, keys[0], 310, MODE_X);
    for (int other = 0; other < gap; other++)
      acquire(0, fresh_key(engine), 320 + other, MODE_IX);
    acquire(0, keys[0], 312, MODE_IS);
    settle("walk hazard");
    expect_outcome("walk hazard", KIND_LATE_GRANT, 1);
    expect_outcome("walk hazard", KIND_DIE, 1);
    release_all("walk hazard");
  end

  // back-to-back random requests to one bucket, mostly one way, on both lanes
  for (int round = 0; round < 8; round++) begin
    bit [15:0] recent_tags [$];
    engine = round % 4;
    keys[0] = fresh_key(engine);
    keys[1] = key_in(engine, bucket_of(keys[0]));
    keys[2] = fresh_key(engine);
    for (int txn = 330; txn < 338; txn++)
      txn_timestamp[txn] = 1000 + random_below(16) * 8;
    for (int step = 0; step < 64; step++) begin
      int pick;
      int txn;
      bit [55:0] key;
      request_t request;
      pick = random_below(100);
      txn = 330 + random_below(8);
      key = keys[random_below(10) < 7 ? 0 : 1 + random_below(2)];
      if (pick < 55)
        request = make_request(key, txn[9:0], random_mode(), OP_ACQUIRE);
      else if (pick < 90)
        request = make_request(key, txn[9:0], random_mode(), OP_RELEASE);
      else begin
        request = make_request(key, txn[9:0], MODE_IS, OP_CANCEL);
        if (recent_tags.size() > 0)
          request.tag = recent_tags[random_below(recent_tags.size())];
      end
      if (request.op == OP_ACQUIRE)
        recent_tags.push_back(request.tag);
      send(random_below(2), request);
    end
    settle("one bucket back to back");
    release_all("one bucket back to back");
  end

  // A grant walk on each way of a full bucket, on every engine. The request behind each release is read
  // during the walk and names the next way, so the walk's head writes must go to the walked way alone.
  for (int target = 0; target < 4; target++) begin
    bit [55:0] way_keys [WAYS];
    int bucket;
    set_mark();
    bucket = empty_bucket(target);
    for (int way = 0; way < WAYS; way++) begin
      way_keys[way] = key_in(target, bucket);
      txn_timestamp[350 + way] = 8000 + way;
      txn_timestamp[370 + way] = 1000 + way;
      acquire(way % 2, way_keys[way], 350 + way, MODE_X);
    end
    settle("walked bucket holders");
    for (int way = 0; way < WAYS; way++)
      acquire(way % 2, way_keys[way], 370 + way, MODE_S);
    settle("walked bucket waiters");
    for (int way = 0; way < WAYS; way++) begin
      release_lock(0, way_keys[way], 350 + way, MODE_X);
      release_lock(0, way_keys[(way + 1) % WAYS], 390, MODE_IS);
      settle("walk with a request behind it");
    end
    for (int way = 0; way < WAYS; way++)
      acquire(way % 2, way_keys[way], 391, MODE_IS);
    settle("walked bucket revisited");
    expect_outcome("walked bucket", KIND_GRANT, 2 * WAYS);
    expect_outcome("walked bucket", KIND_WAIT, WAYS);
    expect_outcome("walked bucket", KIND_LATE_GRANT, WAYS);
    expect_outcome("walked bucket", KIND_ERROR, WAYS);
    release_all("walked bucket");
  end

  // both lanes to one bucket in one cycle: lane 0 first
  for (int order = 0; order < 4; order++) begin
    request_t first;
    request_t second;
    set_mark();
    keys[0] = fresh_key(order);
    keys[1] = order < 2 ? keys[0] : key_in(order, bucket_of(keys[0]));
    txn_timestamp[340] = (order % 2) ? 800 : 200;
    txn_timestamp[341] = 500;
    first = make_request(keys[0], 340, MODE_X, OP_ACQUIRE);
    second = make_request(keys[1], 341, MODE_X, OP_ACQUIRE);
    send_pair(first, second);
    settle("both lanes one bucket");
    if (order < 2)
      expect_outcome("lane 0 first", order == 0 ? KIND_DIE : KIND_WAIT, 1);
    else
      expect_outcome("lane 0 first", KIND_GRANT, 2);
    release_all("both lanes one bucket");
  end
endtask

// TRANSACTION ENTRIES
task automatic test_txn_entries();
  bit [55:0] key;
  bit [55:0] other_key;
  bit [55:0] keys [3];

  // waits count up and down across engines
  set_mark();
  txn_timestamp[400] = 9000;
  txn_timestamp[401] = 9500;
  for (int lock = 0; lock < 3; lock++) begin
    keys[lock] = fresh_key(lock);
    acquire(0, keys[lock], 400, MODE_X);
  end
  settle("holders");
  for (int lock = 0; lock < 3; lock++)
    acquire(1, keys[lock], 401, MODE_S);
  settle("three waits");
  release_lock(0, keys[1], 400, MODE_X);
  settle("one late grant");
  release_lock(0, keys[0], 400, MODE_X);
  release_lock(0, keys[2], 400, MODE_X);
  settle("two late grants");
  expect_outcome("waits counting", KIND_LATE_GRANT, 3);
  release_all("waits counting");

  // a wound sets the flag in every later response of that life, and a new timestamp starts afresh
  set_mark();
  txn_timestamp[410] = 7000;
  txn_timestamp[411] = 2000;
  key = fresh_key(3);
  other_key = fresh_key(0);
  acquire(0, key, 410, MODE_X);
  settle("holder");
  acquire(1, key, 411, MODE_X);
  settle("wound");
  acquire(0, other_key, 410, MODE_S);
  settle("wounded grant");
  release_lock(0, key, 410, MODE_X);
  release_lock(0, other_key, 410, MODE_S);
  settle("abort");
  restart_txn(410);
  acquire(0, other_key, 410, MODE_S);
  settle("fresh entry");
  expect_outcome("wound flag", KIND_WOUND, 1);
  release_all("wound flag");

  // a wound event from a finished life leaves the new entry alone
  set_mark();
  txn_timestamp[420] = 6000;
  txn_timestamp[421] = 1000;
  key = fresh_key(1);
  other_key = fresh_key(2);
  acquire(0, key, 420, MODE_X);
  settle("old life holds");
  restart_txn(420);
  acquire(0, other_key, 420, MODE_IX);
  settle("new life");
  acquire(1, key, 421, MODE_X);
  settle("late wound");
  expect_outcome("late wound", KIND_WOUND, 1);
  check_value("no notice for a finished life", 0, status_count[STATUS_WOUNDED] - 1);
  acquire(0, other_key, 420, MODE_IX);
  settle("new life unchanged");
  release_lock(0, key, 420, MODE_X);
  settle("late release of the finished life");
  expect_outcome("late release", KIND_LATE_GRANT, 1);
  acquire(0, other_key, 420, MODE_IX);
  settle("new life unchanged after the late release");
  release_all("late wound");

  // stale wounds in a row, for holders of each transaction bank, then an answered acquire of each bank
  for (int bank = 0; bank < 4; bank++) begin
    bit [55:0] stale_keys [10];
    set_mark();
    for (int round = 0; round < 10; round++) begin
      int holder;
      holder = txn_in_bank(bank, 120 + round);
      restart_txn(holder);
      stale_keys[round] = fresh_key(round % 4);
      acquire(round % 2, stale_keys[round], holder, MODE_X);
    end
    settle("stale wound holders");
    for (int round = 0; round < 10; round++) begin
      int holder;
      int requester;
      holder = txn_in_bank(bank, 120 + round);
      requester = txn_in_bank(bank, 140 + round);
      restart_txn(holder);
      acquire(0, fresh_key(round % 4), holder, MODE_IS);
      txn_timestamp[requester] = 32'd5 + 32'(round);
      acquire(1, stale_keys[round], requester, MODE_S);
    end
    settle("stale wounds");
    expect_outcome("stale wounds", KIND_WOUND, 10);
    for (int round = 0; round < 10; round++)
      acquire(round % 2, fresh_key(round % 4), txn_in_bank(bank, 160 + round), MODE_S);
    settle("answers after stale wounds");
    for (int round = 0; round < 10; round++)
      release_lock(0, stale_keys[round], txn_in_bank(bank, 120 + round), MODE_X);
    settle("stale wound holders release");
    expect_outcome("stale wounds", KIND_LATE_GRANT, 10);
    release_all("stale wounds");
  end

  // many waits of one transaction on one engine, then granted in turn
  set_mark();
  txn_timestamp[440] = 30000;
  txn_timestamp[441] = 31000;
  for (int lock = 0; lock < 20; lock++) begin
    key = fresh_key(lock % 4);
    acquire(0, key, 440, MODE_S);
    acquire(1, key, 441, MODE_X);
  end
  settle("twenty waits");
  expect_outcome("twenty waits", KIND_WAIT, 20);
  release_all("twenty waits");

  // the waits count stops at 255 and counts down from there; one engine at a time keeps the order known
  set_mark();
  txn_timestamp[450] = 60000;
  begin
    bit [55:0] wait_keys [258];
    int holder;
    for (int lock = 0; lock < 258; lock++) begin
      holder = 460 + lock % 100;
      txn_timestamp[holder] = 50000 + lock % 100;
      wait_keys[lock] = fresh_key(lock < 120 ? 0 : lock < 240 ? 1 : 2);
      acquire(lock % 2, wait_keys[lock], holder, MODE_X);
    end
    settle("saturation holders");
    for (int lock = 0; lock < 258; lock++) begin
      acquire(0, wait_keys[lock], 450, MODE_S);
      if (lock == 119 || lock == 239)
        settle("saturation waits");
    end
    settle("saturation waits");
    expect_outcome("258 waits", KIND_WAIT, 258);
    for (int lock = 0; lock < 258; lock++) begin
      release_lock(0, wait_keys[lock], 460 + lock % 100, MODE_X);
      if (lock == 119 || lock == 239)
        settle("saturation grants");
    end
    settle("saturation grants");
    expect_outcome("258 late grants", KIND_LATE_GRANT, 258);
  end
  release_all("saturation");

  // Back-to-back events of two entries in each transaction bank, from each engine alone. The second
  // transaction already waits once, so its grant must read its own entry, not the one just written.
  for (int bank = 0; bank < 4; bank++) begin
    int waiter;
    int other;
    bit [55:0] wait_key;
    set_mark();
    waiter = txn_in_bank(bank, 170);
    other = txn_in_bank(bank, 171);
    txn_timestamp[470] = 10;
    txn_timestamp[waiter] = 40000 + bank;
    txn_timestamp[other] = 41000 + bank;
    wait_key = fresh_key(bank);
    acquire(0, wait_key, 470, MODE_X);
    settle("entry pair holder");
    acquire(1, wait_key, waiter, MODE_S);
    settle("entry pair wait");
    for (int target = 0; target < 4; target++) begin
      send_pair(make_request(fresh_key(target), other[9:0], MODE_IX, OP_ACQUIRE),
                make_request(fresh_key(target), waiter[9:0], MODE_IX, OP_ACQUIRE));
      send_pair(make_request(fresh_key(target), waiter[9:0], MODE_IS, OP_ACQUIRE),
                make_request(fresh_key(target), other[9:0], MODE_IS, OP_ACQUIRE));
      settle("entry pair grants");
    end
    expect_outcome("entry pairs", KIND_GRANT, 1 + 16);
    expect_outcome("entry pairs", KIND_WAIT, 1);
    release_all("entry pairs");
  end

  // Two engines feed one transaction bank in the same cycles, so the bank's queue issues every second
  // event. Each lane's transaction waits and is then granted; the two entries differ in index bit 2 only
  // (transaction bit 4), so a grant issued two cycles behind its own wait must see the wait.
  for (int round = 0; round < 8; round++) begin
    int bank;
    int first_engine;
    int second_engine;
    int lane_txns [2];
    bit [55:0] wait_keys [2];
    request_t lane_requests [2][$];
    set_mark();
    bank = round % 4;
    first_engine = round % 4;
    second_engine = (round + 1 + round / 4) % 4;
    lane_txns[0] = txn_in_bank(bank, 8 * (round / 4) + 4);
    lane_txns[1] = txn_in_bank(bank, 8 * (round / 4));
    txn_timestamp[475] = 10;
    wait_keys[0] = fresh_key(first_engine);
    wait_keys[1] = fresh_key(second_engine);
    acquire(0, wait_keys[0], 475, MODE_X);
    acquire(1, wait_keys[1], 475, MODE_X);
    settle("queued pair holders");
    for (int lane = 0; lane < 2; lane++) begin
      int engine;
      engine = lane ? second_engine : first_engine;
      restart_txn(lane_txns[lane]);
      lane_requests[lane].push_back(make_request(wait_keys[lane], lane_txns[lane][9:0], MODE_S, OP_ACQUIRE));
      for (int grant = 0; grant < 3; grant++)
        lane_requests[lane].push_back(make_request(fresh_key(engine), lane_txns[lane][9:0], MODE_IS, OP_ACQUIRE));
    end
    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || req_valid != 2'b00)
      @(negedge clk);
    for (int lane = 0; lane < 2; lane++)
      foreach (lane_requests[lane][index])
        lane_queue[lane].push_back(lane_requests[lane][index]);
    settle("queued pairs");
    expect_outcome("queued pairs", KIND_WAIT, 2);
    expect_outcome("queued pairs", KIND_GRANT, 2 + 6);
    release_all("queued pairs");
  end
endtask

// RESETS
task automatic run_traffic(int cycles, int ring_frames);
  generate_traffic = 1;
  for (int frame = 0; frame < ring_frames; frame++) begin
    bit [15:0] value;
    ring_read(8'h00, value);
  end
  tick(cycles);
  generate_traffic = 0;
endtask

task automatic test_reset_core();
  longint first_ready;
  set_mark();
  run_traffic(400, 0);
  settle("before reset");
  release_all("before reset");

  // reset in mid-traffic under contention, with responses stalled at random
  contend_percent = 20;
  cancel_percent = 2;
  generate_traffic = 1;
  response_mode = 1;
  tick(300);
  core_reset(20);
  wait_running("mid-traffic reset");
  first_ready = cycle;
  check_value("policy kept across a core reset", 1, core_policy);
  check_value("tile kept across a core reset", 3, core_tile);
  check_value("recovery includes the clearing sweep", 1, recovery_cycles > 128);
  check_value("request taken in the first cycle after ready returned", running_cycle, first_accept_cycle);
  tick(300);
  generate_traffic = 0;
  contend_percent = 3;
  cancel_percent = 0;
  settle("after reset");
  release_all("after reset");

  // wound-wait still in force after the reset
  begin
    bit [55:0] key;
    set_mark();
    key = fresh_key(2);
    txn_timestamp[500] = 9000;
    txn_timestamp[501] = 100;
    acquire(0, key, 500, MODE_X);
    settle("holder");
    acquire(1, key, 501, MODE_X);
    settle("wound after reset");
    expect_outcome("wound after reset", KIND_WOUND, 1);
    release_all("wound after reset");
  end

  // a reset while a walk is running
  for (int offset = 0; offset < 6; offset++) begin
    bit [55:0] key;
    key = fresh_key(offset % 4);
    txn_timestamp[510] = 9000;
    for (int waiter = 0; waiter < 8; waiter++)
      txn_timestamp[511 + waiter] = 9100 + waiter * 10;
    acquire(0, key, 510, MODE_X);
    for (int waiter = 0; waiter < 8; waiter++)
      acquire(1, key, 511 + waiter, MODE_S);
    settle("walk set-up");
    release_lock(0, key, 510, MODE_X);
    tick(4 + offset * 3);
    core_reset(8 + offset);
    wait_running("reset during a walk");
    key = fresh_key(offset % 4);
    acquire(0, key, 520, MODE_X);
    settle("after reset during a walk");
    release_all("after reset during a walk");
  end
  ring_check(8'h03, 16'h0003, "STATUS after core resets");
endtask

task automatic test_reset_ring();
  bit [55:0] key;
  longint accepted_before;
  longint responses_before;
  int zero_before;
  bit [15:0] value;

  // a snapshot that the ring reset must clear
  run_traffic(200, 0);
  settle("snapshot before the ring reset");
  ring_write(8'h02, 16'h0001);
  repeat (20) @(negedge ring_clk);
  ring_read(8'h10, value);
  check_value("ACCEPTED_LO before the ring reset", accepted & 16'hFFFF, value);

  // reset in the middle of frames and core traffic
  ring_write(8'h01, 16'h0003);
  generate_traffic = 1;
  ring_random_idle = 1;
  tick(200);
  for (int frame = 0; frame < 2; frame++) begin
    ring_queue.push_back('{frame: 1, data: 16'h0000});
    ring_queue.push_back('{frame: 0, data: 16'h1234});
  end
  accepted_before = accepted;
  responses_before = responses_taken;
  zero_before = ring_zero_checked;
  ring_reset(12);
  check_value("core keeps taking requests during a ring reset", 1, accepted > accepted_before + 50);
  check_value("core keeps answering during a ring reset", 1, responses_taken > responses_before + 20);

  // first frame after the reset
  ring_queue.delete();
  @(negedge ring_clk);
  ring_check(8'h00, 16'h0000, "CONTROL after ring reset");
  ring_check(8'h01, 16'h0003, "LANE_ENABLE after ring reset");
  ring_check(8'h10, 16'h0000, "ACCEPTED_LO snapshot cleared by the ring reset");
  ring_check(8'h02, 16'h0000, "SNAPSHOT after ring reset");
  ring_check(ADDRESS_ID, ID_WORD, "ID after a ring reset in traffic");
  check_value("ring words checked zero during the ring reset", 1, ring_zero_checked > zero_before + 6);
  ring_random_idle = 0;
  tick(300);
  generate_traffic = 0;
  settle("ring reset");
  release_all("ring reset");
  check_value("core keeps its tile", 2, core_tile);

  // the core still runs wait-die with its own tile number
  set_mark();
  key = fresh_key(1);
  txn_timestamp[600] = 500;
  txn_timestamp[601] = 900;
  acquire(0, key, 600, MODE_X);
  acquire(1, key, 601, MODE_X);
  settle("policy after ring reset");
  expect_outcome("policy after ring reset", KIND_DIE, 1);
  release_all("policy after ring reset");

  // a core reset now takes the ring's reset values
  core_reset(10);
  wait_running("core reset after ring reset");
  check_value("tile after both resets", 0, core_tile);
  ring_read(8'h03, value);
  check_value("STATUS", 3, value);
endtask

task automatic test_reset_min();
  bit [15:0] value;
  bit [55:0] key;

  // core reset alone at its minimum
  run_traffic(300, 2);
  core_reset(8);
  wait_running("minimum core reset");
  check_value("policy after a minimum core reset", 1, core_policy);
  settle("minimum core reset");
  release_all("minimum core reset");

  // ring reset alone at its minimum
  ring_random_idle = 1;
  run_traffic(200, 2);
  ring_reset(4);
  ring_random_idle = 0;
  @(negedge ring_clk);
  ring_check(8'h00, 16'h0000, "CONTROL after a minimum ring reset");
  settle("minimum ring reset");
  release_all("minimum ring reset");
  ring_write(8'h00, 16'h0003);

  // Both at once. The node keeps answering for two cycles after ring_rst_n falls, so a core that asks at once
  // may still get the old values: those are written equal to the reset values here.
  ring_write(8'h00, 16'h0000);
  generate_traffic = 1;
  tick(150);
  core_reset_request = 8;
  ring_reset(4);
  wait_running("both resets");
  generate_traffic = 0;
  check_value("policy after both resets", 0, core_policy);
  check_value("tile after both resets", 0, core_tile);
  settle("both resets");
  release_all("both resets");

  // both overlapping, the ring's reset taking hold first: the core then runs on the ring's reset values
  ring_write(8'h00, 16'h0003);
  generate_traffic = 1;
  tick(150);
  ring_reset_request = 4;
  repeat (3) @(negedge ring_clk);
  core_reset(8);
  wait_running("overlapping resets");
  generate_traffic = 0;
  check_value("policy after overlapping resets", 0, core_policy);
  check_value("tile after overlapping resets", 0, core_tile);
  settle("overlapping resets");
  release_all("overlapping resets");

  // core leaving reset while the ring is held: no configuration, so no requests
  ring_reset_request = 400;
  @(negedge ring_clk);
  core_reset(8);
  tick(300);
  checks++;
  if (core_running)
    fail("req ready returned before the configuration arrived");
  while (ring_reset_hold > 0)
    @(negedge ring_clk);
  wait_running("configuration after the ring reset");
  ring_write(8'h00, 16'h0003);
  core_reset(8);
  wait_running("reconfigure");

  // a core reset at each cycle after the previous one ends, across the configuration transfer
  for (int offset = 0; offset < 48; offset++) begin
    chain_reset_offset = offset;
    core_reset(8);
    while (chain_reset_offset >= 0 || core_reset_at >= 0 || reset_hold > 0)
      @(negedge clk);
    wait_running("reset during transfer");
    check_value($sformatf("policy after reset at offset %0d", offset), 1, core_policy);
    key = fresh_key(offset % 4);
    acquire(offset % 2, key, offset, MODE_S);
    settle("after reset during transfer");
    release_all("after reset during transfer");
  end

  // a core reset at each cycle of a LANE_ENABLE transfer
  for (int offset = 0; offset < 40; offset++) begin
    bit [1:0] lanes;
    lanes = 2'(1 + offset % 3);
    lane_write_reset_offset = offset;
    ring_write(8'h01, {14'd0, lanes});
    while (core_reset_at >= 0 || reset_hold > 0)
      @(negedge clk);
    wait_running("reset during a lane transfer");
    check_value("lanes after reset during transfer", lanes, core_lanes);
    tick(80);
    if (trace)
      $display("lane transfer offset %0d: written %b, ring %b, core %b, unsettled %b, ready %b", offset, lanes, ring_lanes,
               core_lanes, lanes_unsettled, req_ready);
    key = fresh_key(offset % 4);
    acquire(lanes[0] ? 0 : 1, key, offset, MODE_S);
    settle("after lane transfer");
    release_all("after lane transfer");
  end
  lane_write_reset_offset = -1;
  ring_write(8'h01, 16'h0003);
  tick(100);

  // wound-wait in force at the end
  set_mark();
  key = fresh_key(0);
  txn_timestamp[700] = 9000;
  txn_timestamp[701] = 10;
  acquire(0, key, 700, MODE_X);
  settle("holder");
  acquire(1, key, 701, MODE_X);
  settle("wound");
  expect_outcome("wound-wait after the resets", KIND_WOUND, 1);
  release_all("end");
  ring_read(8'h03, value);
  check_value("STATUS", 3, value);
endtask

// a transaction number of the same parity with no acquire waiting
function automatic int idle_txn(int first);
  int txn;
  txn = first;
  while (txn_waiting[txn] != 0)
    txn += 2;
  return txn;
endfunction

// every response status once on each lane, under wound-wait
task automatic every_status(int round);
  bit [55:0] fill_keys [WAYS + 2];
  int bucket;
  int target;
  set_mark();
  target = round % 4;
  for (int parity = 0; parity < 2; parity++) begin
    bit [55:0] key;
    bit [15:0] waiter_tag;
    request_t request;
    int holder;
    int requester;
    holder = idle_txn(920 + parity);
    requester = idle_txn(930 + parity);
    txn_timestamp[holder] = 32'd3000000 + 32'(round * 2 + parity);
    txn_timestamp[requester] = 32'd20 + 32'(round * 2 + parity);
    key = fresh_key((target + parity) % 4);
    acquire(parity, key, holder, MODE_X);
    acquire(parity, key, holder, MODE_X);
    request = make_request(key, requester[9:0], MODE_S, OP_ACQUIRE);
    waiter_tag = request.tag;
    send(parity, request);
    settle("wound");
    cancel(parity, key, requester, waiter_tag);
    release_lock(parity, fresh_key(target), 940 + parity, MODE_IX);
    settle("cancel and error");
  end
  bucket = empty_bucket(target);
  for (int way = 0; way < WAYS + 2; way++) begin
    fill_keys[way] = key_in(target, bucket);
    acquire(way % 2, fill_keys[way], 950 + way, MODE_IX);
  end
  settle("overflow");
  expect_outcome("every status", KIND_GRANT, 2 + WAYS);
  expect_outcome("every status", KIND_DIE, 2);
  expect_outcome("every status", KIND_WAIT, 2);
  expect_outcome("every status", KIND_WOUND, 2);
  expect_outcome("every status", KIND_CANCELLED, 2);
  expect_outcome("every status", KIND_OVERFLOW, 2);
  expect_outcome("every status", KIND_ERROR, 2);
endtask

// every counter against the bench's counts at the last snapshot
longint counted [7];

task automatic check_counters(string when);
  string names [7];
  names = '{"ACCEPTED", "GRANTED", "DIED", "OVERFLOW", "CANCELLED", "WOUNDED", "ERROR"};
  for (int counter = 0; counter < 7; counter++) begin
    bit [15:0] low;
    bit [15:0] high;
    ring_read(8'(8'h10 + 2 * counter), low);
    ring_read(8'(8'h11 + 2 * counter), high);
    check_value($sformatf("%s counter, %s", names[counter], when), counted[counter] & 32'hFFFF_FFFF, {high, low});
  end
endtask

task automatic snapshot_counters(string when);
  bit [15:0] value;
  counted = '{accepted, status_count[0], status_count[1], status_count[2], status_count[3], status_count[4],
              status_count[5]};
  ring_write(8'h02, 16'h0001);
  for (int poll = 0; poll < 20; poll++) begin
    ring_read(8'h02, value);
    if (value == 0)
      break;
  end
  check_value("SNAPSHOT pending clears", 0, value);
  check_counters(when);
endtask

// A snapshot asked for in traffic must hold the counts of one core cycle, all seven from the same cycle,
// between the cycle its write's data word goes to the node and the read that finds it no longer pending.
task automatic snapshot_in_traffic(int round);
  string names [7];
  bit [15:0] value;
  bit [6:0][31:0] held;
  longint window_start;
  longint window_end;
  int samples;
  longint earliest;
  longint latest;
  count_sample_t opening;
  count_sample_t closing;
  names = '{"ACCEPTED", "GRANTED", "DIED", "OVERFLOW", "CANCELLED", "WOUNDED", "ERROR"};

  // ask while both lanes carry requests and every response is taken at once
  response_mode = 0;
  generate_traffic = 1;
  tick(150 + 41 * round);
  count_log.delete();
  count_logging = 1;
  ring_write(8'h02, 16'h0001);
  window_start = snapshot_write_cycle;
  value = 16'h0001;
  for (int poll = 0; poll < 20 && value != 0; poll++)
    ring_read(8'h02, value);
  window_end = ring_captured_cycle;
  count_logging = 0;
  check_value($sformatf("SNAPSHOT pending clears in traffic, round %0d", round), 0, value);

  // the copy read while the core counts on
  for (int counter = 0; counter < 7; counter++) begin
    bit [15:0] low;
    bit [15:0] high;
    ring_read(8'(8'h10 + 2 * counter), low);
    ring_read(8'(8'h11 + 2 * counter), high);
    held[counter] = {high, low};
  end

  // one core cycle of the window whose seven counts are the snapshot
  samples = 0;
  earliest = -1;
  latest = -1;
  foreach (count_log[index])
    if (count_log[index].at >= window_start && count_log[index].at <= window_end) begin
      if (samples == 0)
        opening = count_log[index];
      closing = count_log[index];
      samples++;
      if (count_log[index].counts == held) begin
        if (earliest < 0)
          earliest = count_log[index].at;
        latest = count_log[index].at;
      end
    end
  checks++;
  if (samples == 0)
    fail($sformatf("snapshot in traffic, round %0d: no core cycle logged from %0d to %0d", round, window_start,
                   window_end));
  else if (earliest < 0) begin
    fail($sformatf("snapshot in traffic, round %0d: the counters hold the counts of no core cycle from %0d to %0d",
                   round, window_start, window_end));
    for (int counter = 0; counter < 7; counter++)
      $display("  %s: read %0d, counted %0d at the write and %0d at the pending read", names[counter],
               held[counter], opening.counts[counter], closing.counts[counter]);
  end
  else
    $display("snapshot in traffic, round %0d: counts of cycles %0d to %0d of a window of %0d cycles (accepted %0d)",
             round, earliest - window_start, latest - window_start, window_end - window_start, held[0]);

  // traffic really flowed across the window
  if (samples > 0) begin
    check_value($sformatf("requests accepted in the window of snapshot %0d", round), 1,
                closing.counts[0] != opening.counts[0]);
    check_value($sformatf("grants sent in the window of snapshot %0d", round), 1,
                closing.counts[1] != opening.counts[1]);
  end
endtask

// RING
task automatic test_ring();
  bit [15:0] value;
  bit [55:0] key;

  // reset values and the register map
  ring_check(8'h00, 16'h0000, "CONTROL");
  ring_check(8'h01, 16'h0003, "LANE_ENABLE");
  ring_check(8'h02, 16'h0000, "SNAPSHOT");
  ring_check(8'h03, 16'h0003, "STATUS");
  check_value("design code of the package", DESIGN_CODE, ID_WORD[15:8]);
  ring_check(ADDRESS_ID, ID_WORD, "ID");
  for (int address = 8'h10; address < 8'h1E; address++)
    ring_check(address[7:0], 16'h0000, "counter before any snapshot");

  // The unknown addresses include each one-bit neighbour of ID's that no register holds, so that ID decoded at a
  // neighbouring address is seen. The neighbours 0x00 and 0x14 are registers, read above.
  for (int index = 0; index < 11; index++) begin
    bit [7:0] address;
    bit [7:0] unknown [11];
    unknown = '{8'h05, 8'h06, 8'h0C, 8'h0F, 8'h1E, 8'h20, 8'h24, 8'h44, 8'h80, 8'h84, 8'hFF};
    address = unknown[index];
    ring_write(address, 16'hFFFF);
    ring_check(address, 16'h0000, "unknown address");
  end
  ring_write(8'h00, 16'hFFF8);
  ring_check(8'h00, 16'h0000, "CONTROL reserved bits");
  ring_write(8'h00, 16'h0000);

  // ID ignores writes and the ring reset
  ring_write(ADDRESS_ID, ~ID_WORD);
  ring_check(ADDRESS_ID, ID_WORD, "ID after a write of its complement");
  ring_reset(6);
  @(negedge ring_clk);
  ring_check(ADDRESS_ID, ID_WORD, "ID after a ring reset");
  ring_check(8'h00, 16'h0000, "CONTROL after a ring reset");

  // frames for other nodes pass with the hop count lowered, served frames pass unchanged
  for (int hop = 1; hop < 16; hop++) begin
    ring_frame(1, 8'h01, 16'h0000, hop[3:0], 0);
    ring_frame(0, 8'h00, 16'h5A5A, hop[3:0], 0);
  end
  ring_frame(1, 8'h01, 16'h0000, 0, 1);
  ring_frame(0, 8'h01, 16'h6B6B, 0, 1);
  ring_frame(1, 8'h01, 16'h0000, 5, 1);
  ring_check(8'h01, 16'h0003, "LANE_ENABLE after frames for other nodes");
  ring_random_idle = 1;
  repeat (40) @(negedge ring_clk);
  ring_random_idle = 0;

  // LANE_ENABLE
  generate_traffic = 1;
  ring_write(8'h01, 16'h0001);
  tick(300);
  ring_write(8'h01, 16'h0002);
  tick(300);
  ring_write(8'h01, 16'h0000);
  tick(300);
  ring_write(8'h01, 16'h0003);
  tick(300);
  generate_traffic = 0;
  settle("lane enable");
  release_all("lane enable");

  // CONTROL is taken only across a core reset: wound-wait written with a waiter queued
  set_mark();
  key = fresh_key(2);
  txn_timestamp[800] = 700;
  txn_timestamp[801] = 600;
  txn_timestamp[802] = 900;
  acquire(0, key, 800, MODE_X);
  acquire(1, key, 801, MODE_X);
  settle("waiter queued");
  ring_write(8'h00, 16'h0005);
  ring_check(8'h00, 16'h0005, "CONTROL written");
  tick(100);
  acquire(0, key, 802, MODE_X);
  txn_timestamp[803] = 50;
  acquire(1, key, 803, MODE_X);
  settle("policy unchanged");
  expect_outcome("wait-die until the next core reset", KIND_DIE, 1);
  expect_outcome("wait-die until the next core reset", KIND_WAIT, 2);
  release_all("policy unchanged");
  core_reset(10);
  wait_running("policy change");
  check_value("policy after the core reset", 1, core_policy);
  ring_check(ADDRESS_ID, ID_WORD, "ID after a core reset");
  set_mark();
  key = fresh_key(1);
  acquire(0, key, 802, MODE_X);
  settle("holder");
  acquire(1, key, 803, MODE_X);
  settle("wound-wait after the core reset");
  expect_outcome("wound-wait after the core reset", KIND_WOUND, 1);
  release_all("wound-wait");

  // STATUS while the core is held in reset
  core_reset_request = 1200;
  tick(200);
  ring_check(8'h03, 16'h0004, "STATUS in core reset");
  while (reset_hold > 0)
    @(negedge clk);
  wait_running("long reset");
  ring_check(8'h03, 16'h0003, "STATUS after core reset");

  // SNAPSHOT and counters against the bench's counts, with every status on both lanes, read again after
  // more traffic and before the next snapshot
  run_traffic(800, 0);
  settle("counted traffic");
  every_status(0);
  snapshot_counters("first snapshot");
  run_traffic(400, 0);
  settle("traffic after the snapshot");
  every_status(1);
  check_counters("first snapshot, read after more traffic");
  snapshot_counters("second snapshot");
  release_all("counters");

  // snapshots in traffic, with contention and cancels so that more than two counters move
  contend_percent = 20;
  cancel_percent = 2;
  for (int round = 0; round < 4; round++)
    snapshot_in_traffic(round);
  generate_traffic = 0;
  contend_percent = 3;
  cancel_percent = 0;
  settle("snapshots in traffic");
  release_all("snapshots in traffic");
endtask

// BACKPRESSURE
task automatic test_backpressure();
  contend_percent = 10;
  cancel_percent = 2;
  generate_traffic = 1;
  response_mode = 1;
  ready_percent = 50;
  tick(1500);

  // long stall of one lane, then both: credits must stop the requests
  response_mode = 2;
  lane_stall = 2'b01;
  ready_dropped = 2'b00;
  tick(600);
  lane_stall = 2'b11;
  tick(400);
  check_value("requests stopped by a full response path", 2'b11, ready_dropped);
  response_mode = 1;
  ready_percent = 20;
  tick(1000);
  ready_percent = 90;
  tick(500);
  generate_traffic = 0;
  settle("backpressure");
  release_all("backpressure");

  // An engine held by a long grant walk fills its switch queue. A later acquire to another engine must still
  // be answered at the uncontended latency.
  for (int busy = 0; busy < 4; busy++) begin
    bit [55:0] key;
    bit [31:0] shift;
    request_t probe;
    set_mark();
    shift = 32'(busy) * 100000;
    key = fresh_key(busy);
    txn_timestamp[2] = shift + 90000;
    acquire(0, key, 2, MODE_X);
    for (int waiter = 0; waiter < 46; waiter++) begin
      txn_timestamp[101 + 2 * waiter] = shift + 80000 - waiter;
      acquire(0, key, 101 + 2 * waiter, waiter < 31 ? MODE_IS : MODE_S);
    end
    settle("long queue");
    expect_outcome("long queue", KIND_WAIT, 46);
    release_lock(0, key, 2, MODE_X);
    for (int other = 0; other < 16; other++)
      acquire(other % 2, fresh_key(busy), 201 + 2 * other, MODE_IX);
    tick(24);
    probe = make_request(fresh_key((busy + 1) % 4), 4, MODE_X, OP_ACQUIRE);
    probe_latency = -1;
    probe_accept_cycle = -1;
    probe_tag = probe.tag;
    send(0, probe);
    wait_probe("beside a busy engine");
    check_value($sformatf("latency of an acquire beside busy engine %0d at most 16", busy), 1,
                probe_latency >= 0 && probe_latency <= 16);
    settle("beside a busy engine");
    expect_outcome("long walk", KIND_LATE_GRANT, 46);
    expect_outcome("long walk", KIND_GRANT, 18);
    probe_tag = 0;
    release_all("beside a busy engine");
  end

  stalled_walk();
endtask

// Both lanes are held while a walk of 46 grants runs. Its late grants fill the response path and the event
// queues, so the engine runs out of event credits part way and the walk must wait for them.
task automatic stalled_walk();
  bit [55:0] key;
  int txns [48];
  int modes [48];
  bit [15:0] tags [48];
  bit cancelled [48];

  // holder, 31 IS and 15 S waiters, then an X waiter that stops the walk and an IS waiter behind it
  set_mark();
  key = fresh_key(1);
  txn_timestamp[6] = 500000;
  acquire(0, key, 6, MODE_X);
  for (int waiter = 0; waiter < 48; waiter++) begin
    request_t request;
    txns[waiter] = waiter < 8 ? 600 + 4 * waiter : 301 + 4 * (waiter - 8);
    modes[waiter] = waiter < 31 ? MODE_IS : waiter < 46 ? MODE_S : waiter == 46 ? MODE_X : MODE_IS;
    txn_timestamp[txns[waiter]] = 400000 - waiter;
    request = make_request(key, txns[waiter][9:0], modes[waiter], OP_ACQUIRE);
    tags[waiter] = request.tag;
    send(0, request);
  end
  settle("stalled walk set-up");
  expect_outcome("stalled walk set-up", KIND_WAIT, 48);

  // Eight waiters answer on lane 0 and the rest on lane 1 through one transaction bank, the shortest path to
  // fill. The cancels reach the engine after the release, so granted waiters get error and the X waiter is
  // cancelled.
  response_mode = 2;
  lane_stall = 2'b11;
  tick(4);
  response_log.delete();
  log_responses = 1;
  release_lock(0, key, 6, MODE_X);
  for (int waiter = 0; waiter < 48; waiter++) begin
    cancelled[waiter] = waiter % 5 == 0 || waiter == 46;
    if (cancelled[waiter])
      cancel(0, key, txns[waiter], tags[waiter]);
  end
  tick(400);
  check_value("responses waiting on both held lanes", 2'b11, rsp_valid);

  // lanes released
  response_mode = 0;
  settle("stalled walk");
  log_responses = 0;
  expect_outcome("stalled walk", KIND_LATE_GRANT, 46);
  expect_outcome("stalled walk", KIND_ERROR, 10);
  expect_outcome("stalled walk", KIND_CANCELLED, 1);

  // one grant for each granted waiter, and its cancel's error after it
  for (int waiter = 0; waiter < 48; waiter++) begin
    int grants;
    int others;
    int grant_at;
    int other_at;
    grants = 0;
    others = 0;
    grant_at = -1;
    other_at = -1;
    foreach (response_log[index]) begin
      bit [63:0] word;
      word = response_log[index];
      if (word[15:0] == tags[waiter] && word[25:16] == txns[waiter]) begin
        if (word[28:26] == STATUS_GRANTED) begin
          grants++;
          grant_at = index;
          check_value($sformatf("mode granted to waiter %0d", waiter), modes[waiter], word[31:29]);
        end
        else begin
          others++;
          other_at = index;
          check_value($sformatf("status of the cancel of waiter %0d", waiter),
                      waiter < 46 ? STATUS_ERROR : STATUS_CANCELLED, word[28:26]);
        end
      end
    end
    check_value($sformatf("grants to waiter %0d after the stall", waiter), waiter < 46, grants);
    check_value($sformatf("other responses to waiter %0d", waiter), cancelled[waiter], others);
    if (grants == 1 && others == 1)
      check_value($sformatf("waiter %0d granted before its cancel's error", waiter), 1, grant_at < other_at);
  end
  release_all("stalled walk");
endtask

// LANES ACROSS A RING RESET
task automatic watch_lanes();
  lane_ready_cycles = '{0, 0};
  lane_first_ready = '{-1, -1};
  lane_watch = 1;
endtask

// lane 1 must have stayed low since watch_lanes
task automatic check_lane_closed(string what, longint written);
  lane_watch = 0;
  checks++;
  if (lane_ready_cycles[1] != 0)
    fail($sformatf("%s: req1_ready high in %0d cycles, first at cycle %0d, %0d cycles after the write's data word left the node; expected low, since the core runs LANE_ENABLE %b until LANE_ENABLE is written or the core is reset",
                   what, lane_ready_cycles[1], lane_first_ready[1], lane_first_ready[1] - written, core_lanes));
endtask

// a younger conflicting acquire dies under wait-die and waits under wound-wait, with a wound
task automatic check_policy(string what, int lane, bit policy);
  bit [55:0] key;
  set_mark();
  key = fresh_key(1);
  txn_timestamp[lane + 10] = policy ? 900 : 500;
  txn_timestamp[lane + 12] = policy ? 500 : 900;
  acquire(lane, key, lane + 10, MODE_X);
  settle(what);
  acquire(lane, key, lane + 12, MODE_X);
  settle(what);
  expect_outcome(what, KIND_GRANT, 1);
  expect_outcome(what, KIND_DIE, policy ? 0 : 1);
  expect_outcome(what, KIND_WOUND, policy ? 1 : 0);
  release_all(what);
endtask

task automatic test_ring_rewrite();
  bit [55:0] key;
  longint written;

  // Bring-up with CONTROL 2 and lane 1 disabled, then one request on lane 0. After another test of the run the
  // registers are written and the core reset again, in the order of a bring-up.
  if (core_policy != 0 || core_tile != 1 || core_lanes != 2'b01) begin
    ring_write(8'h00, 16'h0002);
    ring_write(8'h01, 16'h0001);
    core_reset(10);
    wait_running("bring-up with lane 1 disabled");
  end
  ring_check(8'h03, 16'h0003, "STATUS after bring-up");
  check_value("req0_ready after bring-up", 1, req_ready[0]);
  check_value("req1_ready after bring-up with lane 1 disabled", 0, req_ready[1]);
  check_value("core lanes after bring-up", 2'b01, core_lanes);
  set_mark();
  key = fresh_key(0);
  acquire(0, key, 2, MODE_S);
  settle("lane 0 before the ring reset");
  expect_outcome("lane 0 before the ring reset", KIND_GRANT, 1);

  // ring reset, then CONTROL rewritten with the value that the core already runs
  watch_lanes();
  ring_reset(4);
  tick(150);
  ring_write(8'h00, 16'h0002);
  written = ring_written_cycle;
  tick(300);
  check_lane_closed("CONTROL = 2 written 150 cycles after a ring reset", written);
  ring_check(8'h00, 16'h0002, "CONTROL after its write");
  ring_check(8'h01, 16'h0003, "LANE_ENABLE of the node after the ring reset");

  // lane 0, the policy and the tile number are unchanged
  acquire(0, key, 4, MODE_S);
  settle("lane 0 after the rewrite");
  expect_outcome("lane 0 after the rewrite", KIND_GRANT, 2);
  release_all("lane 0 after the rewrite");
  check_policy("wait-die after the rewrite", 0, 0);

  // a write of LANE_ENABLE opens lane 1 within 64 cycles of its frame
  watch_lanes();
  ring_write(8'h01, 16'h0003);
  written = ring_written_cycle;
  tick(100);
  lane_watch = 0;
  check_value("req1_ready after LANE_ENABLE = 3", 1, req_ready[1]);
  check_value("lane 1 ready within 64 cycles of the LANE_ENABLE frame", 1,
              lane_first_ready[1] >= 0 && lane_first_ready[1] <= written + 64);
  set_mark();
  key = fresh_key(2);
  acquire(1, key, 3, MODE_IS);
  acquire(1, key, 6, MODE_IS);
  settle("lane 1 opened");
  expect_outcome("lane 1 opened", KIND_GRANT, 2);
  release_all("lane 1 opened");

  // Lane 1 closed again and a second ring reset. Requests are taken on lane 0 while every other register is
  // written, then CONTROL with another policy and tile, which the core must not take either.
  ring_write(8'h01, 16'h0001);
  tick(100);
  check_value("req1_ready after LANE_ENABLE = 1", 0, req_ready[1]);
  ring_reset(4);
  watch_lanes();
  for (int index = 0; index < 16; index++)
    acquire(0, fresh_key(index % 4), 20 + index, MODE_IX);
  ring_write(8'h02, 16'h0001);
  ring_write(8'h03, 16'hFFFF);
  ring_write(ADDRESS_ID, 16'hFFFF);
  ring_write(8'h05, 16'hFFFF);
  ring_write(8'h12, 16'hFFFF);
  written = ring_written_cycle;
  tick(100);
  check_lane_closed("SNAPSHOT, STATUS, ID, 0x05 and a counter written after a ring reset", written);
  watch_lanes();
  for (int index = 0; index < 16; index++)
    acquire(0, fresh_key(index % 4), 40 + index, MODE_IX);
  ring_write(8'h00, 16'h0005);
  written = ring_written_cycle;
  tick(300);
  check_lane_closed("CONTROL = 5 written after a ring reset, with requests taken before it", written);
  settle("lane 0 during the writes");
  release_all("lane 0 during the writes");
  check_policy("wait-die after CONTROL = 5", 0, 0);

  // a core reset takes both registers from the node
  ring_write(8'h01, 16'h0002);
  core_reset(10);
  wait_running("core reset after the rewrites");
  check_value("req0_ready after a core reset with LANE_ENABLE 2", 0, req_ready[0]);
  check_value("req1_ready after a core reset with LANE_ENABLE 2", 1, req_ready[1]);
  check_value("tile after the core reset", 2, core_tile);
  check_policy("wound-wait after the core reset", 1, 1);
endtask

// STREAMS TO ONE ENGINE
// Acquires in mode IS on lane 0, one offered at each edge, by transactions 0, 2, 4 ... with one timestamp, so
// that every one is granted and answered on lane 0. A gap of more than one cycle between responses is a wait.
task automatic acquire_stream(string what, bit [55:0] keys [$], int count, int max_gap, int max_waits);
  longint latency;
  longint worst_latency;
  int waits;
  int longest;
  string gaps;
  set_mark();
  response_log.delete();
  response_cycles.delete();
  accept_cycles.delete();
  accept_tags.delete();
  log_responses = 1;
  for (int index = 0; index < count; index++) begin
    txn_timestamp[2 * index] = 32'd777;
    send(0, make_request(keys[index % keys.size()], 10'(2 * index), MODE_IS, OP_ACQUIRE));
  end
  settle(what);
  log_responses = 0;
  expect_outcome(what, KIND_GRANT, count);
  check_value($sformatf("%s: requests taken", what), count, accept_cycles.size());
  check_value($sformatf("%s: responses", what), count, response_cycles.size());
  if (accept_cycles.size() == count && response_cycles.size() == count) begin
    check_value($sformatf("%s: cycles over which the requests were taken", what), count,
                accept_cycles[count - 1] - accept_cycles[0] + 1);

    // gaps between responses
    waits = 0;
    longest = 0;
    gaps = "";
    for (int index = 1; index < count; index++) begin
      int gap;
      gap = int'(response_cycles[index] - response_cycles[index - 1]);
      gaps = {gaps, $sformatf(" %0d", gap)};
      waits += gap - 1;
      if (gap > longest)
        longest = gap;
    end

    // latency of each request from the edge that took it
    worst_latency = 0;
    foreach (response_log[index])
      foreach (accept_tags[position])
        if (accept_tags[position] == response_log[index][15:0]) begin
          latency = response_cycles[index] - accept_cycles[position];
          if (latency > worst_latency)
            worst_latency = latency;
        end
    $display("%s: %0d responses over %0d cycles, gaps%s, latency %0d to %0d", what, count,
             response_cycles[count - 1] - response_cycles[0] + 1, gaps, response_cycles[0] - accept_cycles[0],
             worst_latency);
    checks += 3;
    if (longest > max_gap || waits > max_waits)
      fail($sformatf("%s: %0d responses over %0d cycles, gaps%s; expected no gap over %0d and at most %0d cycles of waiting (%0d responses in %0d cycles)",
                     what, count, response_cycles[count - 1] - response_cycles[0] + 1, gaps, max_gap, max_waits,
                     count, count + max_waits));
    if (worst_latency > 16 + max_waits)
      fail($sformatf("%s: a request answered %0d cycles after it was taken; expected at most %0d", what,
                     worst_latency, 16 + max_waits));
  end
  release_all(what);
endtask

// Both lanes offer a request at every edge, IS acquires and releases of four keys of one bucket, with every
// response taken at once. The engine resolves one request per cycle, so the tile takes one per cycle, apart from
// what the queues between the pins and the engine hold at either end of the window: the switch queue (8), the
// bank's ingress (8) and the top's four stages on two lanes (8).
task automatic bucket_rate(string what, int engine, int window);
  bit [55:0] keys [4];
  int bucket;
  int order [2][4];
  int acquires;
  longint start_accepted;
  longint taken;
  set_mark();
  bucket = empty_bucket(engine);
  keys[0] = key_in(engine, bucket);
  for (int index = 1; index < 4; index++)
    do
      keys[index] = key_in(engine, bucket);
    while (keys[index] == keys[0] || (index > 1 && keys[index] == keys[1]) || (index > 2 && keys[index] == keys[2]));
  order = '{'{0, 1, 2, 3}, '{2, 3, 0, 1}};

  // Each lane releases only what it acquired before on the same lane, so no count falls below zero.
  acquires = 0;
  for (int group = 0; group < window / 8 + 40; group++)
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 4; index++) begin
        int txn;
        txn = 200 + 2 * ((group * 4 + index) % 32) + lane;
        txn_timestamp[txn] = 32'd888;
        send(lane, make_request(keys[order[lane][index]], txn[9:0], MODE_IS, OP_ACQUIRE));
        acquires++;
      end
      for (int index = 0; index < 4; index++)
        send(lane, make_request(keys[order[lane][index]], 10'(200 + lane), MODE_IS, OP_RELEASE));
    end
  tick(100);
  start_accepted = accepted;
  tick(window);
  taken = accepted - start_accepted;
  $display("%s: %0d requests taken in %0d cycles (%.3f per cycle)", what, taken, window,
           real'(taken) / real'(window));
  checks++;
  if (taken < window - 24)
    fail($sformatf("%s: %0d requests taken in %0d cycles (%.3f per cycle); one engine resolves one request per cycle, so at least %0d were expected",
                   what, taken, window, real'(taken) / real'(window), window - 24));
  settle(what);
  expect_outcome(what, KIND_GRANT, acquires);
  expect_outcome(what, KIND_RELEASE, acquires);
  expect_outcome(what, KIND_ERROR, 0);
  release_all(what);
endtask

task automatic test_bucket_stream();
  bit [55:0] keys [$];
  string policy_name;
  int engine;
  for (int policy = 0; policy < 2; policy++) begin
    if (core_policy != policy)
      configure(policy, policy ? 2'd3 : 2'd0);
    policy_name = policy ? "wound-wait" : "wait-die";

    // 24 acquires of one free key, on every engine
    for (engine = 0; engine < 4; engine++) begin
      keys = '{fresh_key(engine)};
      acquire_stream($sformatf("one key, %s, engine %0d", policy_name, engine), keys, 24, 1, 0);
    end

    // Two buckets in turn never wait. With three in turn, each request meets its bucket in the write register
    // and waits one cycle, every third response.
    engine = 2 * policy;
    keys = '{key_in(engine, 5), key_in(engine, 6)};
    acquire_stream($sformatf("two buckets in turn, %s, engine %0d", policy_name, engine), keys, 24, 1, 0);
    keys = '{key_in(engine, 5), key_in(engine, 6), key_in(engine, 7)};
    acquire_stream($sformatf("three buckets in turn, %s, engine %0d", policy_name, engine), keys, 24, 2, 8);

    bucket_rate($sformatf("four keys of one bucket on both lanes, %s, engine %0d", policy_name, 3 - policy),
                3 - policy, 1000);
  end

  // Every way of one bucket: sixteen new keys fill the line, then the keys of ways 2k and 2k+1 come in turn,
  // a, b, a, b, so that each way is read while the head written on the edge before is another way's, with its own
  // head only in its write register. Every engine, at the policy that the loop above left.
  for (engine = 0; engine < 4; engine++)
    acquire_stream($sformatf("every way of one bucket in pairs, %s, engine %0d", policy_name, engine),
                   line_pairs(engine), 3 * WAYS, 1, 0);
endtask

// WAYS new keys of one empty bucket, then the pairs of them a, b, a, b
typedef bit [55:0] line_keys_t [$];

function automatic line_keys_t line_pairs(int engine);
  line_keys_t keys;
  bit [55:0] line [WAYS];
  int bucket;
  bucket = empty_bucket(engine);
  for (int way = 0; way < WAYS; way++) begin
    bit repeated;
    do begin
      line[way] = key_in(engine, bucket);
      repeated = 0;
      for (int other = 0; other < way; other++)
        repeated |= line[other] == line[way];
    end while (repeated);
    keys.push_back(line[way]);
  end
  for (int pair = 0; pair < WAYS / 2; pair++)
    for (int turn = 0; turn < 4; turn++)
      keys.push_back(line[2 * pair + turn % 2]);
  return keys;
endfunction

localparam string TEST_NAMES [14] = '{"workload", "basic", "contention", "policy_wait_die", "policy_wound_wait",
  "hazards", "txn_entries", "reset_core", "reset_ring", "reset_min", "ring", "backpressure", "ring_rewrite",
  "bucket_stream"};

// Each test runs in a process of its own, started by run_test. The bench's compiler copies a task's body into
// every place that calls it, and a process becomes one routine of the compiled bench: one process holding
// every test made a routine too large to compile in reasonable time and memory.
bit test_running;
event test_start;

initial forever begin
  @(test_start);
  if (test_name == "workload") begin
    test_workload();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "basic") begin
    test_basic();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "contention") begin
    test_contention();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "policy_wait_die") begin
    test_policy_wait_die();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "policy_wound_wait") begin
    test_policy_wound_wait();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "hazards") begin
    test_hazards();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "txn_entries") begin
    test_txn_entries();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "reset_core") begin
    test_reset_core();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "reset_ring") begin
    test_reset_ring();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "reset_min") begin
    test_reset_min();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "ring") begin
    test_ring();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "backpressure") begin
    test_backpressure();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "ring_rewrite") begin
    test_ring_rewrite();
    test_running = 0;
  end
end
initial forever begin
  @(test_start);
  if (test_name == "bucket_stream") begin
    test_bucket_stream();
    test_running = 0;
  end
end

task automatic run_test();
  bit known;
  known = 0;
  foreach (TEST_NAMES[index])
    known |= test_name == TEST_NAMES[index];
  if (!known) begin
    fail($sformatf("unknown test %s", test_name));
    return;
  end
  test_running = 1;
  -> test_start;
  wait (!test_running);
endtask
