// Two-register synchronizer for one level signal.
module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule
