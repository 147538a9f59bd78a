// Free map of the waiter nodes, with the two lowest and highest free indices prefetched.
module bank_free_nodes
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] taken,                    // prefetched nodes used this cycle, first one first
  input  logic release_first,
  input  logic [8:0] release_first_index,
  input  logic release_second,
  input  logic [8:0] release_second_index,

  output logic ready,                          // both prefetched nodes valid
  output logic [8:0] first,
  output logic [8:0] second
);

  localparam int OCTETS = NODES / 8;
  localparam int GROUPS = OCTETS / 8;

  logic [NODES-1:0] free_q;
  logic release_first_q;
  logic [8:0] release_first_index_q;
  logic release_second_q;
  logic [8:0] release_second_index_q;
  logic first_valid_q;
  logic second_valid_q;

  logic [OCTETS-1:0] octet_any;
  logic [2:0] octet_lowest [OCTETS];
  logic [2:0] octet_highest [OCTETS];
  logic [GROUPS-1:0] group_any;
  logic [5:0] group_lowest [GROUPS];
  logic [5:0] group_highest [GROUPS];
  logic map_any;
  logic [8:0] lowest;
  logic [8:0] highest;

  logic keep_first_valid;
  logic [8:0] keep_first;
  logic keep_second_valid;
  logic take_lowest;
  logic take_highest;
  logic [NODES-1:0] clear_lowest;
  logic [NODES-1:0] clear_highest;
  logic [NODES-1:0] set_first;
  logic [NODES-1:0] set_second;

  // RELEASE REGISTERS
  // Released nodes reach the map a cycle late. A walk frees them, and no request resolves within three
  // cycles of a walk's end, so the prefetched pair is still refilled in time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_first_q <= 1'b0;
      release_second_q <= 1'b0;
    end else begin
      release_first_q <= release_first;
      release_second_q <= release_second;
    end
  end

  always_ff @(posedge clk) begin
    release_first_index_q <= release_first_index;
    release_second_index_q <= release_second_index;
  end

  // SEARCH
  // Three levels of eight keep the priority chains short.
  always_comb begin
    for (int octet = 0; octet < OCTETS; octet++) begin
      octet_any[octet] = |free_q[octet*8 +: 8];
      octet_lowest[octet] = 3'd0;
      octet_highest[octet] = 3'd0;
      for (int position = 7; position >= 0; position--) begin
        if (free_q[octet*8 + position]) begin
          octet_lowest[octet] = 3'(position);
        end
      end
      for (int position = 0; position < 8; position++) begin
        if (free_q[octet*8 + position]) begin
          octet_highest[octet] = 3'(position);
        end
      end
    end

    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |octet_any[group*8 +: 8];
      group_lowest[group] = 6'd0;
      group_highest[group] = 6'd0;
      for (int position = 7; position >= 0; position--) begin
        if (octet_any[group*8 + position]) begin
          group_lowest[group] = {3'(position), octet_lowest[group*8 + position]};
        end
      end
      for (int position = 0; position < 8; position++) begin
        if (octet_any[group*8 + position]) begin
          group_highest[group] = {3'(position), octet_highest[group*8 + position]};
        end
      end
    end

    map_any = |group_any;
    lowest = 9'd0;
    highest = 9'd0;
    for (int position = GROUPS - 1; position >= 0; position--) begin
      if (group_any[position]) begin
        lowest = {3'(position), group_lowest[position]};
      end
    end
    for (int position = 0; position < GROUPS; position++) begin
      if (group_any[position]) begin
        highest = {3'(position), group_highest[position]};
      end
    end
  end

  // REFILL
  assign keep_first_valid = (taken == 2'd0) ? first_valid_q : (taken == 2'd1 && second_valid_q);
  assign keep_first = (taken == 2'd0) ? first : second;
  assign keep_second_valid = taken == 2'd0 && second_valid_q;
  assign take_lowest = map_any && !keep_second_valid;
  assign take_highest = map_any && !keep_first_valid && lowest != highest;

  always_comb begin
    for (int node = 0; node < NODES; node++) begin
      clear_lowest[node] = take_lowest && lowest == 9'(node);
      clear_highest[node] = take_highest && highest == 9'(node);
      set_first[node] = release_first_q && release_first_index_q == 9'(node);
      set_second[node] = release_second_q && release_second_index_q == 9'(node);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      free_q <= (free_q & ~clear_lowest & ~clear_highest) | set_first | set_second;
      first_valid_q <= keep_first_valid || take_lowest;
      second_valid_q <= keep_second_valid || (keep_first_valid ? take_lowest : take_highest);
    end
  end

  always_ff @(posedge clk) begin
    first <= keep_first_valid ? keep_first : lowest;
    second <= keep_second_valid ? second : (keep_first_valid ? lowest : highest);
  end

  assign ready = first_valid_q && second_valid_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (taken == 2'd0 || !(release_first || release_second || release_first_q || release_second_q));
    end
  end

endmodule
