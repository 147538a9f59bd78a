// Transaction table: per-transaction state for the four engines' events, answered on two response lanes.
module txn_table
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic evt0_valid,
  input  logic [EVT_BITS-1:0] evt0_data,
  output logic evt0_credit,
  input  logic evt1_valid,
  input  logic [EVT_BITS-1:0] evt1_data,
  output logic evt1_credit,
  input  logic evt2_valid,
  input  logic [EVT_BITS-1:0] evt2_data,
  output logic evt2_credit,
  input  logic evt3_valid,
  input  logic [EVT_BITS-1:0] evt3_data,
  output logic evt3_credit,

  output logic rsp0_valid,
  output logic [RSP_BITS-1:0] rsp0_data,
  input  logic rsp0_credit,
  output logic rsp1_valid,
  output logic [RSP_BITS-1:0] rsp1_data,
  input  logic rsp1_credit,

  input  logic [1:0] cfg_tile,
  output logic cfg_ready,

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);
endmodule
