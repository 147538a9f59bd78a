// Register stage placed beside one bank on its request, event and credit paths.
module bank_relay
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  input  logic request_valid,
  input  logic [BANK_REQ_BITS-1:0] request_word,
  output logic request_credit,

  output logic bank_request_valid,
  output logic [BANK_REQ_BITS-1:0] bank_request_word,
  input  logic bank_request_credit,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic bank_event_valid,
  input  logic [EVT_BITS-1:0] bank_event_word,  // reserved bits are not carried
  /* verilator lint_on UNUSEDSIGNAL */
  output logic bank_event_credit,

  output logic event_valid,
  output logic [EVT_BITS-1:0] event_word,
  input  logic event_credit
);

  localparam int EVENT_USED_BITS = 65;

  logic [EVENT_USED_BITS-1:0] event_used;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_request_valid <= 1'b0;
      request_credit <= 1'b0;
      event_valid <= 1'b0;
      bank_event_credit <= 1'b0;
    end else begin
      bank_request_valid <= request_valid;
      request_credit <= bank_request_credit;
      event_valid <= bank_event_valid;
      bank_event_credit <= event_credit;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    bank_request_word <= request_word;
    event_used <= bank_event_word[EVENT_USED_BITS-1:0];
  end

  assign event_word = {{(EVT_BITS - EVENT_USED_BITS){1'b0}}, event_used};

endmodule
