// Event input port with its credit queue.
module event_input
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic port_valid,
  input  logic [64:0] port_data,               // event word bits 64:0, the rest is reserved
  output logic port_credit,

  output logic head_valid,                     // head event is for a transaction bank
  output logic [64:0] head,
  input  logic head_taken
);

  localparam int DEPTH = EVT_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // PORT REGISTER
  logic port_valid_q;
  logic [64:0] port_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      port_data_q <= port_data;
    end
  end

  // QUEUE STATE
  logic [64:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] count;
  logic queued;                                // queue holds an event, so the head comes from it

  assign queued = count != '0;

  // HEAD
  logic head_present;
  logic [3:0] head_kind;
  logic discard;
  logic pop;
  logic push;

  assign head_present = queued | port_valid_q;
  assign head = queued ? entries[read_pointer] : port_data_q;
  assign head_kind = head[64:61];

  // Releases and undefined kinds change no entry and get no response, so they leave here and use no bank cycle.
  assign discard = head_kind == EVT_RELEASE || head_kind > EVT_ERROR;
  assign head_valid = head_present & ~discard;
  assign pop = head_present & (discard | head_taken);

  // The port register enters the queue unless it left straight from the head.
  assign push = port_valid_q & (queued | ~pop);

  // QUEUE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop && queued) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop & queued);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= port_data_q;
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_credit <= 1'b0;
    end else begin
      port_credit <= pop;
    end
  end

endmodule
