// Compatibility and count check of one mode against a lock head, with the raised head.
module bank_grant_check
  import ltm_pkg::*;
(
  input  logic [2:0] mode,
  input  head_t head,
  output logic grantable,
  output head_t raised
);

  logic is_held;
  logic group_held;
  logic [1:0] group_of_mode;

  assign is_held = head.is_count != 5'd0;
  assign group_held = head.group_count != 4'd0;
  assign group_of_mode = 2'(mode - 3'd1);

  // COMPATIBILITY AND MAXIMA
  always_comb begin
    case (mode)
      MODE_IS: grantable = !(group_held && head.group_mode == GROUP_X) && head.is_count != 5'd31;
      MODE_IX, MODE_S: grantable = !group_held || (head.group_mode == group_of_mode && head.group_count != 4'd15);
      MODE_SIX: grantable = !group_held;
      default: grantable = !group_held && !is_held;
    endcase
  end

  // RAISED COUNT
  always_comb begin
    raised = head;
    if (mode == MODE_IS) begin
      raised.is_count = head.is_count + 5'd1;
    end else begin
      raised.group_mode = group_of_mode;
      raised.group_count = head.group_count + 4'd1;
    end
  end

endmodule
