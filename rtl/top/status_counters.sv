// Request and response counters, and their snapshot for the ring.
module status_counters (
  input  logic clk,
  input  logic reset_n,

  input  logic [1:0] accepted,
  input  logic [1:0] sent,
  input  logic [1:0][2:0] sent_status,

  input  logic snapshot_request,               // ring_clk domain
  output logic snapshot_ack,
  output logic [6:0][31:0] snapshot            // accepted, then one per response status
);

  logic [6:0][1:0] step;
  logic [6:0][15:0] count_low;
  logic [6:0][15:0] count_high;
  logic [6:0] carry;

  // INCREMENTS
  assign step[0] = {1'b0, accepted[0]} + {1'b0, accepted[1]};

  for (genvar status = 0; status < 6; status++) begin : g_status
    assign step[status + 1] = {1'b0, sent[0] & (sent_status[0] == 3'(status))} +
                              {1'b0, sent[1] & (sent_status[1] == 3'(status))};
  end

  // Each counter is two halves with the carry between them registered, to halve the adder.
  // The count is {count_high + carry, count_low}.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_low <= '0;
      count_high <= '0;
      carry <= '0;
    end else begin
      for (int index = 0; index < 7; index++) begin
        {carry[index], count_low[index]} <= {1'b0, count_low[index]} + {15'd0, step[index]};
        count_high[index] <= count_high[index] + {15'd0, carry[index]};
      end
    end
  end

  // SNAPSHOT
  // The acknowledge follows the synchronized request and is left out of the core reset, so a core reset
  // in mid-transfer can neither cut the handshake short nor change the snapshot while the ring samples it.
  logic request_seen;
  logic capture;

  sync_bit u_request_sync (
    .clk(clk),
    .d(snapshot_request),
    .q(request_seen)
  );

  assign capture = request_seen & ~snapshot_ack;

  always_ff @(posedge clk) begin
    snapshot_ack <= request_seen;
    if (capture) begin
      for (int index = 0; index < 7; index++) begin
        snapshot[index] <= {count_high[index] + {15'd0, carry[index]}, count_low[index]};
      end
    end
  end

endmodule
