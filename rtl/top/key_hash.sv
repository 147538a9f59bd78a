// CRC-32 of a lock key, of which only the engine and bucket bits are kept.
module key_hash
  import ltm_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [1:0] engine,
  output logic [BUCKET_BITS-1:0] bucket
);

  localparam int HASH_BITS = 2 + BUCKET_BITS;

  // Reflected CRC-32 (polynomial 0xEDB88320, start and final value all ones) over the key bytes, least
  // significant first. It is affine in the key, so each kept bit is a constant XOR a parity of key bits.
  function automatic logic [31:0] crc_of(input logic [KEY_BITS-1:0] value);
    logic [31:0] state;
    logic feedback;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < KEY_BITS; i++) begin
      feedback = state[0] ^ value[i];
      state = (state >> 1) ^ ({32{feedback}} & 32'hEDB88320);
    end
    return ~state;
  endfunction

  function automatic logic [KEY_BITS-1:0] mask_of(input logic [4:0] position);
    logic [KEY_BITS-1:0] mask;
    logic [31:0] base;
    logic [31:0] single;
    base = crc_of('0);
    for (int i = 0; i < KEY_BITS; i++) begin
      single = crc_of(KEY_BITS'(1) << i);
      mask[i] = single[position] ^ base[position];
    end
    return mask;
  endfunction

  localparam logic [31:0] BASE = crc_of('0);

  // PARITY TREES
  logic [HASH_BITS-1:0] hash;

  for (genvar position = 0; position < HASH_BITS; position++) begin : g_bit
    localparam logic [KEY_BITS-1:0] MASK = mask_of(5'(position));
    assign hash[position] = BASE[position] ^ (^(key & MASK));
  end

  assign engine = hash[1:0];
  assign bucket = hash[HASH_BITS-1:2];

endmodule
