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

  logic [USED_BITS-1:0] entry [RSP_QUEUE_DEPTH];
  logic [USED_BITS-1:0] pin_used;
  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] count;
  logic empty;
  logic load;
  logic bypass;
  logic push;
  logic pop;
  logic next_valid;
  logic [USED_BITS-1:0] next_word;

  // OUTPUT SELECT
  // pin_ready reaches only the load enable, to keep the path from the pin short.
  assign empty = count == 3'd0;
  assign load = ~pin_valid | pin_ready;
  assign next_valid = ~empty | port_valid;
  assign next_word = empty ? port_word[USED_BITS-1:0] : entry[head];
  assign bypass = load & empty;
  assign push = port_valid & ~bypass;
  assign pop = load & ~empty;

  // QUEUE
  // The credits never let the partition send into a full queue, so the tail entry is always free.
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
      if (push) begin
        tail <= (tail == 3'(RSP_QUEUE_DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= (head == 3'(RSP_QUEUE_DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n | !reset_sync_n) begin
      pin_valid <= 1'b0;
    end else if (load) begin
      pin_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pin_used <= next_word;
    end
  end

  assign pin_data = {{(RSP_BITS - USED_BITS){1'b0}}, pin_used};

  // CREDIT AND COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_credit <= 1'b0;
      sent <= 1'b0;
    end else begin
      port_credit <= load & next_valid;
      sent <= pin_valid & pin_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_status <= pin_used[28:26];
  end

endmodule
