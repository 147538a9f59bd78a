// Switch output queue for one bank with two writes per cycle and the bank's request credits.
module switch_queue
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic first_valid,                    // lane 0, ahead of lane 1
  input  logic [BANK_REQ_BITS-1:0] first_word,
  input  logic second_valid,
  input  logic [BANK_REQ_BITS-1:0] second_word,
  output logic room_one,
  output logic room_two,
  input  logic commit,                         // the switch takes the pair

  output logic send_valid,
  output logic [BANK_REQ_BITS-1:0] send_word,
  input  logic credit
);

  logic [BANK_REQ_BITS-1:0] entry [BANK_QUEUE_DEPTH];
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic [3:0] credits;
  logic [3:0] free;
  logic [2:0] second_slot;
  logic first_write;
  logic second_write;
  logic [1:0] writes;

  // SEND
  assign send_valid = (count != 4'd0) & (credits != 4'd0);
  assign send_word = entry[head];

  // ROOM
  assign free = 4'(BANK_QUEUE_DEPTH) - count + {3'd0, send_valid};
  assign room_one = free >= 4'd1;
  assign room_two = free >= 4'd2;

  // WRITE
  // Words are written into free entries whether or not the switch takes the pair, so that only the
  // pointers wait for the decision of all four queues.
  assign second_slot = first_valid ? tail + 3'd1 : tail;
  assign first_write = first_valid & room_one;
  assign second_write = second_valid & (first_valid ? room_two : room_one);
  assign writes = commit ? {1'b0, first_valid} + {1'b0, second_valid} : 2'd0;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BANK_QUEUE_DEPTH; slot++) begin
      if (first_write & (tail == 3'(slot))) begin
        entry[slot] <= first_word;
      end else if (second_write & (second_slot == 3'(slot))) begin
        entry[slot] <= second_word;
      end
    end
  end

  // POINTERS AND CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      credits <= 4'(BANK_QUEUE_DEPTH);
    end else begin
      tail <= tail + {1'b0, writes};
      if (send_valid) begin
        head <= head + 3'd1;
      end
      count <= count + {2'd0, writes} - {3'd0, send_valid};
      credits <= credits + {3'd0, credit} - {3'd0, send_valid};
    end
  end

  // CREDIT CHECK
  // Judged once the reset has held for five edges in a row, since a simulation may start in any state and the
  // registers that carry the reset can first show a short false one. Only the check reads reset_edges and
  // reset_seen, so synthesis leaves them out.
  logic credits_idle;                          // every credit held and nothing sent
  bit [2:0] reset_edges = 3'd0;                // edges of reset in a row, counted up to five
  logic reset_seen;

  assign credits_idle = credits == 4'(BANK_QUEUE_DEPTH) && !send_valid;

  assign reset_seen = reset_edges == 3'd5;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= reset_n ? 3'd0 : reset_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      no_extra_credit: assert (!(credit && credits_idle))
        else $error("no_extra_credit: a credit returns while the credits are full and nothing is sent");
    end
  end

endmodule
