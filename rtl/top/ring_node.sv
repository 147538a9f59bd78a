// Configuration ring node with the tile's registers, and its crossings to the core.
module ring_node (
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic [15:0] in_data,
  input  logic in_frame,
  output logic [15:0] out_data,
  output logic out_frame,

  output logic config_request,
  output logic [6:0] config_data,              // written registers, lane enables, tile, policy
  input  logic config_ack,                     // clk domain
  output logic snapshot_request,
  input  logic snapshot_ack,                   // clk domain
  input  logic [6:0][31:0] snapshot,           // clk domain, stable while acknowledged

  input  logic core_arrived,                   // clk domain, level
  input  logic core_sweeps_done,               // clk domain, level
  input  logic core_reset_n,                   // clk domain, level

  input  logic [7:0] revision                  // from the tie cells, constant
);

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_LANE_ENABLE = 8'h01;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_ID = 8'h04;

  // SYNCHRONIZERS
  logic reset_n;
  logic config_ack_seen;
  logic snapshot_ack_seen;
  logic arrived_seen;
  logic sweeps_done_seen;
  logic core_reset_n_seen;

  sync_bit u_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(reset_n)
  );

  sync_bit u_config_ack_sync (
    .clk(ring_clk),
    .d(config_ack),
    .q(config_ack_seen)
  );

  sync_bit u_snapshot_ack_sync (
    .clk(ring_clk),
    .d(snapshot_ack),
    .q(snapshot_ack_seen)
  );

  sync_bit u_arrived_sync (
    .clk(ring_clk),
    .d(core_arrived),
    .q(arrived_seen)
  );

  sync_bit u_sweeps_done_sync (
    .clk(ring_clk),
    .d(core_sweeps_done),
    .q(sweeps_done_seen)
  );

  sync_bit u_core_reset_sync (
    .clk(ring_clk),
    .d(core_reset_n),
    .q(core_reset_n_seen)
  );

  // FRAMES
  logic header_open;
  logic serve;
  logic forward;
  logic serve_read;
  logic serve_write;
  logic [7:0] address;
  logic [15:0] read_value;
  logic [15:0] word;
  logic write_strobe;

  assign header_open = in_frame & ~in_data[14];
  assign serve = header_open & (in_data[13:10] == 4'd0);
  assign forward = header_open & (in_data[13:10] != 4'd0);
  assign write_strobe = ~in_frame & serve_write;

  always_comb begin
    word = in_data;
    if (serve) begin
      word[14] = 1'b1;
    end else if (forward) begin
      word[13:10] = in_data[13:10] - 4'd1;
    end else if (~in_frame & serve_read) begin
      word = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      serve_read <= 1'b0;
      serve_write <= 1'b0;
      out_frame <= 1'b0;
      out_data <= 16'd0;
    end else begin
      serve_read <= serve & ~in_data[15];
      serve_write <= serve & in_data[15];
      out_frame <= in_frame;
      out_data <= word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (serve) begin
      address <= in_data[7:0];
    end
  end

  // REGISTERS
  logic [2:0] control;
  logic [1:0] lane_enable;
  logic control_dirty;
  logic lane_enable_dirty;
  logic snapshot_wanted;
  logic [6:0][31:0] counter;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      control <= 3'd0;
      lane_enable <= 2'b11;
    end else if (write_strobe) begin
      if (address == ADDRESS_CONTROL) begin
        control <= in_data[2:0];
      end
      if (address == ADDRESS_LANE_ENABLE) begin
        lane_enable <= in_data[1:0];
      end
    end
  end

  always_comb begin
    read_value = 16'd0;
    case (address)
      ADDRESS_CONTROL: read_value[2:0] = control;
      ADDRESS_LANE_ENABLE: read_value[1:0] = lane_enable;
      ADDRESS_SNAPSHOT: read_value[0] = snapshot_wanted | snapshot_request;
      ADDRESS_STATUS: read_value[2:0] = {~core_reset_n_seen, sweeps_done_seen, arrived_seen};
      ADDRESS_ID: read_value = {ltm_pkg::ID_DESIGN_CODE, revision};
      default: begin
        for (int index = 0; index < 7; index++) begin
          if (address[7:1] == 7'(8 + index)) begin
            read_value = address[0] ? counter[index][31:16] : counter[index][15:0];
          end
        end
      end
    endcase
  end

  // CONFIGURATION TRANSFER
  // A transfer follows every write of CONTROL or LANE_ENABLE, and marks the registers written since the last
  // one, so that the core keeps its own copy of the other. Until the core has its configuration, every
  // transfer carries both. config_data changes only when no transfer is open, and is left out of the reset.
  logic control_write;
  logic lane_enable_write;
  logic config_start;
  logic config_done;

  assign control_write = write_strobe & (address == ADDRESS_CONTROL);
  assign lane_enable_write = write_strobe & (address == ADDRESS_LANE_ENABLE);
  assign config_start = ~config_request & ~config_ack_seen & (control_dirty | lane_enable_dirty | ~arrived_seen);
  assign config_done = config_request & config_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      config_request <= 1'b0;
      control_dirty <= 1'b0;
      lane_enable_dirty <= 1'b0;
    end else begin
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_done) begin
        config_request <= 1'b0;
      end
      control_dirty <= control_write | (control_dirty & ~config_start);
      lane_enable_dirty <= lane_enable_write | (lane_enable_dirty & ~config_start);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_data <= {lane_enable_dirty | ~arrived_seen, control_dirty | ~arrived_seen, lane_enable, control};
    end
  end

  // SNAPSHOT TRANSFER
  logic snapshot_start;
  logic snapshot_done;

  assign snapshot_start = snapshot_wanted & ~snapshot_request & ~snapshot_ack_seen;
  assign snapshot_done = snapshot_request & snapshot_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      snapshot_wanted <= 1'b0;
      snapshot_request <= 1'b0;
      counter <= '0;
    end else begin
      snapshot_wanted <= (write_strobe & (address == ADDRESS_SNAPSHOT)) | (snapshot_wanted & ~snapshot_start);
      if (snapshot_start) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_done) begin
        snapshot_request <= 1'b0;
      end
      if (snapshot_done) begin
        counter <= snapshot;
      end
    end
  end

endmodule
