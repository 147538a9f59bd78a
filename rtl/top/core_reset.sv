// Core reset synchronizer and its registered copies for each partition and the top.
module core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic reset_sync_n,                   // synchronizer output, one cycle ahead of the copies
  output logic reset_top_n,
  output logic [3:0] reset_bank_n,             // nw, sw, ne, se
  output logic reset_txn_n
);

  sync_bit u_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_sync_n)
  );

  // DISTRIBUTION
  // Six copies of one signal, so synthesis must keep them apart.
  always_ff @(posedge clk) begin
    reset_top_n <= reset_sync_n;
    reset_bank_n <= {4{reset_sync_n}};
    reset_txn_n <= reset_sync_n;
  end

endmodule
