// Response lane: queue behind the credits of the transaction partition, and the pin registers.
module response_port
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_sync_n,

  input  logic port_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RSP_BITS-1:0] port_word,       // reserved bits are not carried
  /* verilator lint_on UNUSEDSIGNAL */
  output logic port_credit,

  output logic pin_valid,
  output logic [RSP_BITS-1:0] pin_data,
  input  logic pin_ready,

  output logic sent,                           // a response left at the pins in the previous cycle
  output logic [2:0] sent_status
);

  localparam int USED_BITS = 45;
  // Pins that one copy of the slot pointer selects: six copies for the 45 data bits and the valid.
  localparam int PIN_GROUP = 8;
  localparam int PIN_COPIES = (USED_BITS + 1 + PIN_GROUP - 1) / PIN_GROUP;

  logic [USED_BITS-1:0] entry [RSP_QUEUE_DEPTH];
  logic [1:0][USED_BITS-1:0] slot_used;
  logic [1:0] slot_valid;
  logic front;                                 // slot at the pins, for the lane's own logic
  logic [PIN_COPIES-1:0] front_pin;            // copies of front, each selecting a few pins
  logic [2:0] front_status;                    // status field of the slot at the pins
  logic fire;
  logic take;
  logic target;                                // slot that takes the next word
  logic [2:0] head;
  logic [2:0] head_next;
  logic [2:0] tail;
  logic [2:0] count;
  logic consumed;
  logic [USED_BITS-1:0] first_word;
  logic [USED_BITS-1:0] second_word;
  logic next_valid;
  logic [USED_BITS-1:0] next_word;

  // QUEUE
  // Every word from the partition is written at the tail, also one that goes to the pins at once. A word
  // taken into a pin slot leaves the queue one cycle later (consumed). The credits never let the partition
  // send into a full queue.
  assign head_next = (head == 3'(RSP_QUEUE_DEPTH - 1)) ? 3'd0 : head + 3'd1;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry[tail] <= port_word[USED_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
    end else begin
      if (port_valid) begin
        tail <= (tail == 3'(RSP_QUEUE_DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (consumed) begin
        head <= head_next;
      end
      count <= count + {2'd0, port_valid} - {2'd0, consumed};
    end
  end

  // NEXT WORD
  // The word after the one already consumed, from the queue or else straight from the port.
  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int slot = 0; slot < RSP_QUEUE_DEPTH; slot++) begin
      if (head == 3'(slot)) begin
        first_word = entry[slot];
      end
      if (head_next == 3'(slot)) begin
        second_word = entry[slot];
      end
    end
  end

  always_comb begin
    if (consumed) begin
      next_valid = (count > 3'd1) | port_valid;
      next_word = (count > 3'd1) ? second_word : port_word[USED_BITS-1:0];
    end else begin
      next_valid = (count != 3'd0) | port_valid;
      next_word = (count != 3'd0) ? first_word : port_word[USED_BITS-1:0];
    end
  end

  // PIN SLOTS
  // Two slots take turns at the pins, and a registered pointer selects the one in front. A slot loads only
  // while it is known to be empty, so pin_ready reaches the pointers and the valid bits alone, and never the
  // enables of the 45 data registers, which the network's input budget could not reach through hold buffers.
  // The pins' multiplexers take their select from copies of the pointer, each serving PIN_GROUP adjacent pins,
  // so that a pin's path is a register, a multiplexer and the port buffer, without the fanout tree that one
  // pointer for all 46 pins needed. The copies change with the pointer and always equal it.
  logic [USED_BITS:0] pin_used;                // the 45 data bits and, on top, the valid
  for (genvar bit_index = 0; bit_index <= USED_BITS; bit_index++) begin : g_pin
    localparam int COPY = bit_index / PIN_GROUP;
    if (bit_index < USED_BITS) begin : g_data
      assign pin_used[bit_index] = front_pin[COPY] ? slot_used[1][bit_index] : slot_used[0][bit_index];
    end else begin : g_valid
      assign pin_used[bit_index] = front_pin[COPY] ? slot_valid[1] : slot_valid[0];
    end
  end

  assign front_status = slot_used[front][28:26];
  assign pin_valid = pin_used[USED_BITS];
  assign pin_data = {{(RSP_BITS - USED_BITS){1'b0}}, pin_used[USED_BITS-1:0]};
  assign fire = slot_valid[front] & pin_ready;

  // An empty front takes the next word, else the slot behind it does when that is empty.
  assign take = next_valid & ~(slot_valid[0] & slot_valid[1]);
  assign target = slot_valid[front] ? ~front : front;

  always_ff @(posedge clk) begin
    if (!reset_n | !reset_sync_n) begin
      front <= 1'b0;
      front_pin <= '0;
    end else if (fire) begin
      front <= ~front;
      front_pin <= ~front_pin;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!reset_n | !reset_sync_n) begin
        slot_valid[slot] <= 1'b0;
      end else if (take && target == 1'(slot)) begin
        slot_valid[slot] <= 1'b1;
      end else if (fire && front == 1'(slot)) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take && target == 1'(slot)) begin
        slot_used[slot] <= next_word;
      end
    end
  end

  // CREDIT AND COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      consumed <= 1'b0;
      sent <= 1'b0;
    end else begin
      consumed <= take;
      sent <= fire;
    end
  end

  assign port_credit = consumed;

  always_ff @(posedge clk) begin
    sent_status <= front_status;
  end

  // CREDIT CHECK
  // Judged once the reset has held for five edges in a row, since a simulation may start in any state and the
  // registers that carry the reset can first show a short false one. Only the check reads reset_edges and
  // reset_seen, so synthesis leaves them out.
  logic full;
  bit [2:0] reset_edges = 3'd0;                // edges of reset in a row, counted up to five
  logic reset_seen;

  assign full = count == 3'(RSP_QUEUE_DEPTH);

  assign reset_seen = reset_edges == 3'd5;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= reset_n ? 3'd0 : reset_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      no_overrun: assert (!(port_valid && full))
        else $error("no_overrun: the partition sends into a full response queue");
    end
  end

endmodule
