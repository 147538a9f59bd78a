// Request lanes: pin registers, skid buffer, key hash and hash registers.
module request_ingress
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_sync_n,
  input  logic running,                        // sweeps done and configuration arrived
  input  logic [1:0] lane_enable,

  input  logic [1:0] pin_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][REQ_BITS-1:0] pin_data,   // reserved bits are not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] pin_ready,

  output logic [1:0] accepted,                 // one per request taken at the pins

  output logic [1:0] hash_valid,
  output logic [1:0][1:0] hash_engine,
  output logic [1:0][BANK_REQ_BITS-1:0] hash_word,
  input  logic hash_taken                      // the switch takes both hash registers
);

  // PIN REGISTERS
  // Only registers sit behind the pins, so the handshake is evaluated a cycle later.
  logic [1:0] valid_seen;
  logic [1:0] ready_seen;
  logic [1:0][118:0] word_seen;

  always_ff @(posedge clk) begin
    valid_seen <= pin_valid;
    ready_seen <= pin_ready;
    for (int lane = 0; lane < 2; lane++) begin
      word_seen[lane] <= pin_data[lane][118:0];
    end
  end

  assign accepted = valid_seen & ready_seen;

  // KEY HASH
  // The hash is taken at the pin registers, so the skid buffer holds hashed words.
  logic [1:0][1:0] engine;
  logic [1:0][BUCKET_BITS-1:0] bucket;
  logic [1:0][BANK_REQ_BITS-1:0] hashed_word;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    key_hash u_hash (
      .key(word_seen[lane][KEY_BITS-1:0]),
      .engine(engine[lane]),
      .bucket(bucket[lane])
    );

    assign hashed_word[lane] = {bucket[lane], word_seen[lane]};
  end

  // SKID BUFFER
  // The two lanes share one pointer pair, so requests taken in one cycle stay together and lane 0 is
  // written to the bank queues first.
  logic [1:0] skid_valid [2];
  logic [1:0][1:0] skid_engine [2];
  logic [1:0][BANK_REQ_BITS-1:0] skid_word [2];
  logic skid_read;
  logic skid_write;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic skid_push;
  logic skid_pop;
  logic hash_load;

  assign hash_load = ~(|hash_valid) | hash_taken;
  assign skid_pop = hash_load & (skid_count != 2'd0);
  assign skid_push = (|accepted) & (~hash_load | (skid_count != 2'd0));

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read <= ~skid_read;
      end
      if (skid_push) begin
        skid_write <= ~skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_valid[skid_write] <= accepted;
      skid_engine[skid_write] <= engine;
      skid_word[skid_write] <= hashed_word;
    end
  end

  // READY
  // Room is kept for the request in the pin register and one more, as if nothing left the buffer.
  logic room;

  assign room = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~(|pin_ready));

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      pin_ready[lane] <= reset_sync_n & running & lane_enable[lane] & room;
    end
  end

  // HASH REGISTER SOURCE
  logic [1:0] source_valid;
  logic [1:0][1:0] source_engine;
  logic [1:0][BANK_REQ_BITS-1:0] source_word;

  assign source_valid = (skid_count != 2'd0) ? skid_valid[skid_read] : accepted;
  assign source_engine = (skid_count != 2'd0) ? skid_engine[skid_read] : engine;
  assign source_word = (skid_count != 2'd0) ? skid_word[skid_read] : hashed_word;

  // HASH REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hash_valid <= 2'b00;
    end else if (hash_load) begin
      hash_valid <= source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_load) begin
      hash_engine <= source_engine;
      hash_word <= source_word;
    end
  end

endmodule
