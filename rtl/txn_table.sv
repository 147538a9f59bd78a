// Transaction table: per-transaction state for the four engines' events, answered on two response lanes.
module txn_table
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic evt0_valid,
  input  logic [EVT_BITS-1:0] evt0_data,
  output logic evt0_credit,
  input  logic evt1_valid,
  input  logic [EVT_BITS-1:0] evt1_data,
  output logic evt1_credit,
  input  logic evt2_valid,
  input  logic [EVT_BITS-1:0] evt2_data,
  output logic evt2_credit,
  input  logic evt3_valid,
  input  logic [EVT_BITS-1:0] evt3_data,
  output logic evt3_credit,

  output logic rsp0_valid,
  output logic [RSP_BITS-1:0] rsp0_data,
  input  logic rsp0_credit,
  output logic rsp1_valid,
  output logic [RSP_BITS-1:0] rsp1_data,
  input  logic rsp1_credit,

  input  logic [1:0] cfg_tile,
  output logic cfg_ready,

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // RESET AND CONFIGURATION REGISTERS
  logic reset_n_q;
  logic [1:0] tile_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    tile_q <= cfg_tile;
  end

  // CLEARING SWEEP
  // Every bank writes zero entries into row clear_row of both files, one row per cycle, after each reset.
  logic ready_q;
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ready_q <= 1'b0;
      clear_row <= '0;
    end else if (!ready_q) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        ready_q <= 1'b1;
      end
    end
  end

  // The port has a register of its own, a cycle behind ready_q, so the sweep's fanout stays off the port.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ready_q;
    end
  end

  // EVENT INPUTS
  logic [ENGINES-1:0] port_valid;
  logic [ENGINES-1:0][64:0] port_data;
  logic [ENGINES-1:0] port_credit;
  logic [ENGINES-1:0][TXN_BANKS-1:0] input_request;
  logic [ENGINES-1:0][64:0] head;
  logic [ENGINES-1:0] head_taken;

  assign port_valid = {evt3_valid, evt2_valid, evt1_valid, evt0_valid};
  assign port_data = {evt3_data[64:0], evt2_data[64:0], evt1_data[64:0], evt0_data[64:0]};
  assign {evt3_credit, evt2_credit, evt1_credit, evt0_credit} = port_credit;

  for (genvar input_number = 0; input_number < ENGINES; input_number++) begin : g_input
    event_input u_input (
      .clk(clk),
      .rst_n(reset_n_q),
      .port_valid(port_valid[input_number]),
      .port_data(port_data[input_number]),
      .port_credit(port_credit[input_number]),
      .request(input_request[input_number]),
      .head(head[input_number]),
      .head_taken(head_taken[input_number])
    );
  end

  // Reserved event bits are ignored.
  logic unused_inputs;
  assign unused_inputs = ^{evt0_data[95:65], evt1_data[95:65], evt2_data[95:65], evt3_data[95:65], scan_in};

  // CROSSBAR
  // txn[1:0] picks the transaction bank and the bank queue keeps the rest of the event.
  logic [TXN_BANKS-1:0][ENGINES-1:0] request;
  logic [TXN_BANKS-1:0][ENGINES-1:0] accept;
  logic [ENGINES-1:0][62:0] source;
  logic unused_bank_bits;

  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      source[i] = {head[i][64:10], head[i][9:2]};
      for (int b = 0; b < TXN_BANKS; b++) begin
        request[b][i] = input_request[i][b];
      end
    end
  end

  assign unused_bank_bits = ^{head[0][1:0], head[1][1:0], head[2][1:0], head[3][1:0]};

  always_comb begin
    head_taken = '0;
    for (int b = 0; b < TXN_BANKS; b++) begin
      head_taken = head_taken | accept[b];
    end
  end

  // TRANSACTION BANKS
  // Banks 0 and 2 answer on lane 0, banks 1 and 3 on lane 1, since txn[0] picks the lane.
  logic [TXN_BANKS-1:0] issue_valid;
  logic [TXN_BANKS-1:0][64:0] issue_event;
  logic [TXN_BANKS-1:0][ENGINES:0] issue_choice;
  logic [TXN_BANKS-1:0][ENGINES:0][7:0] choice_index;
  logic [TXN_BANKS-1:0] reserve;
  logic [TXN_BANKS-1:0] response_valid;
  logic [TXN_BANKS-1:0] response_dropped;
  logic [TXN_BANKS-1:0][40:0] response;
  logic [1:0] space_ready;

  for (genvar bank = 0; bank < TXN_BANKS; bank++) begin : g_bank
    bank_queue u_queue (
      .clk(clk),
      .rst_n(reset_n_q),
      .request(request[bank]),
      .source(source),
      .accept(accept[bank]),
      .issue_ready(ready_q & space_ready[bank % 2]),
      .issue_valid(issue_valid[bank]),
      .issue_event(issue_event[bank]),
      .issue_choice(issue_choice[bank]),
      .choice_index(choice_index[bank])
    );

    entry_bank u_entries (
      .clk(clk),
      .rst_n(reset_n_q),
      .scan_en(scan_en),
      .clearing(~ready_q),
      .clear_row(clear_row),
      .issue_valid(issue_valid[bank]),
      .issue_event(issue_event[bank]),
      .issue_choice(issue_choice[bank]),
      .choice_index(choice_index[bank]),
      .reserve(reserve[bank]),
      .response_valid(response_valid[bank]),
      .response_dropped(response_dropped[bank]),
      .response(response[bank])
    );
  end

  // RESPONSE LANES
  response_lane #(
    .LANE(1'b0)
  ) u_lane0 (
    .clk(clk),
    .rst_n(reset_n_q),
    .tile(tile_q),
    .reserve({reserve[2], reserve[0]}),
    .response_valid({response_valid[2], response_valid[0]}),
    .response_dropped({response_dropped[2], response_dropped[0]}),
    .response({response[2], response[0]}),
    .space_ready(space_ready[0]),
    .rsp_valid(rsp0_valid),
    .rsp_data(rsp0_data),
    .rsp_credit(rsp0_credit)
  );

  response_lane #(
    .LANE(1'b1)
  ) u_lane1 (
    .clk(clk),
    .rst_n(reset_n_q),
    .tile(tile_q),
    .reserve({reserve[3], reserve[1]}),
    .response_valid({response_valid[3], response_valid[1]}),
    .response_dropped({response_dropped[3], response_dropped[1]}),
    .response({response[3], response[1]}),
    .space_ready(space_ready[1]),
    .rsp_valid(rsp1_valid),
    .rsp_data(rsp1_data),
    .rsp_credit(rsp1_credit)
  );

  // SCAN
  // Chains are stitched into the netlist after the floorplan.
  assign scan_out = '0;

endmodule
