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

  logic read_clk;
  logic write_clk;

  // CLOCK GATES
  clock_gate u_read_gate (
    .clk(clk),
    .enable(rd_en),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  clock_gate u_write_gate (
    .clk(clk),
    .enable(wr_en),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // MACRO
  // The enables also go to the macro pins, so a clock let through by scan_en alone changes nothing.
  fakeregfile_128x64 u_macro (
    .rclk(read_clk),
    .wclk(write_clk),
    .ren_in(rd_en),
    .wen_in(wr_en),
    .raddr_in(rd_addr),
    .waddr_in(wr_addr),
    .wdata_in(wr_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(rd_data)
  );

endmodule
