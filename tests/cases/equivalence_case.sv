// Small block with a partition, for the self-test of the final-netlist equivalence check.
module equivalence_case (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] y,
  output logic [3:0] z,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  logic [3:0] q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= a & b;
    end
  end

  assign y = q;

  // The tile's chains run through its partitions in the same way.
  equivalence_part u_part (
    .clk(clk),
    .d(q),
    .q(z),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// Partition, a black box in the check.
module equivalence_part (
  input  logic clk,
  input  logic [3:0] d,
  output logic [3:0] q,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  always_ff @(posedge clk) begin
    q <= d;
  end

  assign scan_out = scan_in;

endmodule
