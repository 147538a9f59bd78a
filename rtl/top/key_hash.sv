// CRC-32 of a lock key, of which only the engine and bucket bits are kept.
module key_hash
  import ltm_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [1:0] engine,
  output logic [BUCKET_BITS-1:0] bucket
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [31:0] state;
  logic [8:0] crc;
  logic feedback;

  // Reflected CRC-32, key bytes least significant first
  always_comb begin
    state = 32'hFFFFFFFF;
    feedback = 1'b0;
    for (int i = 0; i < KEY_BITS; i++) begin
      feedback = state[0] ^ key[i];
      state = (state >> 1) ^ ({32{feedback}} & POLYNOMIAL);
    end
    crc = ~state[8:0];
  end

  assign engine = crc[1:0];
  assign bucket = crc[8:2];

endmodule
