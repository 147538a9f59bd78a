// Waiter nodes in four macros, with their write register.
module bank_node_memory
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic read_en,
  input  logic [8:0] read_index,
  output node_t read_data,

  input  logic write_en,
  input  logic [8:0] write_index,
  input  node_t write_data,
  output logic write_pending,                  // a node is written at the end of this cycle
  output logic [8:0] pending_index
);

  logic [1:0] read_macro_q;
  node_t write_data_q;
  logic [63:0] macro_data [NODE_MACROS];

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_en;
    end
  end

  always_ff @(posedge clk) begin
    if (write_en) begin
      pending_index <= write_index;
      write_data_q <= write_data;
    end
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    if (read_en) begin
      read_macro_q <= read_index[8:7];
    end
  end

  assign read_data = node_t'(macro_data[read_macro_q]);

  // MACROS
  for (genvar macro = 0; macro < NODE_MACROS; macro++) begin : g_macro
    sram_2p_128x64 u_nodes (
      .clk(clk),
      .scan_en(scan_en),
      .rd_en(read_en && read_index[8:7] == 2'(macro)),
      .rd_addr(read_index[6:0]),
      .rd_data(macro_data[macro]),
      .wr_en(write_pending && pending_index[8:7] == 2'(macro)),
      .wr_addr(pending_index[6:0]),
      .wr_data(write_data_q)
    );
  end

endmodule
