// Response lane: two transaction banks merged into one credit-controlled output.
module response_lane
  import ltm_pkg::*;
#(
  parameter logic LANE = 1'b0,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] tile,

  input  logic [1:0] reserve,
  input  logic [1:0] response_valid,
  input  logic [1:0] response_dropped,
  input  logic [1:0][40:0] response,           // from the banks with txn[1] clear and set
  output logic space_ready,                    // both banks may issue an answering event

  output logic rsp_valid,
  output logic [RSP_BITS-1:0] rsp_data,
  input  logic rsp_credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int HOST_BITS = $clog2(RSP_QUEUE_DEPTH + 1);

  // CREDIT PORT REGISTER
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= rsp_credit;
    end
  end

  // QUEUE STATE
  // A queued response keeps txn[1] beside the bank's word.
  logic [41:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] count;
  logic [HOST_BITS-1:0] host_credits;
  logic queued;

  assign queued = count != '0;

  // SELECTION
  // The queue goes first, so each bank's responses leave in their own order.
  logic send;
  logic [1:0] direct;
  logic [1:0] push;
  logic [41:0] chosen;

  assign send = host_credits != '0 && (queued || response_valid != 2'b00);
  assign direct[0] = send & ~queued & response_valid[0];
  assign direct[1] = send & ~queued & ~response_valid[0] & response_valid[1];
  assign push = response_valid & ~direct;

  always_comb begin
    if (queued) begin
      chosen = entries[read_pointer];
    end else if (response_valid[0]) begin
      chosen = {1'b0, response[0]};
    end else begin
      chosen = {1'b1, response[1]};
    end
  end

  // OUTPUT REGISTER
  // txn[0] is the lane and the tile number joins at this register, so neither is stored per response.
  logic [41:0] word;
  logic [1:0] word_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      word <= chosen;
      word_tile <= tile;
    end
  end

  assign rsp_data = {19'b0, word[40:31], word_tile, word[30:16], word[41], LANE, word[15:0]};

  // QUEUE UPDATE
  logic pop;

  assign pop = send & queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      write_pointer <= write_pointer + POINTER_BITS'(push[0]) + POINTER_BITS'(push[1]);
      count <= count + (POINTER_BITS+1)'(push[0]) + (POINTER_BITS+1)'(push[1]) - (POINTER_BITS+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push[0]) begin
      entries[write_pointer] <= {1'b0, response[0]};
    end
    if (push[1]) begin
      entries[write_pointer + POINTER_BITS'(push[0])] <= {1'b1, response[1]};
    end
  end

  // HOST CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_credits <= HOST_BITS'(RSP_QUEUE_DEPTH);
    end else begin
      host_credits <= host_credits - HOST_BITS'(send) + HOST_BITS'(credit_q);
    end
  end

  // SLOT ACCOUNT
  // Slots count the queue entries not yet promised to an issued event. Both banks may issue in one cycle,
  // so issue needs two free slots.
  logic [POINTER_BITS:0] slots;
  logic [POINTER_BITS:0] slots_next;

  assign slots_next = slots - (POINTER_BITS+1)'(reserve[0]) - (POINTER_BITS+1)'(reserve[1])
                    + (POINTER_BITS+1)'(send)
                    + (POINTER_BITS+1)'(response_dropped[0]) + (POINTER_BITS+1)'(response_dropped[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= (POINTER_BITS+1)'(DEPTH);
      space_ready <= 1'b1;
    end else begin
      slots <= slots_next;
      space_ready <= slots_next >= (POINTER_BITS+1)'(2);
    end
  end

endmodule
