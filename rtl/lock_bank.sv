// Bank lock engine: one read-modify-write of a bucket of lock heads per cycle, with its waiter queue.
module lock_bank
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                          // synchronous, registered at the top

  input  logic req_valid,
  input  logic [BANK_REQ_BITS-1:0] req_data,
  output logic req_credit,

  output logic evt_valid,
  output logic [EVT_BITS-1:0] evt_data,
  input  logic evt_credit,

  input  logic cfg_policy,
  output logic cfg_ready,                      // clearing sweep done

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);
endmodule
