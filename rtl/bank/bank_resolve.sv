// Outcome of one request against its lock head, and the head, node and event that follow.
module bank_resolve
  import ltm_pkg::*;
(
  input  logic policy,
  input  logic [1:0] op,
  input  logic [2:0] mode,
  input  logic [31:0] timestamp,
  input  logic [9:0] txn,
  input  logic [15:0] tag,
  input  logic [55:0] key,
  input  head_t head,
  input  logic older,                          // timestamp below the head's age bound
  input  logic younger,                        // timestamp above the head's age bound
  input  logic queue_empty,
  input  logic present,                        // key held in a head that is not free
  input  logic has_free,                       // a free head is available for the key
  input  logic nodes_ready,                    // two free waiter nodes prefetched
  input  logic [8:0] free_first,
  input  logic [8:0] free_second,

  output logic event_valid,
  output logic [3:0] kind,
  output head_t new_head,
  output logic head_write,
  output logic allocate,
  output logic wound,
  output logic node_write,
  output logic [8:0] node_index,
  output node_t node_data,
  output logic [1:0] nodes_taken,
  output logic start_grant_walk,
  output logic start_cancel_walk
);

  logic valid_request;
  logic grantable;
  head_t raised;
  logic grant_now;
  logic may_wait;
  logic wounds;
  logic [31:0] bound;
  logic [1:0] group_of_mode;
  logic release_ok;
  head_t lowered;
  head_t fresh;

  assign valid_request = op != 2'd3 && mode <= MODE_X;
  assign group_of_mode = 2'(mode - 3'd1);

  bank_grant_check u_grant_check (
    .mode(mode),
    .head(head),
    .grantable(grantable),
    .raised(raised)
  );

  // POLICY
  // Under wait-die the holder-valid bit is the drain flag, so it blocks grants.
  assign grant_now = grantable && queue_empty && !(policy == POLICY_WAIT_DIE && head.holder_valid);
  assign wounds = policy == POLICY_WOUND_WAIT && older && head.holder_valid && queue_empty;
  assign may_wait = (policy == POLICY_WAIT_DIE) ? older : (younger || wounds);
  assign bound = (policy == POLICY_WAIT_DIE) ? (older ? timestamp : head.age_bound) : (younger ? timestamp : head.age_bound);

  // RELEASE
  assign release_ok = (mode == MODE_IS) ? head.is_count != 5'd0 : (head.group_count != 4'd0 && head.group_mode == group_of_mode);

  always_comb begin
    lowered = head;
    if (mode == MODE_IS) begin
      lowered.is_count = head.is_count - 5'd1;
    end else begin
      lowered.group_count = head.group_count - 4'd1;
    end
  end

  // NEW LOCK
  always_comb begin
    fresh = '0;
    fresh.holder_valid = policy == POLICY_WOUND_WAIT;
    fresh.key = key;
    fresh.age_bound = timestamp;
    fresh.holder = txn;
    if (mode == MODE_IS) begin
      fresh.is_count = 5'd1;
    end else begin
      fresh.group_mode = group_of_mode;
      fresh.group_count = 4'd1;
    end
  end

  // OUTCOME
  always_comb begin
    event_valid = 1'b1;
    kind = EVT_ERROR;
    new_head = head;
    head_write = 1'b0;
    allocate = 1'b0;
    wound = 1'b0;
    node_write = 1'b0;
    node_index = head.queue_tail;
    node_data = '0;
    node_data.txn = txn;
    node_data.mode = mode;
    node_data.tag = tag;
    node_data.next = free_first;
    nodes_taken = 2'd0;
    start_grant_walk = 1'b0;
    start_cancel_walk = 1'b0;

    if (valid_request) begin
      case (op)
        OP_ACQUIRE: begin
          if (!present) begin
            if (has_free) begin
              kind = EVT_GRANT;
              new_head = fresh;
              head_write = 1'b1;
              allocate = 1'b1;
            end else begin
              kind = EVT_OVERFLOW;
            end
          end else if (grant_now) begin
            kind = EVT_GRANT;
            new_head = raised;
            new_head.age_bound = bound;
            new_head.holder_valid = 1'b0;
            head_write = 1'b1;
          end else if (may_wait) begin
            if (nodes_ready) begin
              kind = EVT_WAIT;
              new_head.age_bound = bound;
              new_head.holder_valid = head.holder_valid && policy == POLICY_WAIT_DIE;
              head_write = 1'b1;
              wound = wounds;
              node_write = 1'b1;

              // A first wait takes the waiter node and an empty tail.
              if (queue_empty) begin
                node_index = free_first;
                node_data.next = free_second;
                new_head.queue_head = free_first;
                new_head.queue_tail = free_second;
                nodes_taken = 2'd2;
              end else begin
                new_head.queue_tail = free_first;
                nodes_taken = 2'd1;
              end
            end else begin
              kind = EVT_OVERFLOW;
            end
          end else begin
            kind = EVT_DIE;
            if (policy == POLICY_WAIT_DIE) begin
              new_head.holder_valid = 1'b1;
              head_write = 1'b1;
            end
          end
        end

        OP_RELEASE: begin
          if (present && release_ok) begin
            kind = EVT_RELEASE;
            new_head = lowered;
            head_write = 1'b1;
            start_grant_walk = !queue_empty;
          end
        end

        default: begin
          // The cancel's event comes from its walk.
          if (present && !queue_empty) begin
            event_valid = 1'b0;
            start_cancel_walk = 1'b1;
          end
        end
      endcase
    end
  end

endmodule
