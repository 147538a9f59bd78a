// Shifts a pseudo-random pattern through every scan chain of a stitched netlist and compares it at the chain's output.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int MAX_CHAINS = 9;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA = 256;                  // cycles compared beyond the longest chain
  localparam int WINDOW = 64;                  // bits that a diagnosis compares

  logic clk = 1'b1;
  logic [MAX_CHAINS-1:0] chain_in = '0;
  wire [MAX_CHAINS-1:0] chain_out;

  always #5 clk = ~clk;                        // shift clock, 10 ns

  // DESIGN UNDER TEST
`ifdef LOCK_TILE
  lock_tile dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(clk), .ring_rst_n(1'b1),
    .req0_valid(1'b0), .req0_ready(), .req0_data('0),
    .req1_valid(1'b0), .req1_ready(), .req1_data('0),
    .rsp0_valid(), .rsp0_ready(1'b0), .rsp0_data(),
    .rsp1_valid(), .rsp1_ready(1'b0), .rsp1_data(),
    .ring_in_data('0), .ring_in_frame(1'b0), .ring_out_data(), .ring_out_frame(),
    .scan_en(1'b1), .scan_in(chain_in[7:0]), .scan_out(chain_out[7:0]),
    .scan_ring_in(chain_in[8]), .scan_ring_out(chain_out[8])
  );
`elsif LOCK_BANK
  lock_bank dut (
    .clk(clk), .rst_n(1'b1),
    .req_valid(1'b0), .req_data('0), .req_credit(),
    .evt_valid(), .evt_data(), .evt_credit(1'b0),
    .cfg_policy(1'b0), .cfg_ready(),
    .scan_en(1'b1), .scan_in(chain_in[3:0]), .scan_out(chain_out[3:0])
  );
  assign chain_out[8:4] = '0;
`elsif TXN_TABLE
  txn_table dut (
    .clk(clk), .rst_n(1'b1),
    .evt0_valid(1'b0), .evt0_data('0), .evt0_credit(),
    .evt1_valid(1'b0), .evt1_data('0), .evt1_credit(),
    .evt2_valid(1'b0), .evt2_data('0), .evt2_credit(),
    .evt3_valid(1'b0), .evt3_data('0), .evt3_credit(),
    .rsp0_valid(), .rsp0_data(), .rsp0_credit(1'b0),
    .rsp1_valid(), .rsp1_data(), .rsp1_credit(1'b0),
    .cfg_tile(2'b00), .cfg_ready(),
    .scan_en(1'b1), .scan_in(chain_in[3:0]), .scan_out(chain_out[3:0])
  );
  assign chain_out[8:4] = '0;
`else
  initial $fatal(1, "scan_shift_tb: define LOCK_TILE, LOCK_BANK or TXN_TABLE");
`endif

  // CHAINS
  // +chain<i>=<port index>,<registers>,<inverting> for each chain; the ring chain of the tile is port
  // index 8. Inverting is the parity of the SDFH and inverters on the chain, from the netlist.
  int chains = 0;
  int port [MAX_CHAINS];
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  bit sent [MAX_CHAINS][MAX_CYCLES];
  logic seen [MAX_CHAINS][MAX_CYCLES];
  int cycles = 0;

  initial begin
    string spec;
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      if ($value$plusargs($sformatf("chain%0d=%%s", chain), spec)) begin
        if ($sscanf(spec, "%d,%d,%d", port[chain], length[chain], invert[chain]) != 3 || length[chain] < 1) begin
          $fatal(1, "scan_shift_tb: bad chain%0d '%s'", chain, spec);
        end
        chains++;
        cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
      end
    end
    if (chains == 0) begin
      $fatal(1, "scan_shift_tb: no chain given");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    end
  end

  // SHIFT
  // Each chain gets its own 32-bit LFSR. The input changes and the output is sampled at the falling
  // edge, so an output sampled at cycle t carries the bit driven at cycle t - length. Every SDFH
  // has only QN, so each register on the way inverts, as does each inverter that repair put there.
  bit [31:0] lfsr [MAX_CHAINS];
  int errors [MAX_CHAINS];
  int compared [MAX_CHAINS];
  int ones [MAX_CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < chains; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chains; chain++) begin
        logic observed;
        observed = chain_out[port[chain]];
        seen[chain][cycle] = observed;
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
          compared[chain]++;
          ones[chain] += expected;
          if (observed !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
            end
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < chains; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        chain_in[port[chain]] = lfsr[chain][0];
      end
    end
    report();
    $finish;
  end

  // RESULTS
  // A failing chain is searched for the delay and polarity that its last bits show.
  function automatic string diagnose(int chain);
    for (int delay = 1; delay + WINDOW <= cycles; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1;
        for (int cycle = cycles - WINDOW; cycle < cycles && match; cycle++) begin
          match = seen[chain][cycle] === (sent[chain][cycle - delay] ^ invert[0]);
        end
        if (match) begin
          return $sformatf("shifts as %0d registers, %s", delay, invert ? "inverting" : "not inverting");
        end
      end
    end
    return "no shift seen";
  endfunction

  function automatic void report();
    int failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      bit good = errors[chain] == 0 && compared[chain] >= EXTRA && ones[chain] > 0 && ones[chain] < compared[chain];
      $display("SCAN %s chain %0d port %0d registers %0d %s compared %0d errors %0d%s",
               good ? "PASS" : "FAIL", chain, port[chain], length[chain],
               invert[chain][0] ? "inverting" : "not-inverting", compared[chain], errors[chain],
               good ? "" : {" (", diagnose(chain), ")"});
      failed += !good;
    end
    if (failed > 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, chains);
    end else begin
      $display("SCAN PASS %0d chains", chains);
    end
  endfunction

endmodule
