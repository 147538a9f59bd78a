// One way of the bucket line: its two macros, key compare, forwarding and write register slice.
module bank_way_slice
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic read_en,
  input  logic [6:0] read_bucket,
  input  logic forward_bucket,                 // write register holds the bucket now in the read stage
  input  logic forward_last_bucket,            // bucket written on the edge of this read
  input  logic [55:0] read_key,
  output logic match,
  output logic free,
  output head_t matched_head,                  // zero unless the key matches

  input  logic capture,                        // read stage moves into resolve
  input  logic own_select,
  input  logic second_select,
  output logic own_on_loop,

  input  logic write,
  input  logic pick_own,
  input  logic pick_second,
  input  logic pick_loop,
  input  logic loop_update,
  input  logic sweep,
  input  head_t new_head,
  input  logic [6:0] write_bucket
);

  logic [63:0] low_data;
  logic [63:0] high_data;
  head_t view;
  logic own_q;
  logic second_q;
  logic loop_q;
  logic picked;
  logic load;
  logic written;
  logic written_last;
  logic forward;
  head_t write_head_q;

  // MACROS
  sram_2p_128x64 u_low (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(read_en),
    .rd_addr(read_bucket),
    .rd_data(low_data),
    .wr_en(written),
    .wr_addr(write_bucket),
    .wr_data(write_head_q[63:0])
  );

  sram_2p_128x64 u_high (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(read_en),
    .rd_addr(read_bucket),
    .rd_data(high_data),
    .wr_en(written),
    .wr_addr(write_bucket),
    .wr_data(write_head_q[127:64])
  );

  // READ
  // A head written on the edge of the read is missing from the macros' data. The write register still holds
  // it unless the next write has taken this way.
  assign forward = written ? forward_bucket : written_last && forward_last_bucket;
  assign view = forward ? write_head_q : head_t'({high_data, low_data});
  assign free = view.is_count == 5'd0 && view.group_count == 4'd0 && view.queue_head == view.queue_tail;
  assign match = !free && view.key == read_key;
  assign matched_head = match ? view : '0;

  // SELECTS
  always_ff @(posedge clk) begin
    if (capture) begin
      own_q <= own_select;
      second_q <= second_select;
    end
  end

  assign picked = (pick_own && own_q) || (pick_second && second_q) || (pick_loop && loop_q);
  assign load = sweep || (write && picked);
  assign own_on_loop = own_q && loop_q;

  always_ff @(posedge clk) begin
    if (loop_update) begin
      loop_q <= picked;
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
      written_last <= 1'b0;
    end else begin
      written <= load;
      written_last <= written;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_head_q <= new_head;
    end
  end

endmodule
