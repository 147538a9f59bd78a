// Core copy of the ring configuration, taken by request and acknowledge.
module core_config (
  input  logic clk,
  input  logic reset_n,

  input  logic config_request,                 // ring_clk domain
  input  logic [6:0] config_data,              // held stable by the ring while requested
  output logic config_ack,

  input  logic [4:0] partition_ready,          // clearing sweeps done
  input  logic [1:0] accepted,

  output logic policy,
  output logic [1:0] tile,
  output logic [1:0] lane_enable,
  output logic arrived,
  output logic sweeps_done,
  output logic running
);

  logic request_seen;
  logic capture;
  logic locked;

  sync_bit u_request_sync (
    .clk(clk),
    .d(config_request),
    .q(request_seen)
  );

  // HANDSHAKE
  // As for the snapshot, the acknowledge is left out of the core reset.
  assign capture = request_seen & ~config_ack;

  always_ff @(posedge clk) begin
    config_ack <= request_seen;
  end

  // REGISTERS
  // A transfer loads only the registers that it marks as written, except the first after a reset, which
  // loads both even if a marked transfer was already open. CONTROL is taken only until the first request
  // after a reset, because the banks need a stable policy.
  logic load_lane_enable;
  logic load_control;

  assign load_lane_enable = capture & (config_data[6] | ~arrived);
  assign load_control = capture & (config_data[5] | ~arrived) & ~locked & ~(|accepted);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      policy <= 1'b0;
      tile <= 2'd0;
      lane_enable <= 2'b11;
      arrived <= 1'b0;
      locked <= 1'b0;
    end else begin
      if (capture) begin
        arrived <= 1'b1;
      end
      if (load_lane_enable) begin
        lane_enable <= config_data[4:3];
      end
      if (load_control) begin
        tile <= config_data[2:1];
        policy <= config_data[0];
      end
      if (|accepted) begin
        locked <= 1'b1;
      end
    end
  end

  // SWEEPS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeps_done <= 1'b0;
    end else begin
      sweeps_done <= &partition_ready;
    end
  end

  assign running = arrived & sweeps_done;

endmodule
