// Grant and cancel walks along a lock's waiter queue, one node per cycle.
module bank_walk
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start_grant,
  input  logic start_cancel,
  input  logic [8:0] start_index,
  input  logic [9:0] cancel_txn,
  input  logic [15:0] cancel_tag,
  input  logic [31:0] cancel_timestamp,
  input  logic [2:0] cancel_mode,
  input  logic credit_ok,
  input  head_t head,                          // the walked lock, held in the loop register
  input  node_t node,                          // node read in the previous cycle
  input  logic node_write_pending,
  input  logic [8:0] node_write_index,

  output logic active,
  output logic read_en,
  output logic [8:0] read_index,
  output logic head_write,
  output head_t new_head,
  output logic event_valid,
  output logic [3:0] kind,
  output logic [9:0] event_txn,
  output logic [15:0] event_tag,
  output logic [2:0] event_mode,
  output logic [31:0] event_timestamp,
  output logic node_write,
  output logic [8:0] node_index,
  output node_t node_data,
  output logic release_first,
  output logic [8:0] release_first_index,
  output logic release_second,
  output logic [8:0] release_second_index
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    STEP
  } state_t;

  state_t state_q;
  state_t state_d;
  logic cancel_q;
  logic cancel_d;
  logic [8:0] index_q;
  logic [8:0] index_d;
  logic [9:0] cancel_txn_q;
  logic [15:0] cancel_tag_q;
  logic [31:0] cancel_timestamp_q;
  logic [2:0] cancel_mode_q;

  logic grantable;
  head_t raised;
  logic next_hazard;
  logic drained;
  logic found;

  bank_grant_check u_grant_check (
    .mode(node.mode),
    .head(head),
    .grantable(grantable),
    .raised(raised)
  );

  assign active = state_q != IDLE;
  assign node_index = index_q;
  assign drained = node.next == head.queue_tail;
  assign found = !node.cancelled && node.txn == cancel_txn_q && node.tag == cancel_tag_q;
  assign next_hazard = node_write_pending && node_write_index == node.next;

  // CHECK
  // A walk writes only the node that it marks, and then reads the queue head again through FETCH, so a step never
  // reads a node that is being written. Judged once the reset has held for five edges in a row, since a simulation may
  // start in any state and the registers that carry the reset can first show a short false one. Only the check reads
  // reset_edges and reset_seen, so synthesis leaves them out.
  bit [2:0] reset_edges = 3'd0;                // edges of reset in a row, counted up to five
  logic reset_seen;

  assign reset_seen = reset_edges == 3'd5;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= rst_n ? 3'd0 : reset_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      no_read_of_written_node: assert (!(state_q == STEP && credit_ok && next_hazard))
        else $error("no_read_of_written_node: a walk step reads a node that is being written");
    end
  end

  // STEP
  always_comb begin
    state_d = state_q;
    cancel_d = cancel_q;
    index_d = index_q;
    read_en = 1'b0;
    read_index = index_q;
    head_write = 1'b0;
    new_head = head;
    event_valid = 1'b0;
    kind = EVT_LATE_GRANT;
    event_txn = node.txn;
    event_tag = node.tag;
    event_mode = node.mode;
    event_timestamp = '0;
    node_write = 1'b0;
    node_data = node;
    node_data.cancelled = 1'b1;
    release_first = 1'b0;
    release_first_index = index_q;
    release_second = 1'b0;
    release_second_index = head.queue_tail;

    case (state_q)
      FETCH: begin
        // The node memory never reads a node on the edge that writes it.
        if (!(node_write_pending && node_write_index == index_q)) begin
          read_en = 1'b1;
          state_d = STEP;
        end
      end

      STEP: begin
        if (credit_ok) begin
          // The next node is read before this one is decided, and the read is lost if the walk stops.
          read_index = node.next;
          read_en = 1'b1;
          index_d = node.next;
          state_d = STEP;

          if (!cancel_q) begin
            if (node.cancelled || grantable) begin
              head_write = 1'b1;
              if (!node.cancelled) begin
                new_head = raised;
                event_valid = 1'b1;
              end
              new_head.queue_head = node.next;
              release_first = 1'b1;
              if (drained) begin
                release_second = 1'b1;
                state_d = IDLE;
              end
            end else begin
              state_d = IDLE;
            end
          end else if (found) begin
            event_valid = 1'b1;
            kind = EVT_CANCELLED;
            node_write = 1'b1;
            if (index_q == head.queue_head) begin
              cancel_d = 1'b0;
              index_d = head.queue_head;
              state_d = FETCH;
            end else begin
              state_d = IDLE;
            end
          end else if (drained) begin
            event_valid = 1'b1;
            kind = EVT_ERROR;
            event_txn = cancel_txn_q;
            event_tag = cancel_tag_q;
            event_mode = cancel_mode_q;
            event_timestamp = cancel_timestamp_q;
            state_d = IDLE;
          end
        end
      end

      default: begin
        if (start_grant || start_cancel) begin
          cancel_d = start_cancel;
          index_d = start_index;
          state_d = FETCH;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  always_ff @(posedge clk) begin
    cancel_q <= cancel_d;
    index_q <= index_d;
  end

  always_ff @(posedge clk) begin
    if (start_cancel) begin
      cancel_txn_q <= cancel_txn;
      cancel_tag_q <= cancel_tag;
      cancel_timestamp_q <= cancel_timestamp;
      cancel_mode_q <= cancel_mode;
    end
  end

endmodule
