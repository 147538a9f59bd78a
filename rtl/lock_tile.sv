// Lock-table tile: network ports, hash and switch, four bank engines, transaction table and configuration ring.
module lock_tile
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic req0_valid,
  output logic req0_ready,
  input  logic [REQ_BITS-1:0] req0_data,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [REQ_BITS-1:0] req1_data,

  output logic rsp0_valid,
  input  logic rsp0_ready,
  output logic [RSP_BITS-1:0] rsp0_data,
  output logic rsp1_valid,
  input  logic rsp1_ready,
  output logic [RSP_BITS-1:0] rsp1_data,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic ring_out_frame,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic scan_ring_in,
  output logic scan_ring_out
);
endmodule
