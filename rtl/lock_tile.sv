// Lock-table tile: network ports, hash and switch, four bank engines, transaction table and configuration ring.
module lock_tile
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic req0_valid,
  output logic req0_ready,
  input  logic [REQ_BITS-1:0] req0_data,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [REQ_BITS-1:0] req1_data,

  output logic rsp0_valid,
  input  logic rsp0_ready,
  output logic [RSP_BITS-1:0] rsp0_data,
  output logic rsp1_valid,
  input  logic rsp1_ready,
  output logic [RSP_BITS-1:0] rsp1_data,

  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic ring_out_frame,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic scan_ring_in,
  output logic scan_ring_out
);

  // RESETS
  logic reset_sync_n;
  logic reset_top_n;
  logic [3:0] reset_bank_n;
  logic reset_txn_n;

  core_reset u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset_sync_n(reset_sync_n),
    .reset_top_n(reset_top_n),
    .reset_bank_n(reset_bank_n),
    .reset_txn_n(reset_txn_n)
  );

  // CONFIGURATION
  logic config_request;
  logic [6:0] config_data;
  logic config_ack;
  logic policy;
  logic [1:0] tile;
  logic [1:0] lane_enable;
  logic arrived;
  logic sweeps_done;
  logic running;
  logic [3:0] bank_ready;
  logic txn_ready;
  logic [1:0] accepted;

  core_config u_core_config (
    .clk(clk),
    .reset_n(reset_top_n),
    .config_request(config_request),
    .config_data(config_data),
    .config_ack(config_ack),
    .partition_ready({txn_ready, bank_ready}),
    .accepted(accepted),
    .policy(policy),
    .tile(tile),
    .lane_enable(lane_enable),
    .arrived(arrived),
    .sweeps_done(sweeps_done),
    .running(running)
  );

  // REQUEST LANES
  logic [1:0] hash_valid;
  logic [1:0][1:0] hash_engine;
  logic [1:0][BANK_REQ_BITS-1:0] hash_word;
  logic hash_taken;
  logic [1:0] pin_ready;

  request_ingress u_ingress (
    .clk(clk),
    .reset_n(reset_top_n),
    .reset_sync_n(reset_sync_n),
    .running(running),
    .lane_enable(lane_enable),
    .pin_valid({req1_valid, req0_valid}),
    .pin_data({req1_data, req0_data}),
    .pin_ready(pin_ready),
    .accepted(accepted),
    .hash_valid(hash_valid),
    .hash_engine(hash_engine),
    .hash_word(hash_word),
    .hash_taken(hash_taken)
  );

  assign req0_ready = pin_ready[0];
  assign req1_ready = pin_ready[1];

  // SWITCH
  logic [3:0] queue_valid;
  logic [3:0][BANK_REQ_BITS-1:0] queue_word;
  logic [3:0] queue_credit;

  request_switch u_switch (
    .clk(clk),
    .reset_n(reset_top_n),
    .hash_valid(hash_valid),
    .hash_engine(hash_engine),
    .hash_word(hash_word),
    .hash_taken(hash_taken),
    .bank_valid(queue_valid),
    .bank_word(queue_word),
    .bank_credit(queue_credit)
  );

  // RELAYS
  logic [3:0] bank_request_valid;
  logic [3:0][BANK_REQ_BITS-1:0] bank_request_word;
  logic [3:0] bank_request_credit;
  logic [3:0] bank_event_valid;
  logic [3:0][EVT_BITS-1:0] bank_event_word;
  logic [3:0] bank_event_credit;
  logic [3:0] event_valid;
  logic [3:0][EVT_BITS-1:0] event_word;
  logic [3:0] event_credit;

  bank_relay u_relay_nw (
    .clk(clk),
    .reset_n(reset_top_n),
    .request_valid(queue_valid[0]),
    .request_word(queue_word[0]),
    .request_credit(queue_credit[0]),
    .bank_request_valid(bank_request_valid[0]),
    .bank_request_word(bank_request_word[0]),
    .bank_request_credit(bank_request_credit[0]),
    .bank_event_valid(bank_event_valid[0]),
    .bank_event_word(bank_event_word[0]),
    .bank_event_credit(bank_event_credit[0]),
    .event_valid(event_valid[0]),
    .event_word(event_word[0]),
    .event_credit(event_credit[0])
  );

  bank_relay u_relay_sw (
    .clk(clk),
    .reset_n(reset_top_n),
    .request_valid(queue_valid[1]),
    .request_word(queue_word[1]),
    .request_credit(queue_credit[1]),
    .bank_request_valid(bank_request_valid[1]),
    .bank_request_word(bank_request_word[1]),
    .bank_request_credit(bank_request_credit[1]),
    .bank_event_valid(bank_event_valid[1]),
    .bank_event_word(bank_event_word[1]),
    .bank_event_credit(bank_event_credit[1]),
    .event_valid(event_valid[1]),
    .event_word(event_word[1]),
    .event_credit(event_credit[1])
  );

  bank_relay u_relay_ne (
    .clk(clk),
    .reset_n(reset_top_n),
    .request_valid(queue_valid[2]),
    .request_word(queue_word[2]),
    .request_credit(queue_credit[2]),
    .bank_request_valid(bank_request_valid[2]),
    .bank_request_word(bank_request_word[2]),
    .bank_request_credit(bank_request_credit[2]),
    .bank_event_valid(bank_event_valid[2]),
    .bank_event_word(bank_event_word[2]),
    .bank_event_credit(bank_event_credit[2]),
    .event_valid(event_valid[2]),
    .event_word(event_word[2]),
    .event_credit(event_credit[2])
  );

  bank_relay u_relay_se (
    .clk(clk),
    .reset_n(reset_top_n),
    .request_valid(queue_valid[3]),
    .request_word(queue_word[3]),
    .request_credit(queue_credit[3]),
    .bank_request_valid(bank_request_valid[3]),
    .bank_request_word(bank_request_word[3]),
    .bank_request_credit(bank_request_credit[3]),
    .bank_event_valid(bank_event_valid[3]),
    .bank_event_word(bank_event_word[3]),
    .bank_event_credit(bank_event_credit[3]),
    .event_valid(event_valid[3]),
    .event_word(event_word[3]),
    .event_credit(event_credit[3])
  );

  // SCAN CHAINS
  // Tile chain k runs from scan_in[k] through the partition chains below to scan_out[k]. The top's own
  // flops are added to the chains when they are stitched.
  //   0: nw 0, nw 1, txn 0      4: nw 2, nw 3
  //   1: sw 0, sw 1, txn 1      5: sw 2, sw 3
  //   2: ne 0, ne 1, txn 2      6: ne 2, ne 3
  //   3: se 0, se 1, txn 3      7: se 2, se 3
  logic [3:0][3:0] bank_scan_in;
  logic [3:0][3:0] bank_scan_out;
  logic [3:0] txn_scan_in;
  logic [3:0] txn_scan_out;

  for (genvar bank = 0; bank < 4; bank++) begin : g_scan
    assign bank_scan_in[bank][0] = scan_in[bank];
    assign bank_scan_in[bank][1] = bank_scan_out[bank][0];
    assign txn_scan_in[bank] = bank_scan_out[bank][1];
    assign scan_out[bank] = txn_scan_out[bank];
    assign bank_scan_in[bank][2] = scan_in[bank + 4];
    assign bank_scan_in[bank][3] = bank_scan_out[bank][2];
    assign scan_out[bank + 4] = bank_scan_out[bank][3];
  end

  // The ring domain chain is stitched later.
  assign scan_ring_out = scan_ring_in;

  // BANKS
  lock_bank u_bank_nw (
    .clk(clk),
    .rst_n(reset_bank_n[0]),
    .req_valid(bank_request_valid[0]),
    .req_data(bank_request_word[0]),
    .req_credit(bank_request_credit[0]),
    .evt_valid(bank_event_valid[0]),
    .evt_data(bank_event_word[0]),
    .evt_credit(bank_event_credit[0]),
    .cfg_policy(policy),
    .cfg_ready(bank_ready[0]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0])
  );

  lock_bank u_bank_sw (
    .clk(clk),
    .rst_n(reset_bank_n[1]),
    .req_valid(bank_request_valid[1]),
    .req_data(bank_request_word[1]),
    .req_credit(bank_request_credit[1]),
    .evt_valid(bank_event_valid[1]),
    .evt_data(bank_event_word[1]),
    .evt_credit(bank_event_credit[1]),
    .cfg_policy(policy),
    .cfg_ready(bank_ready[1]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1])
  );

  lock_bank u_bank_ne (
    .clk(clk),
    .rst_n(reset_bank_n[2]),
    .req_valid(bank_request_valid[2]),
    .req_data(bank_request_word[2]),
    .req_credit(bank_request_credit[2]),
    .evt_valid(bank_event_valid[2]),
    .evt_data(bank_event_word[2]),
    .evt_credit(bank_event_credit[2]),
    .cfg_policy(policy),
    .cfg_ready(bank_ready[2]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2])
  );

  lock_bank u_bank_se (
    .clk(clk),
    .rst_n(reset_bank_n[3]),
    .req_valid(bank_request_valid[3]),
    .req_data(bank_request_word[3]),
    .req_credit(bank_request_credit[3]),
    .evt_valid(bank_event_valid[3]),
    .evt_data(bank_event_word[3]),
    .evt_credit(bank_event_credit[3]),
    .cfg_policy(policy),
    .cfg_ready(bank_ready[3]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3])
  );

  // TRANSACTION TABLE
  logic [1:0] txn_response_valid;
  logic [1:0][RSP_BITS-1:0] txn_response_word;
  logic [1:0] txn_response_credit;

  txn_table u_txn (
    .clk(clk),
    .rst_n(reset_txn_n),
    .evt0_valid(event_valid[0]),
    .evt0_data(event_word[0]),
    .evt0_credit(event_credit[0]),
    .evt1_valid(event_valid[1]),
    .evt1_data(event_word[1]),
    .evt1_credit(event_credit[1]),
    .evt2_valid(event_valid[2]),
    .evt2_data(event_word[2]),
    .evt2_credit(event_credit[2]),
    .evt3_valid(event_valid[3]),
    .evt3_data(event_word[3]),
    .evt3_credit(event_credit[3]),
    .rsp0_valid(txn_response_valid[0]),
    .rsp0_data(txn_response_word[0]),
    .rsp0_credit(txn_response_credit[0]),
    .rsp1_valid(txn_response_valid[1]),
    .rsp1_data(txn_response_word[1]),
    .rsp1_credit(txn_response_credit[1]),
    .cfg_tile(tile),
    .cfg_ready(txn_ready),
    .scan_en(scan_en),
    .scan_in(txn_scan_in),
    .scan_out(txn_scan_out)
  );

  // RESPONSE LANES
  logic [1:0] sent;
  logic [1:0][2:0] sent_status;

  response_port u_response_0 (
    .clk(clk),
    .reset_n(reset_top_n),
    .reset_sync_n(reset_sync_n),
    .port_valid(txn_response_valid[0]),
    .port_word(txn_response_word[0]),
    .port_credit(txn_response_credit[0]),
    .pin_valid(rsp0_valid),
    .pin_data(rsp0_data),
    .pin_ready(rsp0_ready),
    .sent(sent[0]),
    .sent_status(sent_status[0])
  );

  response_port u_response_1 (
    .clk(clk),
    .reset_n(reset_top_n),
    .reset_sync_n(reset_sync_n),
    .port_valid(txn_response_valid[1]),
    .port_word(txn_response_word[1]),
    .port_credit(txn_response_credit[1]),
    .pin_valid(rsp1_valid),
    .pin_data(rsp1_data),
    .pin_ready(rsp1_ready),
    .sent(sent[1]),
    .sent_status(sent_status[1])
  );

  // COUNTERS
  logic snapshot_request;
  logic snapshot_ack;
  logic [6:0][31:0] snapshot;

  status_counters u_counters (
    .clk(clk),
    .reset_n(reset_top_n),
    .accepted(accepted),
    .sent(sent),
    .sent_status(sent_status),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot(snapshot)
  );

  // RING
  logic [7:0] revision;

  revision_ties u_revision (
    .revision(revision)
  );

  ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_data(ring_in_data),
    .in_frame(ring_in_frame),
    .out_data(ring_out_data),
    .out_frame(ring_out_frame),
    .config_request(config_request),
    .config_data(config_data),
    .config_ack(config_ack),
    .snapshot_request(snapshot_request),
    .snapshot_ack(snapshot_ack),
    .snapshot(snapshot),
    .core_arrived(arrived),
    .core_sweeps_done(sweeps_done),
    .core_reset_n(reset_top_n),
    .revision(revision)
  );

endmodule
