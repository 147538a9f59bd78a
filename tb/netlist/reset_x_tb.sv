// Starts a netlist from unknown state, applies the reset and requires every control output to be known after it.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 16;            // twice the interface's minimum of 8
  localparam int SETTLE_CYCLES = 8;            // synchronizer and distribution registers
  localparam int RUN_CYCLES = 400;             // beyond the 128-cycle clearing sweep and the configuration transfer

  logic clk = 1'b1;
  logic ring_clk = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #5 clk = ~clk;
  always #13 ring_clk = ~ring_clk;             // unrelated to clk, as on the board

  // DESIGN UNDER TEST
`ifdef LOCK_TILE
  localparam int CONTROLS = 5;
  localparam string NAMES [CONTROLS] = '{"req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "ring_out_frame"};
  wire [CONTROLS-1:0] control;

  lock_tile dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .req0_valid(1'b0), .req0_ready(control[0]), .req0_data('0),
    .req1_valid(1'b0), .req1_ready(control[1]), .req1_data('0),
    .rsp0_valid(control[2]), .rsp0_ready(1'b1), .rsp0_data(),
    .rsp1_valid(control[3]), .rsp1_ready(1'b1), .rsp1_data(),
    .ring_in_data('0), .ring_in_frame(1'b0), .ring_out_data(), .ring_out_frame(control[4]),
    .scan_en(1'b0), .scan_in('0), .scan_out(), .scan_ring_in(1'b0), .scan_ring_out()
  );
`elsif LOCK_BANK
  localparam int CONTROLS = 3;
  localparam string NAMES [CONTROLS] = '{"req_credit", "evt_valid", "cfg_ready"};
  wire [CONTROLS-1:0] control;

  lock_bank dut (
    .clk(clk), .rst_n(rst_n),
    .req_valid(1'b0), .req_data('0), .req_credit(control[0]),
    .evt_valid(control[1]), .evt_data(), .evt_credit(1'b0),
    .cfg_policy(1'b0), .cfg_ready(control[2]),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );
`elsif TXN_TABLE
  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{"evt0_credit", "evt1_credit", "evt2_credit", "evt3_credit",
                                         "rsp0_valid", "rsp1_valid", "cfg_ready"};
  wire [CONTROLS-1:0] control;

  txn_table dut (
    .clk(clk), .rst_n(rst_n),
    .evt0_valid(1'b0), .evt0_data('0), .evt0_credit(control[0]),
    .evt1_valid(1'b0), .evt1_data('0), .evt1_credit(control[1]),
    .evt2_valid(1'b0), .evt2_data('0), .evt2_credit(control[2]),
    .evt3_valid(1'b0), .evt3_data('0), .evt3_credit(control[3]),
    .rsp0_valid(control[4]), .rsp0_data(), .rsp0_credit(1'b0),
    .rsp1_valid(control[5]), .rsp1_data(), .rsp1_credit(1'b0),
    .cfg_tile(2'b00), .cfg_ready(control[6]),
    .scan_en(1'b0), .scan_in('0), .scan_out()
  );
`else
  localparam int CONTROLS = 1;
  localparam string NAMES [CONTROLS] = '{"none"};
  wire [CONTROLS-1:0] control;
  initial $fatal(1, "reset_x_tb: define LOCK_TILE, LOCK_BANK or TXN_TABLE");
`endif

  // RESET AND CHECK
  // Outputs are judged at every falling clock edge from the end of the settling time inside the
  // reset until the end of the run.
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int checked = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == 0) begin
        $display("XPROP START %0d of %0d control outputs unknown before the first clock edge", $countbits(control, 'x, 'z),
                 CONTROLS);
      end
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      if (cycle >= SETTLE_CYCLES) begin
        checked++;
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(control[index])) begin
            if (first_unknown[index] < 0) begin
              first_unknown[index] = cycle;
            end
            unknown[index]++;
          end
        end
      end
    end

    // RESULTS
    begin
      int failed = 0;
      for (int index = 0; index < CONTROLS; index++) begin
        $display("XPROP %s %s unknown in %0d of %0d cycles%s", unknown[index] ? "FAIL" : "PASS", NAMES[index],
                 unknown[index], checked,
                 unknown[index] ? $sformatf(", first at cycle %0d", first_unknown[index]) : "");
        failed += unknown[index] != 0;
      end
      if (failed > 0) begin
        $error("XPROP FAIL %0d of %0d control outputs", failed, CONTROLS);
      end else begin
        $display("XPROP PASS %0d control outputs", CONTROLS);
      end
    end
    $finish;
  end

endmodule
