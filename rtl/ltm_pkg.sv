// Word formats, codes and sizes shared by every level of the lock-table tile.
package ltm_pkg;

  // SIZES
  localparam int WAYS = 16;                    // lock heads per bucket, accepted 4 to 16
  localparam int BUCKETS = 128;
  localparam int BUCKET_BITS = 7;
  localparam int HEAD_BITS = 128;
  localparam int LINE_BITS = WAYS * HEAD_BITS;
  localparam int LINE_MACROS = 2 * WAYS;
  localparam int NODES = 512;
  localparam int NODE_BITS = 9;
  localparam int NODE_MACROS = 4;
  localparam int TXNS = 1024;
  localparam int TXN_BITS = 10;
  localparam int TXN_BANKS = 4;
  localparam int ENGINES = 4;

  localparam int KEY_BITS = 56;
  localparam int TS_BITS = 32;
  localparam int TAG_BITS = 16;

  localparam int REQ_BITS = 128;
  localparam int BANK_REQ_BITS = 126;
  localparam int EVT_BITS = 96;
  localparam int RSP_BITS = 64;

  localparam int BANK_QUEUE_DEPTH = 8;         // bank ingress, sets the request credit count
  localparam int EVT_QUEUE_DEPTH = 8;          // per event input of the transaction partition
  localparam int RSP_QUEUE_DEPTH = 6;          // per response lane at the top

  // IDENTITY
  localparam logic [7:0] ID_DESIGN_CODE = 8'hB7;
  // Bit k set connects the tie-high of revision pair k, clear the tie-low. A metal revision changes only
  // this value and the metal of the pairs.
  localparam logic [7:0] ID_REVISION = 8'h01;

  // LOCK MODES
  localparam logic [2:0] MODE_IS = 3'd0;
  localparam logic [2:0] MODE_IX = 3'd1;
  localparam logic [2:0] MODE_S = 3'd2;
  localparam logic [2:0] MODE_SIX = 3'd3;
  localparam logic [2:0] MODE_X = 3'd4;

  // group mode field of a lock head
  localparam logic [1:0] GROUP_IX = 2'd0;
  localparam logic [1:0] GROUP_S = 2'd1;
  localparam logic [1:0] GROUP_SIX = 2'd2;
  localparam logic [1:0] GROUP_X = 2'd3;

  // OPERATIONS
  localparam logic [1:0] OP_ACQUIRE = 2'd0;
  localparam logic [1:0] OP_RELEASE = 2'd1;
  localparam logic [1:0] OP_CANCEL = 2'd2;

  // POLICIES
  localparam logic POLICY_WAIT_DIE = 1'b0;
  localparam logic POLICY_WOUND_WAIT = 1'b1;

  // EVENT KINDS
  localparam logic [3:0] EVT_GRANT = 4'd0;     // acquire granted at once
  localparam logic [3:0] EVT_WAIT = 4'd1;      // acquire queued
  localparam logic [3:0] EVT_DIE = 4'd2;
  localparam logic [3:0] EVT_OVERFLOW = 4'd3;
  localparam logic [3:0] EVT_RELEASE = 4'd4;   // release done, no response
  localparam logic [3:0] EVT_LATE_GRANT = 4'd5; // waiter granted by a grant walk
  localparam logic [3:0] EVT_CANCELLED = 4'd6; // waiter removed by a cancel
  localparam logic [3:0] EVT_WOUND = 4'd7;     // names the wounded holder
  localparam logic [3:0] EVT_ERROR = 4'd8;

  // RESPONSE STATUS
  localparam logic [2:0] RSP_GRANTED = 3'd0;
  localparam logic [2:0] RSP_DIED = 3'd1;
  localparam logic [2:0] RSP_OVERFLOW = 3'd2;
  localparam logic [2:0] RSP_CANCELLED = 3'd3;
  localparam logic [2:0] RSP_WOUNDED = 3'd4;
  localparam logic [2:0] RSP_ERROR = 3'd5;

  // REQUEST WORD (network and bank)
  typedef struct packed {
    logic [8:0] reserved;
    logic [15:0] tag;
    logic [1:0] op;
    logic [2:0] mode;
    logic [31:0] timestamp;
    logic [9:0] txn;
    logic [55:0] key;
  } request_t;

  // bank request: the request fields and the bucket from the hash
  typedef struct packed {
    logic [6:0] bucket;
    logic [15:0] tag;
    logic [1:0] op;
    logic [2:0] mode;
    logic [31:0] timestamp;
    logic [9:0] txn;
    logic [55:0] key;
  } bank_request_t;

  // EVENT WORD (bank to transaction partition)
  typedef struct packed {
    logic [30:0] reserved;
    logic [3:0] kind;
    logic [2:0] mode;
    logic [15:0] tag;
    logic [31:0] timestamp;
    logic [9:0] txn;
  } event_t;

  // RESPONSE WORD
  typedef struct packed {
    logic [18:0] reserved;
    logic [7:0] waits;                         // outstanding waits after this event, saturating
    logic [1:0] bank;
    logic [1:0] tile;
    logic wounded;
    logic [2:0] mode;
    logic [2:0] status;
    logic [9:0] txn;
    logic [15:0] tag;
  } response_t;

  // LOCK HEAD
  typedef struct packed {
    logic holder_valid;                        // wound-wait: holder names the sole holder; wait-die: drain flag
    logic [1:0] group_mode;
    logic [3:0] group_count;
    logic [4:0] is_count;
    logic [8:0] queue_tail;
    logic [8:0] queue_head;
    logic [9:0] holder;
    logic [31:0] age_bound;
    logic [55:0] key;
  } head_t;

  // WAITER NODE
  typedef struct packed {
    logic [24:0] reserved;
    logic cancelled;
    logic [8:0] next;
    logic [15:0] tag;
    logic [2:0] mode;
    logic [9:0] txn;
  } node_t;

  // TRANSACTION ENTRY
  typedef struct packed {
    logic [21:0] reserved;
    logic [7:0] waits;
    logic wounded;
    logic active;
    logic [31:0] timestamp;
  } txn_entry_t;

endpackage
