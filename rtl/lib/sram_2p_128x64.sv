// Two-port 128 x 64 register file with clocks gated by their enables.
module sram_2p_128x64 (
  input  logic clk,
  input  logic scan_en,

  input  logic rd_en,
  input  logic [6:0] rd_addr,
  output logic [63:0] rd_data,                 // valid the cycle after rd_en, held until the next read

  input  logic wr_en,
  input  logic [6:0] wr_addr,
  input  logic [63:0] wr_data
);
endmodule
