// Bank lock engine: one read-modify-write of a bucket of lock heads per cycle, with its waiter queue.
module lock_bank
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                          // synchronous, registered at the top

  input  logic req_valid,
  input  logic [BANK_REQ_BITS-1:0] req_data,
  output logic req_credit,

  output logic evt_valid,
  output logic [EVT_BITS-1:0] evt_data,
  input  logic evt_credit,

  input  logic cfg_policy,
  output logic cfg_ready,                      // clearing sweep done

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // INPUT REGISTERS
  logic reset_n;                               // rst_n after its input register

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  logic policy_q;
  logic evt_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_credit_q <= 1'b0;
    end else begin
      evt_credit_q <= evt_credit;
    end
  end

  always_ff @(posedge clk) begin
    policy_q <= cfg_policy;
  end

  // CONTROL SIGNALS
  logic sweep_q;
  logic [BUCKET_BITS-1:0] sweep_row_q;
  logic cfg_ready_q;
  logic walk_active;
  logic squash;
  logic resolve_stall;
  logic resolve_done;
  logic walk_start;
  logic [BUCKET_BITS-1:0] write_bucket_q;
  logic [BUCKET_BITS-1:0] write_bucket_d;
  logic write_any_d;
  logic walk_write_q;

  // INGRESS AND ISSUE
  logic issue_valid;
  bank_request_t issue_request;
  logic issue_hazard;
  logic [BUCKET_BITS-1:0] next_bucket;
  logic read_en;

  bank_request_queue u_queue (
    .clk(clk),
    .rst_n(reset_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .issue_enable(cfg_ready_q && !walk_active),
    .issue_hold(issue_hazard),
    .squash(squash),
    .retire(resolve_done),
    .issue_valid(issue_valid),
    .issue_request(issue_request),
    .next_bucket(next_bucket)
  );

  // A read on the edge that writes its bucket misses that write. The way slices still hold the written head
  // and forward it, unless the next write, to another bucket, replaces it; only then the request waits a
  // cycle. The check is made a cycle early, against every completed request, to keep it off the read enables.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_hazard <= 1'b0;
    end else begin
      issue_hazard <= (sweep_q || walk_write_q || resolve_done) && write_bucket_d == next_bucket
        && read_request_q.bucket != next_bucket;
    end
  end

  assign read_en = issue_valid && !issue_hazard;

  // READ STAGE
  logic read_valid_q;
  bank_request_t read_request_q;
  logic forward_q;
  logic forward_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_en && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_request_q <= issue_request;
    end
    forward_q <= write_bucket_d == issue_request.bucket;
    forward_last_q <= write_bucket_q == issue_request.bucket;
  end

  logic [WAYS-1:0] match;
  logic [WAYS-1:0] free;
  head_t matched_head [WAYS];
  logic [WAYS-1:0] own_on_loop;
  logic [WAYS-1:0] first_free;
  logic [WAYS-1:0] second_free;
  logic [WAYS-1:0] own_select;
  logic match_any;
  head_t candidate;
  logic below_one;
  logic below_two;

  // first and second free way
  always_comb begin
    below_one = 1'b0;
    below_two = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      first_free[way] = free[way] && !below_one;
      second_free[way] = free[way] && below_one && !below_two;
      below_two = below_two || (free[way] && below_one);
      below_one = below_one || free[way];
    end
  end

  assign match_any = |match;
  assign own_select = match_any ? match : first_free;

  always_comb begin
    candidate = '0;
    for (int way = 0; way < WAYS; way++) begin
      candidate = candidate | matched_head[way];
    end
  end

  // RESOLVE STAGE
  logic resolve_valid_q;
  bank_request_t resolve_request_q;
  head_t candidate_q;
  logic candidate_match_q;
  logic first_free_q;
  logic second_free_q;
  logic same_bucket_q;
  logic same_key_q;
  logic same_bucket_d;
  logic capture;

  assign capture = !resolve_stall;
  assign same_bucket_d = resolve_valid_q && resolve_request_q.bucket == read_request_q.bucket;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resolve_valid_q <= 1'b0;
    end else if (!resolve_stall) begin
      resolve_valid_q <= read_valid_q && !squash;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      resolve_request_q <= read_request_q;
      candidate_q <= candidate;
      candidate_match_q <= match_any;
      first_free_q <= |free;
      second_free_q <= |second_free;
      same_bucket_q <= same_bucket_d;
      same_key_q <= same_bucket_d && resolve_request_q.key == read_request_q.key;
    end
  end

  // LOOP REGISTERS
  head_t loop_head_q;
  logic loop_has_way_q;
  logic loop_allocate_q;
  logic loop_freed_q;
  logic [BUCKET_BITS-1:0] loop_bucket_q;

  // CORRECTION BY THE PREVIOUS REQUEST
  // The head resolved in the previous cycle is not yet in the line that this request read.
  logic use_loop;
  logic pick_own;
  logic pick_second;
  logic pick_loop;
  logic present;
  logic has_free;
  logic has_way;
  head_t head;

  assign use_loop = same_key_q && loop_has_way_q;

  always_comb begin
    pick_own = 1'b0;
    pick_second = 1'b0;
    pick_loop = 1'b0;
    present = 1'b0;
    has_free = 1'b0;
    if (use_loop) begin
      pick_loop = 1'b1;
      present = !loop_freed_q;
      has_free = loop_freed_q;
    end else if (candidate_match_q) begin
      pick_own = 1'b1;
      present = 1'b1;
    end else if (same_bucket_q && loop_allocate_q && |own_on_loop) begin
      pick_second = second_free_q;
      has_free = second_free_q;
    end else if (first_free_q) begin
      pick_own = 1'b1;
      has_free = 1'b1;
    end else if (same_bucket_q && loop_freed_q) begin
      pick_loop = 1'b1;
      has_free = 1'b1;
    end
  end

  assign has_way = present || has_free;
  assign head = use_loop ? loop_head_q : candidate_q;

  // The age and queue comparisons start at their registers, and only their results pass the loop select.
  logic older;
  logic younger;
  logic queue_empty;

  assign older = use_loop ? resolve_request_q.timestamp < loop_head_q.age_bound : resolve_request_q.timestamp < candidate_q.age_bound;
  assign younger = use_loop ? resolve_request_q.timestamp > loop_head_q.age_bound : resolve_request_q.timestamp > candidate_q.age_bound;
  assign queue_empty = use_loop ? loop_head_q.queue_head == loop_head_q.queue_tail : candidate_q.queue_head == candidate_q.queue_tail;

  // RESOLVE
  logic nodes_ready;
  logic [8:0] free_node_first;
  logic [8:0] free_node_second;
  logic resolve_event;
  logic [3:0] resolve_kind;
  head_t resolve_head;
  logic resolve_head_write;
  logic resolve_allocate;
  logic resolve_wound;
  logic resolve_node_write;
  logic [8:0] resolve_node_index;
  node_t resolve_node_data;
  logic [1:0] resolve_nodes_taken;
  logic start_grant_walk;
  logic start_cancel_walk;

  bank_resolve u_resolve (
    .policy(policy_q),
    .op(resolve_request_q.op),
    .mode(resolve_request_q.mode),
    .timestamp(resolve_request_q.timestamp),
    .txn(resolve_request_q.txn),
    .tag(resolve_request_q.tag),
    .key(resolve_request_q.key),
    .head(head),
    .older(older),
    .younger(younger),
    .queue_empty(queue_empty),
    .present(present),
    .has_free(has_free),
    .nodes_ready(nodes_ready),
    .free_first(free_node_first),
    .free_second(free_node_second),
    .event_valid(resolve_event),
    .kind(resolve_kind),
    .new_head(resolve_head),
    .head_write(resolve_head_write),
    .allocate(resolve_allocate),
    .wound(resolve_wound),
    .node_write(resolve_node_write),
    .node_index(resolve_node_index),
    .node_data(resolve_node_data),
    .nodes_taken(resolve_nodes_taken),
    .start_grant_walk(start_grant_walk),
    .start_cancel_walk(start_cancel_walk)
  );

  // PIPELINE CONTROL
  logic [3:0] credits_q;
  logic wound_pending_q;

  // A request may leave two events, so it waits for two credits, and for the cycle of an earlier wound event.
  assign resolve_stall = resolve_valid_q && (credits_q < 4'd2 || wound_pending_q);
  assign resolve_done = resolve_valid_q && !resolve_stall;
  assign walk_start = resolve_done && (start_grant_walk || start_cancel_walk);
  assign squash = resolve_stall || walk_start;

  // A walk holds the resolve stage alone, up to its last head write. Judged once the reset has held for five edges
  // in a row, since a simulation may start in any state and the registers that carry the reset can first show a
  // short false one. Only the check reads reset_edges and reset_seen, so synthesis leaves them out.
  logic walk_busy;
  bit [2:0] reset_edges = 3'd0;                // edges of reset in a row, counted up to five
  logic reset_seen;

  assign walk_busy = walk_active || walk_write_q;

  assign reset_seen = reset_edges == 3'd5;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= reset_n ? 3'd0 : reset_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      walk_holds_resolve: assert (!(resolve_valid_q && walk_busy))
        else $error("walk_holds_resolve: the resolve stage holds a request during a walk");
    end
  end

  // WALK
  node_t node_read;
  logic node_write_pending;
  logic [8:0] node_write_index;
  logic walk_read_en;
  logic [8:0] walk_read_index;
  logic walk_head_write;
  head_t walk_head;
  logic walk_event;
  logic [3:0] walk_kind;
  logic [9:0] walk_txn;
  logic [15:0] walk_tag;
  logic [2:0] walk_mode;
  logic [31:0] walk_timestamp;
  logic walk_node_write;
  logic [8:0] walk_node_index;
  node_t walk_node_data;
  logic release_first;
  logic [8:0] release_first_index;
  logic release_second;
  logic [8:0] release_second_index;

  bank_walk u_walk (
    .clk(clk),
    .rst_n(reset_n),
    .start_grant(resolve_done && start_grant_walk),
    .start_cancel(resolve_done && start_cancel_walk),
    .start_index(head.queue_head),
    .cancel_txn(resolve_request_q.txn),
    .cancel_tag(resolve_request_q.tag),
    .cancel_timestamp(resolve_request_q.timestamp),
    .cancel_mode(resolve_request_q.mode),
    .credit_ok(credits_q != 4'd0),
    .head(loop_head_q),
    .node(node_read),
    .node_write_pending(node_write_pending),
    .node_write_index(node_write_index),
    .active(walk_active),
    .read_en(walk_read_en),
    .read_index(walk_read_index),
    .head_write(walk_head_write),
    .new_head(walk_head),
    .event_valid(walk_event),
    .kind(walk_kind),
    .event_txn(walk_txn),
    .event_tag(walk_tag),
    .event_mode(walk_mode),
    .event_timestamp(walk_timestamp),
    .node_write(walk_node_write),
    .node_index(walk_node_index),
    .node_data(walk_node_data),
    .release_first(release_first),
    .release_first_index(release_first_index),
    .release_second(release_second),
    .release_second_index(release_second_index)
  );

  // WAITER NODES
  bank_node_memory u_nodes (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .read_en(walk_read_en),
    .read_index(walk_read_index),
    .read_data(node_read),
    .write_en((resolve_done && resolve_node_write) || walk_node_write),
    .write_index(walk_active ? walk_node_index : resolve_node_index),
    .write_data(walk_active ? walk_node_data : resolve_node_data),
    .write_pending(node_write_pending),
    .pending_index(node_write_index)
  );

  bank_free_nodes u_free_nodes (
    .clk(clk),
    .rst_n(reset_n),
    .taken(resolve_done ? resolve_nodes_taken : 2'd0),
    .release_first(release_first),
    .release_first_index(release_first_index),
    .release_second(release_second),
    .release_second_index(release_second_index),
    .ready(nodes_ready),
    .first(free_node_first),
    .second(free_node_second)
  );

  // LOOP UPDATE
  // A walk step keeps its head in the loop register and writes it to the line a cycle later, so the
  // node data never drives the way slices.
  logic head_write;

  assign head_write = walk_write_q || (resolve_done && resolve_head_write && has_way);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_write_q <= 1'b0;
    end else begin
      walk_write_q <= walk_head_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_has_way_q <= 1'b0;
      loop_allocate_q <= 1'b0;
      loop_freed_q <= 1'b0;
    end else if (resolve_done) begin
      loop_has_way_q <= has_way;
      loop_allocate_q <= resolve_allocate && has_free;
      loop_freed_q <= has_way && resolve_head.is_count == 5'd0 && resolve_head.group_count == 4'd0
        && resolve_head.queue_head == resolve_head.queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_done) begin
      loop_head_q <= resolve_head;
    end else if (walk_head_write) begin
      loop_head_q <= walk_head;
    end
    if (resolve_done) begin
      loop_bucket_q <= resolve_request_q.bucket;
    end
  end

  // WRITE REGISTER
  head_t line_head;

  assign line_head = sweep_q ? '0 : (walk_write_q ? loop_head_q : resolve_head);
  assign write_any_d = sweep_q || head_write;
  assign write_bucket_d = sweep_q ? sweep_row_q : (walk_write_q ? loop_bucket_q : resolve_request_q.bucket);

  always_ff @(posedge clk) begin
    if (write_any_d) begin
      write_bucket_q <= write_bucket_d;
    end
  end

  // WAY SLICES
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    bank_way_slice u_slice (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .read_en(read_en),
      .read_bucket(issue_request.bucket),
      .forward_bucket(forward_q),
      .forward_last_bucket(forward_last_q),
      .read_key(read_request_q.key),
      .match(match[way]),
      .free(free[way]),
      .matched_head(matched_head[way]),
      .capture(capture),
      .own_select(own_select[way]),
      .second_select(second_free[way]),
      .own_on_loop(own_on_loop[way]),
      .write(head_write),
      .pick_own(pick_own && !walk_write_q),
      .pick_second(pick_second && !walk_write_q),
      .pick_loop(pick_loop || walk_write_q),
      .loop_update(resolve_done),
      .sweep(sweep_q),
      .new_head(line_head),
      .write_bucket(write_bucket_q)
    );
  end

  // EVENTS
  logic event_load;
  event_t event_d;
  logic [9:0] wound_txn_q;
  logic [31:0] wound_timestamp_q;

  always_comb begin
    event_d = '0;
    if (wound_pending_q) begin
      event_d.kind = EVT_WOUND;
      event_d.txn = wound_txn_q;
      event_d.timestamp = wound_timestamp_q;
    end else if (walk_active) begin
      event_d.kind = walk_kind;
      event_d.txn = walk_txn;
      event_d.tag = walk_tag;
      event_d.mode = walk_mode;
      event_d.timestamp = walk_timestamp;
    end else begin
      event_d.kind = resolve_kind;
      event_d.txn = resolve_request_q.txn;
      event_d.tag = resolve_request_q.tag;
      event_d.mode = resolve_request_q.mode;
      event_d.timestamp = resolve_request_q.timestamp;
    end
  end

  assign event_load = wound_pending_q || walk_event || (resolve_done && resolve_event);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_valid <= 1'b0;
      wound_pending_q <= 1'b0;
      credits_q <= 4'(EVT_QUEUE_DEPTH);
    end else begin
      evt_valid <= event_load;
      wound_pending_q <= resolve_done && resolve_wound;
      credits_q <= credits_q + 4'(evt_credit_q) - 4'(event_load);
    end
  end

  always_ff @(posedge clk) begin
    if (event_load) begin
      evt_data <= event_d;
    end
    if (resolve_done) begin
      wound_txn_q <= head.holder;
      wound_timestamp_q <= head.age_bound;
    end
  end

  // CLEARING SWEEP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_q <= 1'b1;
      sweep_row_q <= '0;
      cfg_ready_q <= 1'b0;
    end else begin
      cfg_ready_q <= !sweep_q;
      if (sweep_q) begin
        sweep_row_q <= sweep_row_q + 1'b1;
        sweep_q <= sweep_row_q != BUCKET_BITS'(BUCKETS - 1);
      end
    end
  end

  assign cfg_ready = cfg_ready_q;

  // SCAN
  // Chains are stitched after placement.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
