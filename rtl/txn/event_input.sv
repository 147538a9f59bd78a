// Event input port with its credit queue.
module event_input
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic port_valid,
  input  logic [64:0] port_data,               // event word bits 64:0, the rest is reserved
  output logic port_credit,

  output logic [TXN_BANKS-1:0] request,        // head event for each transaction bank
  output logic [64:0] head,
  input  logic head_taken
);

  // The queue is a head register and a ring of the entries behind it.
  localparam int DEPTH = EVT_QUEUE_DEPTH;
  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING);

  // EVENT DECODE
  // Releases and undefined kinds change no entry and get no response, so they leave at the head and use no
  // bank cycle.
  function automatic logic [TXN_BANKS:0] decode(input logic [3:0] kind, input logic [1:0] bank_bits);
    logic useful;
    useful = kind != EVT_RELEASE && kind <= EVT_ERROR;
    decode[TXN_BANKS] = useful;
    for (int bank = 0; bank < TXN_BANKS; bank++) begin
      decode[bank] = useful && bank_bits == 2'(bank);
    end
  endfunction

  // PORT REGISTER
  // The port's kind and bank bits are decoded ahead of the register, which keeps the decode off the crossbar path.
  logic port_valid_q;
  logic [64:0] port_data_q;
  logic [TXN_BANKS:0] port_decode;             // useful flag over per-bank request bits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_decode <= '0;
    end else begin
      port_valid_q <= port_valid;
      port_decode <= decode(port_data[64:61], port_data[1:0]) & {(TXN_BANKS+1){port_valid}};
    end
  end

  // Loaded every cycle, so the valid pin drives no enables.
  always_ff @(posedge clk) begin
    port_data_q <= port_data;
  end

  // QUEUE STATE
  logic [64:0] entries [RING];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] ring_count;
  logic queued;                                // head register holds an event
  logic [64:0] head_q;
  logic [TXN_BANKS:0] head_decode_q;

  // HEAD
  logic head_present;
  logic useful;
  logic pop;
  logic push;
  logic ringed;

  assign head_present = queued | port_valid_q;
  assign head = queued ? head_q : port_data_q;
  assign useful = queued ? head_decode_q[TXN_BANKS] : port_decode[TXN_BANKS];
  assign request = queued ? head_decode_q[TXN_BANKS-1:0] : port_decode[TXN_BANKS-1:0];
  assign pop = head_present & (~useful | head_taken);

  // The port register enters the queue unless it left straight from the head.
  assign push = port_valid_q & (queued | ~pop);
  assign ringed = ring_count != '0;

  // QUEUE UPDATE
  // A popped head is refilled from the ring, or else from the port register.
  logic ring_push;
  logic ring_pop;
  logic head_load;
  logic [64:0] ring_head;
  logic [64:0] head_next;

  assign ring_pop = queued & pop & ringed;
  assign ring_push = push & queued & (ringed | ~pop);
  assign head_load = ring_pop | (push & ~ring_push);

  always_comb begin
    ring_head = entries[0];
    for (int k = 1; k < RING; k++) begin
      if (read_pointer == POINTER_BITS'(k)) begin
        ring_head = entries[k];
      end
    end
  end

  assign head_next = ring_pop ? ring_head : port_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
      queued <= 1'b0;
    end else begin
      if (ring_pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(RING - 1) ? '0 : read_pointer + 1'b1;
      end
      if (ring_push) begin
        write_pointer <= write_pointer == POINTER_BITS'(RING - 1) ? '0 : write_pointer + 1'b1;
      end
      ring_count <= ring_count + (POINTER_BITS+1)'(ring_push) - (POINTER_BITS+1)'(ring_pop);
      queued <= head_load | (queued & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      entries[write_pointer] <= port_data_q;
    end
    if (head_load) begin
      head_q <= head_next;
      head_decode_q <= ring_pop ? decode(ring_head[64:61], ring_head[1:0]) : port_decode;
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
