// Event queue of one transaction bank, written by the four inputs in round-robin order.
module bank_queue
  import ltm_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [ENGINES-1:0] request,          // input head is for this bank
  input  logic [ENGINES-1:0][62:0] source,     // kind, mode, tag, timestamp and txn[9:2] of each input head
  output logic [ENGINES-1:0] accept,

  input  logic issue_ready,
  output logic issue_valid,
  output logic [64:0] issue_event,             // input number, kind, mode, tag, timestamp, txn[9:2]
  output logic [ENGINES:0] issue_choice,       // one-hot: the queue head (top bit) or an input head
  output logic [ENGINES:0][7:0] choice_index   // txn[9:2] of each choice
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [64:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] count;
  logic [ENGINES-1:0] last_winner;             // one-hot, goes last in this cycle's order
  logic [ENGINES-1:0][ENGINES-1:0] ahead_of;   // bit j of row i: input j goes before input i
  logic queued;

  assign queued = count != '0;

  // PRIORITY ORDER
  // Input j goes before input i when it comes earlier after the last winner, so each bit is an OR of register bits.
  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      for (int j = 0; j < ENGINES; j++) begin
        ahead_of[i][j] = 1'b0;
        for (int last = 0; last < ENGINES; last++) begin
          if (2'(j - last - 1) < 2'(i - last - 1)) begin
            ahead_of[i][j] = ahead_of[i][j] | last_winner[last];
          end
        end
      end
    end
  end

  // RANK OF EACH REQUEST
  // Rank counts the requests ahead of an input in the round-robin order.
  logic [ENGINES-1:0][1:0] rank;
  logic [ENGINES-1:0] winner;

  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < ENGINES; j++) begin
        if (request[j] && ahead_of[i][j]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
      winner[i] = request[i] && (request & ahead_of[i]) == '0;
    end
  end

  // ACCEPTANCE
  // With an empty queue and a ready bank the winner issues at once and the others are queued behind it.
  logic bypass;
  logic [POINTER_BITS+1:0] room;
  logic [ENGINES-1:0] push;

  assign bypass = issue_ready & ~queued;
  assign room = (POINTER_BITS+2)'(DEPTH) - (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(bypass);

  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      accept[i] = request[i] && (POINTER_BITS+2)'(rank[i]) < room;
      push[i] = accept[i] && !(bypass && winner[i]);
    end
  end

  // ISSUE
  logic [64:0] winner_event;

  always_comb begin
    winner_event = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (winner[i]) begin
        winner_event = winner_event | {2'(i), source[i]};
      end
    end
  end

  assign issue_valid = issue_ready & (queued | (|request));
  assign issue_event = queued ? entries[read_pointer] : winner_event;
  assign issue_choice = queued ? {1'b1, {ENGINES{1'b0}}} : {1'b0, winner};

  always_comb begin
    choice_index[ENGINES] = entries[read_pointer][7:0];
    for (int i = 0; i < ENGINES; i++) begin
      choice_index[i] = source[i][7:0];
    end
  end

  // QUEUE UPDATE
  logic [2:0] push_count;
  logic pop;

  assign pop = issue_ready & queued;

  always_comb begin
    push_count = '0;
    for (int i = 0; i < ENGINES; i++) begin
      push_count = push_count + 3'(push[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      count <= count + (POINTER_BITS+1)'(push_count) - (POINTER_BITS+1)'(pop);
    end
  end

  // Each queued request takes the slot after those ranked ahead of it, less the one that issued at once.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENGINES; i++) begin
      if (push[i]) begin
        entries[write_pointer + POINTER_BITS'(rank[i]) - POINTER_BITS'(bypass)] <= {2'(i), source[i]};
      end
    end
  end

  // ROUND-ROBIN ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= ENGINES'(1) << (ENGINES - 1);
    end else if (request != '0) begin
      last_winner <= winner;
    end
  end

endmodule
