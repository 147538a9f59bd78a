// Input registers and credit queue of bank requests, with the issue register.
module bank_request_queue
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic req_valid,
  input  logic [BANK_REQ_BITS-1:0] req_data,
  output logic req_credit,

  input  logic issue_enable,
  input  logic issue_hold,                     // the issue register waits this cycle
  input  logic squash,                         // requests after the oldest are issued again
  input  logic retire,                         // the oldest request is resolved
  output logic issue_valid,
  output bank_request_t issue_request,
  output logic [6:0] next_bucket               // bucket in the issue register next cycle
);

  localparam int POINTER_BITS = 4;             // eight entries and a wrap bit

  logic in_valid_q;
  bank_request_t in_data_q;
  bank_request_t entries [BANK_QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] issue_pointer_q;
  logic [POINTER_BITS-1:0] retire_pointer_q;
  logic pending;
  logic load;
  bank_request_t next_request;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= bank_request_t'(req_data);
  end

  // STORAGE
  // Every request is kept until it resolves, so that a squash can issue it again.
  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      entries[write_pointer_q[POINTER_BITS-2:0]] <= in_data_q;
    end
  end

  assign pending = issue_pointer_q != write_pointer_q;
  assign next_request = pending ? entries[issue_pointer_q[POINTER_BITS-2:0]] : in_data_q;
  assign load = issue_enable && (pending || in_valid_q) && !(issue_valid && issue_hold);
  assign next_bucket = (issue_valid && issue_hold) ? issue_request.bucket : next_request.bucket;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      issue_pointer_q <= '0;
      retire_pointer_q <= '0;
      issue_valid <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(in_valid_q);
      retire_pointer_q <= retire_pointer_q + POINTER_BITS'(retire);
      req_credit <= retire;
      if (squash) begin
        issue_valid <= 1'b0;
        issue_pointer_q <= retire_pointer_q + 1'b1;
      end else if (!(issue_valid && issue_hold)) begin
        issue_valid <= load;
        issue_pointer_q <= issue_pointer_q + POINTER_BITS'(load);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && !squash) begin
      issue_request <= next_request;
    end
  end

  // CHECK
  // The sender holds one credit per entry, so the queue never holds more than its depth. Judged once the reset has
  // held for five edges in a row, since a simulation may start in any state and the registers that carry the reset
  // can first show a short false one. Only the check reads reset_edges and reset_seen, so synthesis leaves them out.
  logic [POINTER_BITS-1:0] held;
  bit [2:0] reset_edges = 3'd0;                // edges of reset in a row, counted up to five
  logic reset_seen;

  assign held = write_pointer_q - retire_pointer_q;

  assign reset_seen = reset_edges == 3'd5;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= rst_n ? 3'd0 : reset_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      queue_within_depth: assert (held <= POINTER_BITS'(BANK_QUEUE_DEPTH))
        else $error("queue_within_depth: the request queue holds more than its depth");
    end
  end

endmodule
