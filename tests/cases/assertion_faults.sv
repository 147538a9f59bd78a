module assertion_faults;

  string label = "";
  bit done = 1'b0;

  initial
    void'($value$plusargs("assertion_test=%s", label));

  // The assertion that +assertion_test names gets its bad state at one rising edge of one instance: its own
  // net, which nothing in the design reads, is forced once the assertion is armed and its other terms hold.
  task automatic hold_one_edge();
    @(negedge lock_tile_tb.clk);
    done = 1'b1;
  endtask

  always @(negedge lock_tile_tb.clk) begin
    if (!done) begin
      case (label)
        "no_read_of_written_node":
          if (lock_tile_tb.dut.u_bank_nw.u_walk.reset_seen && lock_tile_tb.dut.u_bank_nw.u_walk.rst_n
              && lock_tile_tb.dut.u_bank_nw.u_walk.state_q.name() == "STEP" && lock_tile_tb.dut.u_bank_nw.u_walk.credit_ok) begin
            force lock_tile_tb.dut.u_bank_nw.u_walk.next_hazard = 1'b1;
            hold_one_edge();
            release lock_tile_tb.dut.u_bank_nw.u_walk.next_hazard;
          end

        "walk_holds_resolve":
          if (lock_tile_tb.dut.u_bank_nw.reset_seen && lock_tile_tb.dut.u_bank_nw.reset_n
              && lock_tile_tb.dut.u_bank_nw.resolve_valid_q) begin
            force lock_tile_tb.dut.u_bank_nw.walk_busy = 1'b1;
            hold_one_edge();
            release lock_tile_tb.dut.u_bank_nw.walk_busy;
          end

        "queue_within_depth":
          if (lock_tile_tb.dut.u_bank_nw.u_queue.reset_seen && lock_tile_tb.dut.u_bank_nw.u_queue.rst_n
              && lock_tile_tb.dut.u_bank_nw.u_queue.held != 4'd0) begin
            force lock_tile_tb.dut.u_bank_nw.u_queue.held = 4'(ltm_pkg::BANK_QUEUE_DEPTH + 1);
            hold_one_edge();
            release lock_tile_tb.dut.u_bank_nw.u_queue.held;
          end

        "no_take_on_release":
          if (lock_tile_tb.dut.u_bank_nw.u_free_nodes.reset_seen && lock_tile_tb.dut.u_bank_nw.u_free_nodes.rst_n
              && lock_tile_tb.dut.u_bank_nw.u_free_nodes.taken != 2'd0) begin
            force lock_tile_tb.dut.u_bank_nw.u_free_nodes.releasing = 1'b1;
            hold_one_edge();
            release lock_tile_tb.dut.u_bank_nw.u_free_nodes.releasing;
          end

        "no_overrun":
          if (lock_tile_tb.dut.u_response_0.reset_seen && lock_tile_tb.dut.u_response_0.reset_n
              && lock_tile_tb.dut.u_response_0.port_valid) begin
            force lock_tile_tb.dut.u_response_0.full = 1'b1;
            hold_one_edge();
            release lock_tile_tb.dut.u_response_0.full;
          end

        "no_extra_credit":
          if (lock_tile_tb.dut.u_switch.g_bank[0].u_queue.reset_seen && lock_tile_tb.dut.u_switch.g_bank[0].u_queue.reset_n
              && lock_tile_tb.dut.u_switch.g_bank[0].u_queue.credit) begin
            force lock_tile_tb.dut.u_switch.g_bank[0].u_queue.credits_idle = 1'b1;
            hold_one_edge();
            release lock_tile_tb.dut.u_switch.g_bank[0].u_queue.credits_idle;
          end

        default: begin
          $display("assertion_faults: no fault named '%s'", label);
          done = 1'b1;
        end
      endcase
    end
  end

endmodule

bind lock_tile_tb assertion_faults u_assertion_faults ();
