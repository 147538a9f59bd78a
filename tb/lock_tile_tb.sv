module lock_tile_tb;

  `include "lock_tile_model.svh"

  // CLOCKS
  real clk_period = 0.952;
  real ring_period = 5.0;
  real ring_phase = 1.37;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.952;
    forever begin
      #(clk_period * 0.5);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      #(ring_period * 0.5);
      ring_clk = ~ring_clk;
    end
  end

  // DESIGN
  logic rst_n = 0;
  logic ring_rst_n = 0;
  logic [1:0] req_valid = '0;
  logic [127:0] req_data [2];
  wire [1:0] req_ready;
  wire [1:0] rsp_valid;
  logic [1:0] rsp_ready = 2'b11;
  wire [63:0] rsp_data [2];
  logic [15:0] ring_in_data = '0;
  logic ring_in_frame = 0;
  wire [15:0] ring_out_data;
  wire ring_out_frame;
  wire [7:0] scan_out;
  wire scan_ring_out;

  initial begin
    req_data[0] = '0;
    req_data[1] = '0;
  end

  lock_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_data(req_data[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_data(req_data[1]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_ready(rsp_ready[0]),
    .rsp0_data(rsp_data[0]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_ready(rsp_ready[1]),
    .rsp1_data(rsp_data[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .scan_ring_in(1'b0),
    .scan_ring_out(scan_ring_out)
  );

  // RANDOM NUMBERS
  // A generator of its own keeps every simulator on the same sequence.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit [55:0] random_key();
    return {random32(), random32()} & 64'h00FF_FFFF_FFFF_FFFF;
  endfunction

  // BENCH STATE
  string test_name = "workload";
  string run_name;                             // the run's tests, the one of +then= after the first
  longint cycle = 0;
  longint ring_cycle = 0;
  int failures = 0;
  int checks = 0;

  lock_engine engines [4];
  txn_tracker trackers [1024];
  bit [31:0] txn_timestamp [1024];
  int txn_waiting [1024];                      // acquires of the number that the model has queued
  bit [31:0] time_base = 32'd1000;
  bit [15:0] next_tag = 16'd1;

  // configuration held by the ring node, and the copy that the core runs on
  bit [2:0] ring_control = 3'd0;
  bit [1:0] ring_lanes = 2'b11;
  bit core_policy = 0;
  bit [1:0] core_tile = 2'd0;
  bit [1:0] core_lanes = 2'b11;
  longint lanes_settle_cycle = -1;
  bit lanes_unsettled = 0;                     // a LANE_ENABLE write is on its way to the core
  bit [1:0] disabled_ready = 2'b00;            // disabled lanes already reported ready

  // cycles in which each request lane was ready, counted while lane_watch is set
  bit lane_watch = 0;
  longint lane_ready_cycles [2] = '{0, 0};
  longint lane_first_ready [2] = '{-1, -1};

  // bench counts since the last core reset
  longint accepted = 0;
  longint status_count [6];
  longint responses_taken = 0;
  longint total_accepted = 0;
  longint total_responses = 0;

  // counts after every core cycle, kept while a snapshot taken in traffic is judged
  typedef struct packed {
    longint at;
    bit [6:0][31:0] counts;                    // accepted, then one per response status
  } count_sample_t;

  bit count_logging = 0;
  count_sample_t count_log[$];
  longint snapshot_write_cycle = -1;           // core cycle when a SNAPSHOT write's data word went to the node
  longint ring_written_cycle = -1;             // core cycle when the last write's data word left the node
  longint ring_captured_cycle = -1;            // core cycle when the last read's data word left the node

  // HOLDINGS
  // Locks that the model has granted and no request has released yet, for the traffic generator.
  typedef struct packed {
    bit [55:0] key;
    bit [2:0] mode;
    bit [9:0] txn;
  } holding_t;

  holding_t holdings[$];

  // acquires that the model has queued, for cancels from the traffic generator
  typedef struct packed {
    bit [55:0] key;
    bit [9:0] txn;
    bit [15:0] tag;
  } waiting_t;

  waiting_t waiting[$];

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("[%0d] ERROR %s: %s", cycle, test_name, message);
  endfunction

  function automatic void check_value(string what, longint expected, longint seen);
    checks++;
    if (expected != seen)
      fail($sformatf("%s: expected %0h, seen %0h", what, expected, seen));
  endfunction

  function automatic int model_count(int kind);
    int total;
    total = 0;
    for (int engine = 0; engine < 4; engine++)
      total += engines[engine].kind_count[kind];
    return total;
  endfunction

  function automatic void clear_model();
    for (int engine = 0; engine < 4; engine++)
      engines[engine].clear();
    for (int txn = 0; txn < 1024; txn++)
      trackers[txn].clear();
    holdings.delete();
    waiting.delete();
    for (int txn = 0; txn < 1024; txn++)
      txn_waiting[txn] = 0;
    accepted = 0;
    responses_taken = 0;
    for (int status = 0; status < 6; status++)
      status_count[status] = 0;
  endfunction

  // REQUEST LANES
  request_t lane_queue [2][$];
  request_t lane_current [2];
  bit lane_generated [2];
  bit generate_traffic = 0;
  int release_percent = 45;
  int contend_percent = 3;
  int restart_percent = 1;
  int cancel_percent = 0;
  int holding_target = 600;
  int traffic_txn_limit = 1024;

  function automatic request_t make_request(bit [55:0] key, bit [9:0] txn, int mode, int op);
    request_t request;
    request.key = key;
    request.txn = txn;
    request.timestamp = txn_timestamp[txn];
    request.mode = mode[2:0];
    request.op = op[1:0];
    request.tag = next_tag;
    next_tag++;
    if (next_tag == 0)
      next_tag = 1;
    return request;
  endfunction

  function automatic void restart_txn(int txn);
    time_base++;
    txn_timestamp[txn] = time_base;
  endfunction

  function automatic int random_mode();
    int pick;
    pick = random_below(10);
    if (pick < 3)
      return MODE_IS;
    if (pick < 5)
      return MODE_IX;
    if (pick < 7)
      return MODE_S;
    if (pick < 8)
      return MODE_SIX;
    return MODE_X;
  endfunction

  function automatic request_t generate_request();
    int txn;
    txn = random_below(traffic_txn_limit);
    if (random_below(100) < restart_percent && txn_waiting[txn] == 0)
      restart_txn(txn);
    if (holdings.size() > 0 && (holdings.size() > holding_target || random_below(100) < release_percent)) begin
      int index;
      holding_t chosen;
      index = random_below(holdings.size());
      chosen = holdings[index];
      holdings[index] = holdings[holdings.size() - 1];
      void'(holdings.pop_back());
      return make_request(chosen.key, chosen.txn, chosen.mode, OP_RELEASE);
    end
    if (waiting.size() > 0 && random_below(100) < cancel_percent) begin
      int index;
      request_t request;
      index = random_below(waiting.size());
      request = make_request(waiting[index].key, waiting[index].txn, MODE_IS, OP_CANCEL);
      request.tag = waiting[index].tag;
      waiting[index] = waiting[waiting.size() - 1];
      void'(waiting.pop_back());
      return request;
    end
    if (holdings.size() > 0 && random_below(100) < contend_percent)
      return make_request(holdings[random_below(holdings.size())].key, txn, random_mode(), OP_ACQUIRE);
    return make_request(random_key(), txn, random_mode(), OP_ACQUIRE);
  endfunction

  // ACCEPTANCE
  // Requests reach an engine in the order the tile takes them, lane 0 first within a cycle.
  longint probe_accept_cycle = -1;
  bit [15:0] probe_tag;
  int probe_latency = -1;

  longint running_cycle = -1;
  longint last_accept_cycle = 0;
  longint first_accept_cycle = -1;

  bit trace = 0;

  // requests and responses taken while log_responses is set, with their cycles
  bit log_responses = 0;
  longint accept_cycles[$];
  bit [15:0] accept_tags[$];
  bit [63:0] response_log[$];
  longint response_cycles[$];

  function automatic void accept(int lane, request_t request, bit generated);
    event_t events[$];
    int engine;
    accepted++;
    total_accepted++;
    last_accept_cycle = cycle;
    if (trace)
      $display("[%0d] lane %0d takes %h", cycle, lane, pack_request(request));
    if (accepted == 1)
      first_accept_cycle = cycle;
    if (log_responses) begin
      accept_cycles.push_back(cycle);
      accept_tags.push_back(request.tag);
    end
    engine = engine_of(request.key);
    engines[engine].resolve(request, core_policy, events);
    foreach (events[index]) begin
      event_t item;
      item = events[index];
      if (item.kind == KIND_GRANT || item.kind == KIND_LATE_GRANT)
        holdings.push_back('{key: request.key, mode: item.mode, txn: item.txn});
      if (item.kind == KIND_WAIT && waiting.size() < 256)
        waiting.push_back('{key: request.key, txn: item.txn, tag: item.tag});
      if (item.kind == KIND_WAIT)
        txn_waiting[item.txn]++;
      if (item.kind == KIND_LATE_GRANT || item.kind == KIND_CANCELLED)
        txn_waiting[item.txn]--;
      if (item.kind == KIND_RELEASE && !generated)
        foreach (holdings[position])
          if (holdings[position].key == request.key && holdings[position].mode == request.mode) begin
            holdings.delete(position);
            break;
          end
      if (item.kind != KIND_RELEASE)
        trackers[item.txn].pending[engine].push_back(item);
    end
    if (request.tag == probe_tag && request.op == OP_ACQUIRE)
      probe_accept_cycle = cycle;
  endfunction

  // CORE RESET TRACKING
  // The bench drives rst_n from the clocked process, so every reset has a known edge.
  int core_reset_request = 0;
  longint core_reset_at = -1;
  int core_reset_at_length = 0;
  longint reset_drive_cycle = 0;
  longint reset_release_cycle = -1;
  int reset_hold = 0;
  bit core_running = 0;
  bit power_up_done = 0;                       // outputs are judged only once the first reset has acted
  bit model_cleared = 0;
  int core_resets = 0;
  int chain_reset_offset = -1;                 // next reset this many cycles after the current one ends
  int lane_write_reset_offset = -1;            // core reset this many cycles after a LANE_ENABLE data word
  int recovery_cycles = 0;

  // RESPONSE SIDE
  int response_mode = 0;                       // 0 always ready, 1 random, 2 stalled lanes below
  int ready_percent = 50;
  bit [1:0] lane_stall = 2'b00;
  bit [1:0] last_valid = 2'b00;
  bit [1:0] last_ready = 2'b00;
  logic [63:0] last_data [2];
  longint last_response_cycle = 0;
  longint span_first = -1;                     // first and last response since span_first was cleared
  longint span_last = -1;
  bit [1:0] ready_dropped = 2'b00;

  function automatic void take_response(int lane, bit [63:0] word);
    txn_tracker tracker;
    bit [63:0] expected;
    int result;
    responses_taken++;
    total_responses++;
    last_response_cycle = cycle;
    if (span_first < 0)
      span_first = cycle;
    span_last = cycle;
    if (trace)
      $display("[%0d] lane %0d response %h", cycle, lane, word);
    if (log_responses) begin
      response_log.push_back(word);
      response_cycles.push_back(cycle);
    end
    if (word[16] != lane[0])
      fail($sformatf("lane %0d response %h for transaction %0d belongs on lane %0d", lane, word, word[25:16], word[16]));
    if (word[63:45] != 0)
      fail($sformatf("lane %0d response %h has reserved bits set", lane, word));
    if (word[28:26] <= 5)
      status_count[word[28:26]]++;
    tracker = trackers[word[25:16]];
    result = tracker.match(word, core_tile, expected);
    checks++;
    if (result == 0) begin
      if (expected == 0)
        fail($sformatf("lane %0d unexpected response %h: nothing pending from engine %0d for transaction %0d",
                       lane, word, word[36:35], word[25:16]));
      else begin
        fail($sformatf("lane %0d response mismatch: expected %h, seen %h", lane, expected, word));
        tracker.resynchronize(int'(word[36:35]));
      end
    end
    else if (result < 0)
      fail($sformatf("transaction %0d: too many orders to track", word[25:16]));
  endfunction

  // CORE CLOCKED PROCESS
  always @(posedge clk) begin
    bit [1:0] ready_now;
    bit [1:0] valid_now;
    bit [1:0] taken;
    logic [63:0] data_now [2];
    cycle++;
    ready_now = req_ready;
    valid_now = rsp_valid;
    data_now[0] = rsp_data[0];
    data_now[1] = rsp_data[1];

    // reset sequencing
    if (core_reset_at >= 0 && cycle >= core_reset_at) begin
      core_reset_request = core_reset_at_length;
      core_reset_at = -1;
    end
    if (core_reset_request > 0 && reset_hold == 0) begin
      rst_n <= 0;
      reset_drive_cycle = cycle;
      reset_hold = core_reset_request;
      core_reset_request = 0;
      core_running = 0;
      model_cleared = 0;
      core_resets++;
    end
    else if (reset_hold > 0) begin
      reset_hold--;
      if (reset_hold == 0) begin
        rst_n <= 1;
        reset_release_cycle = cycle;
        if (chain_reset_offset >= 0) begin
          core_reset_at = cycle + 1 + chain_reset_offset;
          core_reset_at_length = 8;
          chain_reset_offset = -1;
        end
      end
    end

    // reset takes hold three cycles after rst_n falls
    if (!core_running && !model_cleared && cycle >= reset_drive_cycle + 4) begin
      clear_model();
      model_cleared = 1;
      power_up_done = 1;
    end

    // port checks while the core is down
    if (!core_running && model_cleared) begin
      if (ready_now !== 2'b00 && (rst_n == 0 || reset_release_cycle < 0 || cycle <= reset_release_cycle + 128))
        fail($sformatf("req ready %b during reset or the clearing sweep (reset driven at %0d, released at %0d)",
                       ready_now, reset_drive_cycle, reset_release_cycle));
      if (valid_now !== 2'b00)
        fail($sformatf("rsp valid %b while the core is in reset or sweeping", valid_now));
      if (ready_now != 2'b00 && rst_n == 1 && reset_release_cycle >= 0 && cycle > reset_release_cycle + 128
          && !$isunknown(ready_now)) begin
        core_running = 1;
        core_policy = ring_control[0];
        core_tile = ring_control[2:1];
        core_lanes = ring_lanes;
        recovery_cycles = int'(cycle - reset_release_cycle);
        running_cycle = cycle;
        if ((ready_now & ~core_lanes) != 0)
          fail($sformatf("ready %b after reset on a lane that LANE_ENABLE %b disables", ready_now, core_lanes));
        disabled_ready = ready_now & ~core_lanes;
      end
    end

    // port checks while running
    if (core_running) begin
      if ($isunknown(ready_now))
        fail($sformatf("req ready unknown: %b", ready_now));
      if ($isunknown(valid_now))
        fail($sformatf("rsp valid unknown: %b", valid_now));
      for (int lane = 0; lane < 2; lane++)
        if (valid_now[lane] === 1'b1 && $isunknown(data_now[lane]))
          fail($sformatf("lane %0d rsp data unknown: %h", lane, data_now[lane]));
      if (lanes_settle_cycle >= 0 && cycle >= lanes_settle_cycle) begin
        core_lanes = ring_lanes;
        lanes_settle_cycle = -1;
      end
      // reported once each time a disabled lane rises
      if (lanes_settle_cycle < 0 && !lanes_unsettled) begin
        if ((ready_now & ~core_lanes & ~disabled_ready) != 0)
          fail($sformatf("ready %b on a lane that LANE_ENABLE %b disables in the core; a disabled lane must keep ready low",
                         ready_now, core_lanes));
        disabled_ready = ready_now & ~core_lanes;
      end
      for (int lane = 0; lane < 2; lane++)
        if (last_valid[lane] && !last_ready[lane]) begin
          if (valid_now[lane] !== 1'b1)
            fail($sformatf("lane %0d rsp valid dropped before the response %h was taken", lane, last_data[lane]));
          else if (data_now[lane] !== last_data[lane])
            fail($sformatf("lane %0d rsp data changed before taken: expected %h, seen %h",
                           lane, last_data[lane], data_now[lane]));
        end
    end
    ready_dropped |= ~ready_now & {core_running, core_running};
    if (lane_watch)
      for (int lane = 0; lane < 2; lane++)
        if (ready_now[lane] === 1'b1) begin
          lane_ready_cycles[lane]++;
          if (lane_first_ready[lane] < 0)
            lane_first_ready[lane] = cycle;
        end

    // requests taken, lane 0 first
    taken = req_valid & ready_now & {power_up_done, power_up_done};
    for (int lane = 0; lane < 2; lane++)
      if (taken[lane] === 1'b1)
        accept(lane, lane_current[lane], lane_generated[lane]);

    // responses taken
    for (int lane = 0; lane < 2; lane++) begin
      if (valid_now[lane] === 1'b1 && probe_accept_cycle >= 0 && probe_latency < 0 && data_now[lane][15:0] === probe_tag) begin
        probe_latency = int'(cycle - probe_accept_cycle);
      end
      if (valid_now[lane] === 1'b1 && rsp_ready[lane] && power_up_done)
        take_response(lane, data_now[lane]);
    end
    if (count_logging) begin
      count_sample_t sample;
      sample.at = cycle;
      sample.counts[0] = accepted[31:0];
      for (int status = 0; status < 6; status++)
        sample.counts[status + 1] = status_count[status][31:0];
      count_log.push_back(sample);
    end
    last_valid = valid_now;
    last_ready = rsp_ready;
    last_data[0] = data_now[0];
    last_data[1] = data_now[1];

    // next requests
    for (int lane = 0; lane < 2; lane++)
      if (taken[lane] === 1'b1 || !req_valid[lane]) begin
        if (lane_queue[lane].size() > 0) begin
          lane_current[lane] = lane_queue[lane].pop_front();
          lane_generated[lane] = 0;
          req_valid[lane] <= 1;
          req_data[lane] <= pack_request(lane_current[lane]) | ({random32(), 96'd0} & {9'h1FF, 119'd0});
        end
        else if (generate_traffic) begin
          lane_current[lane] = generate_request();
          lane_generated[lane] = 1;
          req_valid[lane] <= 1;
          req_data[lane] <= pack_request(lane_current[lane]) | ({random32(), 96'd0} & {9'h1FF, 119'd0});
        end
        else
          req_valid[lane] <= 0;
      end

    // next response ready
    for (int lane = 0; lane < 2; lane++) begin
      bit ready_next;
      case (response_mode)
        0: ready_next = 1;
        1: ready_next = random_below(100) < ready_percent;
        default: ready_next = !lane_stall[lane];
      endcase
      rsp_ready[lane] <= ready_next;
    end
  end

  // CONFIGURATION RING
  typedef struct packed {
    longint driven;
    bit frame;
    bit [15:0] data;
    bit capture;
    bit write;
    bit [7:0] address;
  } ring_word_t;

  typedef struct packed {
    bit frame;
    bit [15:0] data;
  } ring_input_t;

  ring_input_t ring_queue[$];
  ring_word_t ring_expect[$];
  bit [15:0] ring_captured;
  int ring_captures = 0;
  int ring_lost = 0;
  bit ring_random_idle = 0;
  int ring_reset_request = 0;
  int ring_reset_hold = 0;
  longint ring_reset_drive = -100;
  longint ring_reset_release = -100;
  bit [15:0] last_header_in = '0;
  bit last_word_header = 0;
  int ring_words_checked = 0;
  int ring_zero_checked = 0;

  always @(posedge ring_clk) begin
    bit frame_now;
    bit [15:0] data_now;
    ring_input_t next_word;
    ring_cycle++;
    frame_now = ring_out_frame;
    data_now = ring_out_data;

    // ring reset sequencing; the node's registers return to their reset values
    if (ring_reset_request > 0 && ring_reset_hold == 0) begin
      ring_rst_n <= 0;
      ring_reset_drive = ring_cycle;
      ring_reset_hold = ring_reset_request;
      ring_reset_request = 0;
      ring_control = 3'd0;
      ring_lanes = 2'b11;
    end
    else if (ring_reset_hold > 0) begin
      ring_reset_hold--;
      if (ring_reset_hold == 0) begin
        ring_rst_n <= 1;
        ring_reset_release = ring_cycle;
      end
    end

    // Output of the word driven two edges ago. The synchronizer lets words pass for two cycles after ring_rst_n
    // falls and drops those of the first two cycles after it rises. At power-up the node is in reset from the start.
    if (ring_expect.size() > 0 && ring_expect[0].driven == ring_cycle - 2) begin
      ring_word_t expected;
      bit held;
      bit dropped;
      bit zero;
      expected = ring_expect.pop_front();
      held = ring_reset_hold > 0 || ring_reset_request > 0 || ring_reset_release < ring_reset_drive;
      if (ring_reset_drive <= 1) begin
        dropped = held || expected.driven <= ring_reset_release + 1;
        zero = dropped && ring_cycle >= ring_reset_drive + 4;
      end
      else begin
        dropped = expected.driven >= ring_reset_drive + 2 && (held || expected.driven <= ring_reset_release + 1);
        zero = dropped;
      end
      if (dropped) begin
        if (zero) begin
          checks++;
          ring_zero_checked++;
          if (frame_now !== 1'b0 || data_now !== 16'd0)
            fail($sformatf("ring passes frame %b word %h while in reset", frame_now, data_now));
        end
        if (expected.capture)
          ring_lost++;
      end
      else begin
        checks++;
        ring_words_checked++;
        if ($isunknown({frame_now, data_now}))
          fail($sformatf("ring output unknown: frame %b word %h", frame_now, data_now));
        else if (expected.capture) begin
          if (frame_now !== 1'b0)
            fail("ring read data word carries the frame bit");
          ring_captured = data_now;
          ring_captured_cycle = cycle;
          ring_captures++;
        end
        else if (frame_now !== expected.frame || data_now !== expected.data)
          fail($sformatf("ring output: expected frame %b word %h, seen frame %b word %h",
                         expected.frame, expected.data, frame_now, data_now));
        if (expected.write) begin
          ring_written_cycle = cycle;
          if (expected.address == 8'h00)
            ring_control = expected.data[2:0];
          if (expected.address == 8'h01) begin
            ring_lanes = expected.data[1:0];
            lanes_settle_cycle = cycle + 64;
            lanes_unsettled = 0;
          end
        end
      end
    end
    if (ring_cycle == ring_reset_drive + 3) begin
      ring_control = 3'd0;
      ring_lanes = 2'b11;
    end

    // next input word, and the output that one node gives for it
    if (ring_queue.size() > 0)
      next_word = ring_queue.pop_front();
    else begin
      next_word.frame = 0;
      next_word.data = ring_random_idle ? random32() : 32'd0;
    end
    ring_in_frame <= next_word.frame;
    ring_in_data <= next_word.data;
    begin
      ring_word_t expected;
      expected.driven = ring_cycle;
      expected.frame = next_word.frame;
      expected.data = next_word.data;
      expected.capture = 0;
      expected.write = 0;
      expected.address = 0;
      if (next_word.frame) begin
        if (!next_word.data[14] && next_word.data[13:10] == 0)
          expected.data[14] = 1;
        else if (!next_word.data[14])
          expected.data[13:10] = next_word.data[13:10] - 1;
      end
      else if (last_word_header && !last_header_in[14] && last_header_in[13:10] == 0) begin
        expected.address = last_header_in[7:0];
        if (last_header_in[15]) begin
          expected.write = 1;
          if (expected.address == 8'h01)
            lanes_unsettled = 1;
          if (expected.address == 8'h02)
            snapshot_write_cycle = cycle;
          if (expected.address == 8'h01 && lane_write_reset_offset >= 0) begin
            core_reset_at = cycle + 1 + lane_write_reset_offset;
            core_reset_at_length = 8;
          end
        end
        else
          expected.capture = 1;
      end
      last_word_header = next_word.frame;
      if (next_word.frame)
        last_header_in = next_word.data;
      ring_expect.push_back(expected);
    end
  end

  // RING ACCESS
  task automatic ring_frame(bit write, bit [7:0] address, bit [15:0] data, bit [3:0] hop, bit served);
    ring_input_t header;
    ring_input_t body;
    header.frame = 1;
    header.data = {write, served, hop, 2'b00, address};
    body.frame = 0;
    body.data = data;
    ring_queue.push_back(header);
    ring_queue.push_back(body);
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic ring_write(bit [7:0] address, bit [15:0] data);
    ring_frame(1, address, data, 0, 0);
  endtask

  task automatic ring_read(bit [7:0] address, output bit [15:0] data);
    int captures_before;
    captures_before = ring_captures;
    ring_frame(0, address, 16'hA5C3, 0, 0);
    if (ring_captures == captures_before) begin
      fail($sformatf("ring read of %h was not answered", address));
      data = 16'hFFFF;
    end
    else
      data = ring_captured;
  endtask

  task automatic ring_check(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] seen;
    ring_read(address, seen);
    check_value($sformatf("ring read %s (%h)", what, address), expected, seen);
  endtask

  task automatic ring_reset(int length);
    ring_reset_request = length;
    @(negedge ring_clk);
    while (ring_reset_hold > 0 || ring_reset_request > 0)
      @(negedge ring_clk);
  endtask

  // TEST HELPERS
  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(int lane, request_t request);
    lane_queue[lane].push_back(request);
  endtask

  // both lanes offer in the same cycle
  task automatic send_pair(request_t first, request_t second);
    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || req_valid != 2'b00)
      @(negedge clk);
    lane_queue[0].push_back(first);
    lane_queue[1].push_back(second);
  endtask

  task automatic acquire(int lane, bit [55:0] key, int txn, int mode);
    send(lane, make_request(key, txn[9:0], mode, OP_ACQUIRE));
  endtask

  task automatic release_lock(int lane, bit [55:0] key, int txn, int mode);
    send(lane, make_request(key, txn[9:0], mode, OP_RELEASE));
  endtask

  task automatic cancel(int lane, bit [55:0] key, int txn, bit [15:0] tag);
    request_t request;
    request = make_request(key, txn[9:0], MODE_IS, OP_CANCEL);
    request.tag = tag;
    send(lane, request);
  endtask

  // every pending response must arrive, and nothing else
  task automatic settle(string where);
    longint start;
    start = cycle;
    while (lane_queue[0].size() > 0 || lane_queue[1].size() > 0 || req_valid != 2'b00) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: requests not taken in 20000 cycles (ready %b)", where, req_ready));
        return;
      end
    end
    response_mode = 0;
    while (cycle - last_response_cycle < 48 || cycle - last_accept_cycle < 64 || rsp_valid != 2'b00) begin
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("%s: responses still flowing after 40000 cycles", where));
        return;
      end
    end
    for (int txn = 0; txn < 1024; txn++)
      if (!trackers[txn].idle()) begin
        event_t missing;
        if (!trackers[txn].settles(missing)) begin
          fail($sformatf("%s: transaction %0d still owes a response for its %s event (engine %0d, tag %h)",
                         where, txn, kind_name(missing.kind), missing.engine, missing.tag));
          trackers[txn].forget();
        end
      end
  endtask

  task automatic wait_running(string where);
    longint start;
    start = cycle;
    while (!core_running) begin
      @(negedge clk);
      if (cycle - start > 6000) begin
        fail($sformatf("%s: core did not come out of reset", where));
        return;
      end
    end
  endtask

  task automatic core_reset(int length);
    core_reset_request = length;
    @(negedge clk);
    while (reset_hold > 0 || core_reset_request > 0)
      @(negedge clk);
  endtask

  // policy and tile are taken only across a core reset
  task automatic configure(bit policy, bit [1:0] tile);
    ring_write(8'h00, {13'd0, tile, policy});
    core_reset(10);
    wait_running("configure");
    check_value("policy after reset", policy, core_policy);
    check_value("tile after reset", tile, core_tile);
  endtask

  // a bucket of the engine with every way free
  function automatic int empty_bucket(int engine);
    int bucket;
    int free_ways;
    do begin
      bucket = random_below(BUCKETS);
      free_ways = 0;
      for (int way = 0; way < WAYS; way++)
        free_ways += engines[engine].heads[bucket][way].is_free();
    end while (free_ways != WAYS);
    return bucket;
  endfunction

  function automatic bit [55:0] key_in(int engine, int bucket);
    bit [55:0] key;
    do
      key = random_key();
    while (engine_of(key) != engine || (bucket >= 0 && bucket_of(key) != bucket));
    return key;
  endfunction

  // transaction banks are taken as interleaved by the low bits of the number
  function automatic int txn_in_bank(int bank, int index);
    return (index * 4 + bank) & 1023;
  endfunction

  int mark [KINDS];

  function automatic void set_mark();
    for (int kind = 0; kind < KINDS; kind++)
      mark[kind] = model_count(kind);
  endfunction

  function automatic int since_mark(int kind);
    return model_count(kind) - mark[kind];
  endfunction

  // the model must have seen what the scenario meant to provoke
  function automatic void expect_outcome(string what, int kind, int count);
    checks++;
    if (since_mark(kind) != count)
      fail($sformatf("scenario %s: the model gave %0d %s events, the scenario expects %0d",
                     what, since_mark(kind), kind_name(kind), count));
  endfunction

  function automatic void summary(string extra);
    $display("SUMMARY %s: accepted %0d in all, %0d since the last core reset, responses %0d in all, %0d since (granted %0d died %0d overflow %0d cancelled %0d wounded %0d error %0d), core resets %0d, ring words %0d, ring words checked zero in reset %0d, checks %0d, errors %0d, cycles %0d %s",
             test_name, total_accepted, accepted, total_responses, responses_taken, status_count[0], status_count[1], status_count[2], status_count[3],
             status_count[4], status_count[5], core_resets, ring_words_checked, ring_zero_checked, checks, failures,
             cycle, extra);
  endfunction

  `include "lock_tile_tests.svh"

  // MAIN
  initial begin
    trace = $test$plusargs("trace");
    void'($value$plusargs("contend=%d", contend_percent));
    void'($value$plusargs("restart=%d", restart_percent));
    void'($value$plusargs("hold=%d", holding_target));
    void'($value$plusargs("cancel=%d", cancel_percent));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    for (int engine = 0; engine < 4; engine++)
      engines[engine] = new(engine);
    for (int txn = 0; txn < 1024; txn++) begin
      trackers[txn] = new(txn[9:0]);
      txn_timestamp[txn] = 32'd100 + txn;
    end
    check_value("CRC-32 of key 123456789abc", 32'hBA16_0960, crc32_key(56'h12_3456_789A_BC));
    check_value("CRC-32 of key 0", 32'h9D6C_DF7E, crc32_key(56'h0));
    check_value("CRC-32 of key 2030405060708", 32'hC932_3E00, crc32_key(56'h02_0304_0506_0708));

    // power-up: ring first, configuration, then the core
    ring_reset_request = 6;
    core_reset_request = 300;
    ring_reset(6);
    repeat (3) @(negedge ring_clk);
    begin
      int control;
      control = initial_control();
      void'($value$plusargs("control=%d", control));
      ring_write(8'h00, 16'(control));
    end
    if (initial_lanes() != 2'b11)
      ring_write(8'h01, {14'd0, initial_lanes()});
    wait_running("power-up");
    // A second test in the same run (+then=) sets up the configuration that it needs itself. run_test is
    // called from one place only, since the bench's compiler copies a task's body into every call.
    run_name = test_name;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        if (!$value$plusargs("then=%s", test_name))
          break;
        summary("");
        run_name = {run_name, " then ", test_name};
      end
      run_test();
    end
    summary("");
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors in %s", failures, run_name);
      $fatal(1, "testbench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400_000.0);
    $display("BENCH FAIL watchdog in %s at cycle %0d", test_name, cycle);
    $fatal(1, "watchdog");
  end

endmodule
