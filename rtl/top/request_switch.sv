// Two-to-four switch from the hash registers to the bank queues.
module request_switch
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic [1:0] hash_valid,
  input  logic [1:0][1:0] hash_engine,
  input  logic [1:0][BANK_REQ_BITS-1:0] hash_word,
  output logic hash_taken,

  output logic [3:0] bank_valid,               // nw, sw, ne, se
  output logic [3:0][BANK_REQ_BITS-1:0] bank_word,
  input  logic [3:0] bank_credit
);

  logic [3:0] first_target;
  logic [3:0] second_target;
  logic [3:0] room_one;
  logic [3:0] room_two;
  logic [3:0] fits;

  // ROUTING
  // The pair moves only when every target queue has room for all that it receives.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign first_target[bank] = hash_valid[0] & (hash_engine[0] == 2'(bank));
    assign second_target[bank] = hash_valid[1] & (hash_engine[1] == 2'(bank));
    assign fits[bank] = (first_target[bank] & second_target[bank]) ? room_two[bank] :
                        (first_target[bank] | second_target[bank]) ? room_one[bank] : 1'b1;

    switch_queue u_queue (
      .clk(clk),
      .reset_n(reset_n),
      .first_valid(first_target[bank]),
      .first_word(hash_word[0]),
      .second_valid(second_target[bank]),
      .second_word(hash_word[1]),
      .room_one(room_one[bank]),
      .room_two(room_two[bank]),
      .commit(hash_taken),
      .send_valid(bank_valid[bank]),
      .send_word(bank_word[bank]),
      .credit(bank_credit[bank])
    );
  end

  assign hash_taken = (|hash_valid) & (&fits);

endmodule
