// Transaction bank: 256 entries in two register files, one read-modify-write per cycle.
module entry_bank
  import ltm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic clearing,                       // clearing sweep writes zero entries
  input  logic [6:0] clear_row,

  input  logic issue_valid,
  input  logic [64:0] issue_event,             // input number, kind, mode, tag, timestamp, txn[9:2]
  input  logic [ENGINES:0] issue_choice,
  input  logic [ENGINES:0][7:0] choice_index,
  output logic reserve,                        // the issued event may answer, so it holds a lane slot

  output logic response_valid,
  output logic response_dropped,               // reserved slot given back, a stale wound
  output logic [40:0] response                 // waits, input, wounded, mode, status, txn[9:2], tag
);

  // Row mapping: txn[2] picks the register file and txn[9:3] the row, so each entry is one row.
  localparam int ENTRY_BITS = 42;

  // ISSUED EVENT
  logic [1:0] issue_input;
  logic [3:0] issue_kind;
  logic [2:0] issue_mode;
  logic [15:0] issue_tag;
  logic [31:0] issue_timestamp;
  logic [7:0] issue_index;

  assign {issue_input, issue_kind, issue_mode, issue_tag, issue_timestamp, issue_index} = issue_event;
  assign reserve = issue_valid & issue_kind != EVT_WAIT;

  // READ STAGE STATE
  logic stage_valid;
  logic [7:0] stage_index;
  logic [1:0] stage_input;
  logic [15:0] stage_tag;
  logic [2:0] stage_mode;
  logic [31:0] stage_timestamp;
  logic [2:0] stage_status;
  logic stage_own;                             // grant, wait, die or overflow
  logic stage_wait;
  logic stage_decrement;                       // late grant or cancelled
  logic stage_wound;
  logic stage_answers;                         // answers whatever the entry holds
  logic [3:0] stage_source;                    // one-hot: file 0, file 1, write register, last write

  // WRITE STAGE STATE
  logic write_valid;
  logic [7:0] write_index;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] last_entry;           // entry written at the previous edge

  // READ ISSUE
  // A read of the row that the write register writes at the same edge is not issued and the entry is forwarded
  // from the last write a cycle later, because the files' read-during-write result is never used. Each choice
  // is compared before the choice is made, to keep the compare off the path through the crossbar.
  logic [ENGINES:0] ahead_each;
  logic [ENGINES:0] collide_each;
  logic [1:0][ENGINES:0] read_each;            // per file: the choice would read it
  logic ahead;                                 // the event in the read stage has the same entry
  logic collide;
  logic [1:0] read_enable;

  always_comb begin
    for (int k = 0; k <= ENGINES; k++) begin
      ahead_each[k] = choice_index[k] == stage_index;
      collide_each[k] = choice_index[k] == write_index;
      read_each[0][k] = ~choice_index[k][0] & ~(write_valid & collide_each[k]);
      read_each[1][k] = choice_index[k][0] & ~(write_valid & collide_each[k]);
    end
  end

  assign ahead = stage_valid && (issue_choice & ahead_each) != '0;
  assign collide = write_valid && (issue_choice & collide_each) != '0;
  assign read_enable[0] = issue_valid && (issue_choice & read_each[0]) != '0;
  assign read_enable[1] = issue_valid && (issue_choice & read_each[1]) != '0;

  // KIND DECODE
  logic [2:0] issue_status;
  logic issue_answers;

  always_comb begin
    issue_status = RSP_ERROR;
    issue_answers = 1'b1;
    case (issue_kind)
      EVT_GRANT: issue_status = RSP_GRANTED;
      EVT_DIE: issue_status = RSP_DIED;
      EVT_OVERFLOW: issue_status = RSP_OVERFLOW;
      EVT_LATE_GRANT: issue_status = RSP_GRANTED;
      EVT_CANCELLED: issue_status = RSP_CANCELLED;
      EVT_WOUND: begin
        issue_status = RSP_WOUNDED;
        issue_answers = 1'b0;
      end
      EVT_WAIT: issue_answers = 1'b0;
      default: issue_status = RSP_ERROR;
    endcase
  end

  // READ STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_index <= issue_index;
      stage_input <= issue_input;
      stage_timestamp <= issue_timestamp;
      stage_status <= issue_status;
      stage_own <= issue_kind[3:2] == 2'b00;
      stage_wait <= issue_kind == EVT_WAIT;
      stage_decrement <= issue_kind == EVT_LATE_GRANT || issue_kind == EVT_CANCELLED;
      stage_wound <= issue_kind == EVT_WOUND;
      stage_answers <= issue_answers;
      stage_source[0] <= ~ahead & ~collide & ~issue_index[0];
      stage_source[1] <= ~ahead & ~collide & issue_index[0];
      stage_source[2] <= ahead;
      stage_source[3] <= ~ahead & collide;
      if (issue_kind == EVT_WOUND) begin
        stage_tag <= '0;
        stage_mode <= '0;
      end else begin
        stage_tag <= issue_tag;
        stage_mode <= issue_mode;
      end
    end
  end

  // REGISTER FILES
  logic [1:0][63:0] read_data;
  logic [1:0] write_enable;
  logic [6:0] write_row;
  logic [63:0] write_data;

  assign write_enable[0] = clearing | (write_valid & ~write_index[0]);
  assign write_enable[1] = clearing | (write_valid & write_index[0]);
  assign write_row = clearing ? clear_row : write_index[7:1];
  assign write_data = {22'b0, write_entry};

  for (genvar file = 0; file < 2; file++) begin : g_file
    sram_2p_128x64 u_file (
      .clk(clk),
      .scan_en(scan_en),
      .rd_en(read_enable[file]),
      .rd_addr(issue_index[7:1]),
      .rd_data(read_data[file]),
      .wr_en(write_enable[file]),
      .wr_addr(write_row),
      .wr_data(write_data)
    );
  end

  // Reserved entry bits are written as zero and never read back.
  logic unused_reserved;
  assign unused_reserved = ^{read_data[0][63:ENTRY_BITS], read_data[1][63:ENTRY_BITS]};

  // OLD ENTRY
  logic [33:0] old_entry;                      // wounded, active and timestamp; the waits follow below
  logic [31:0] old_timestamp;
  logic old_active;
  logic old_wounded;

  assign old_entry = ({34{stage_source[0]}} & read_data[0][33:0])
                   | ({34{stage_source[1]}} & read_data[1][33:0])
                   | ({34{stage_source[2]}} & write_entry[33:0])
                   | ({34{stage_source[3]}} & last_entry[33:0]);
  assign {old_wounded, old_active, old_timestamp} = old_entry;

  // TIMESTAMP MATCH
  // Each source is compared on its own, so the late read data meet one compare and a select.
  logic [3:0] match_each;
  logic match;

  assign match_each[0] = stage_timestamp == read_data[0][31:0];
  assign match_each[1] = stage_timestamp == read_data[1][31:0];
  assign match_each[2] = stage_timestamp == write_entry[31:0];
  assign match_each[3] = stage_timestamp == last_entry[31:0];
  assign match = (stage_source & match_each) != '0;

  // ENTRY UPDATE
  // An own event with a matching timestamp leaves the timestamp as it is, so the written timestamp needs no match.
  // The waits count is stepped on each file's read data before the source is chosen, to keep the carry chain
  // next to the late read data rather than behind the select.
  function automatic logic [7:0] step_waits(input logic [7:0] waits, input logic up, input logic down);
    step_waits = waits;
    if (up && waits != 8'd255) begin
      step_waits = waits + 8'd1;
    end else if (down && waits != 8'd0) begin
      step_waits = waits - 8'd1;
    end
  endfunction

  logic fresh;
  logic live_match;
  logic [7:0] forwarded_waits;
  logic [7:0] waits_kept;
  logic [7:0] new_waits;
  logic new_wounded;
  logic new_active;
  logic [31:0] new_timestamp;

  assign live_match = match & old_active;
  assign fresh = stage_own & ~live_match;
  assign new_timestamp = stage_own ? stage_timestamp : old_timestamp;
  assign new_active = fresh | old_active;
  assign new_wounded = ~fresh & (old_wounded | (stage_wound & live_match));
  assign forwarded_waits = stage_source[2] ? write_entry[41:34] : last_entry[41:34];

  assign waits_kept = ({8{stage_source[0]}} & step_waits(read_data[0][41:34], stage_wait, stage_decrement))
                    | ({8{stage_source[1]}} & step_waits(read_data[1][41:34], stage_wait, stage_decrement))
                    | ({8{stage_source[2] | stage_source[3]}} & step_waits(forwarded_waits, stage_wait, stage_decrement));
  assign new_waits = fresh ? {7'b0, stage_wait} : waits_kept;

  // WRITE REGISTER AND LAST WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid;
    end
  end

  // The write register is cleared by reset and holds zero through the clearing sweep, which writes it to
  // every row, so the sweep needs no data select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry <= '0;
    end else if (stage_valid) begin
      write_entry <= {new_waits, new_wounded, new_active, new_timestamp};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      write_index <= stage_index;
    end
    if (write_valid) begin
      last_entry <= write_entry;
    end
  end

  // RESPONSE REGISTER
  logic answer;

  assign answer = stage_answers | (stage_wound & live_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_dropped <= 1'b0;
    end else begin
      response_valid <= stage_valid & answer;
      response_dropped <= stage_valid & stage_wound & ~live_match;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      response <= {new_waits, stage_input, new_wounded, stage_mode, stage_status, stage_index, stage_tag};
    end
  end

endmodule
