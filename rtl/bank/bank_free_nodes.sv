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

  logic [NODES-1:0] bit_lowest;                // lowest free node of its octet
  logic [NODES-1:0] bit_highest;
  logic [OCTETS-1:0] octet_lowest_first;       // lowest octet of its group with a free node
  logic [OCTETS-1:0] octet_highest_first;
  logic [GROUPS-1:0] group_lowest_first;
  logic [GROUPS-1:0] group_highest_first;
  logic [NODES-1:0] is_lowest;
  logic [NODES-1:0] is_highest;
  logic [OCTETS-1:0] octet_many;               // two or more free nodes
  logic [GROUPS-1:0] group_many;
  logic map_many;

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

  // ONE-HOT SEARCH
  // The map is cleared from one-hot flags built level by level, not by decoding the encoded
  // indices at every node, which put a 9-bit compare and a 512-way broadcast on the map's loop.
  always_comb begin
    for (int octet = 0; octet < OCTETS; octet++) begin
      for (int position = 0; position < 8; position++) begin
        bit_lowest[octet*8 + position] = free_q[octet*8 + position] && !(|(free_q[octet*8 +: 8] & 8'((1 << position) - 1)));
        bit_highest[octet*8 + position] = free_q[octet*8 + position] && !(|(free_q[octet*8 +: 8] & ~8'((2 << position) - 1)));
      end
      octet_many[octet] = |(free_q[octet*8 +: 8] & ~bit_lowest[octet*8 +: 8]);
    end

    for (int group = 0; group < GROUPS; group++) begin
      for (int position = 0; position < 8; position++) begin
        octet_lowest_first[group*8 + position] = octet_any[group*8 + position]
          && !(|(octet_any[group*8 +: 8] & 8'((1 << position) - 1)));
        octet_highest_first[group*8 + position] = octet_any[group*8 + position]
          && !(|(octet_any[group*8 +: 8] & ~8'((2 << position) - 1)));
      end
      group_many[group] = |octet_many[group*8 +: 8] || |(octet_any[group*8 +: 8] & ~octet_lowest_first[group*8 +: 8]);
    end

    for (int group = 0; group < GROUPS; group++) begin
      group_lowest_first[group] = group_any[group] && !(|(group_any & GROUPS'((1 << group) - 1)));
      group_highest_first[group] = group_any[group] && !(|(group_any & ~GROUPS'((2 << group) - 1)));
    end
    map_many = |group_many || |(group_any & ~group_lowest_first);

    for (int node = 0; node < NODES; node++) begin
      is_lowest[node] = bit_lowest[node] && octet_lowest_first[node / 8] && group_lowest_first[node / 64];
      is_highest[node] = bit_highest[node] && octet_highest_first[node / 8] && group_highest_first[node / 64];
    end
  end

  // REFILL
  assign keep_first_valid = (taken == 2'd0) ? first_valid_q : (taken == 2'd1 && second_valid_q);
  assign keep_first = (taken == 2'd0) ? first : second;
  assign keep_second_valid = taken == 2'd0 && second_valid_q;
  assign take_lowest = map_any && !keep_second_valid;
  assign take_highest = map_many && !keep_first_valid;

  always_comb begin
    for (int node = 0; node < NODES; node++) begin
      clear_lowest[node] = is_lowest[node] && !keep_second_valid;
      clear_highest[node] = is_highest[node] && !is_lowest[node] && !keep_first_valid;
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

  // CHECK
  // Judged once the reset has held for five edges in a row, since a simulation may start in any state and the
  // registers that carry the reset can first show a short false one. Only the check reads reset_edges and
  // reset_seen, so synthesis leaves them out.
  logic releasing;
  bit [2:0] reset_edges = 3'd0;                // edges of reset in a row, counted up to five
  logic reset_seen;

  assign releasing = release_first || release_second || release_first_q || release_second_q;

  assign reset_seen = reset_edges == 3'd5;

  always_ff @(posedge clk) begin
    if (!reset_seen) begin
      reset_edges <= rst_n ? 3'd0 : reset_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      no_take_on_release: assert (taken == 2'd0 || !releasing)
        else $error("no_take_on_release: the free-node map is taken from while a node is released");
    end
  end

endmodule
