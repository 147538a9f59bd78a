// WORD FIELDS
localparam int OP_ACQUIRE = 0;
localparam int OP_RELEASE = 1;
localparam int OP_CANCEL = 2;

localparam int MODE_IS = 0;
localparam int MODE_IX = 1;
localparam int MODE_S = 2;
localparam int MODE_SIX = 3;
localparam int MODE_X = 4;

localparam int KIND_GRANT = 0;
localparam int KIND_WAIT = 1;
localparam int KIND_DIE = 2;
localparam int KIND_OVERFLOW = 3;
localparam int KIND_RELEASE = 4;
localparam int KIND_LATE_GRANT = 5;
localparam int KIND_CANCELLED = 6;
localparam int KIND_WOUND = 7;
localparam int KIND_ERROR = 8;
localparam int KINDS = 9;

localparam int STATUS_GRANTED = 0;
localparam int STATUS_DIED = 1;
localparam int STATUS_OVERFLOW = 2;
localparam int STATUS_CANCELLED = 3;
localparam int STATUS_WOUNDED = 4;
localparam int STATUS_ERROR = 5;

localparam int WAYS = 16;
localparam int BUCKETS = 128;
localparam int NODES = 512;
localparam int IS_MAX = 31;
localparam int GROUP_MAX = 15;

// RING REGISTERS
// The ID word is taken from the package, where a metal revision changes the revision, so that the bench judges
// a new revision like any other change of the design. The design code is fixed by the interface.
localparam bit [7:0] ADDRESS_ID = 8'h04;
localparam bit [7:0] DESIGN_CODE = 8'hB7;
localparam bit [15:0] ID_WORD = {ltm_pkg::ID_DESIGN_CODE, ltm_pkg::ID_REVISION};

typedef struct packed {
  bit [15:0] tag;
  bit [1:0] op;
  bit [2:0] mode;
  bit [31:0] timestamp;
  bit [9:0] txn;
  bit [55:0] key;
} request_t;

typedef struct packed {
  bit [3:0] kind;
  bit [1:0] engine;
  bit [9:0] txn;
  bit [31:0] timestamp;
  bit [15:0] tag;
  bit [2:0] mode;
} event_t;

typedef struct packed {
  bit cancelled;
  bit [9:0] txn;
  bit [2:0] mode;
  bit [15:0] tag;
} waiter_t;

// one possible state of a transaction entry, with the events of each engine already applied
typedef struct packed {
  bit [31:0] timestamp;
  bit active;
  bit wounded;
  bit [15:0] waits;
  bit [3:0][15:0] applied;
} entry_state_t;

function automatic bit [127:0] pack_request(request_t request);
  bit [127:0] word;
  word = '0;
  word[55:0] = request.key;
  word[65:56] = request.txn;
  word[97:66] = request.timestamp;
  word[100:98] = request.mode;
  word[102:101] = request.op;
  word[118:103] = request.tag;
  return word;
endfunction

function automatic string kind_name(int kind);
  case (kind)
    KIND_GRANT: return "grant";
    KIND_WAIT: return "wait";
    KIND_DIE: return "die";
    KIND_OVERFLOW: return "overflow";
    KIND_RELEASE: return "release";
    KIND_LATE_GRANT: return "late-grant";
    KIND_CANCELLED: return "cancelled";
    KIND_WOUND: return "wound";
    KIND_ERROR: return "error";
    default: return "?";
  endcase
endfunction

// HASH
function automatic bit [31:0] crc32_key(bit [55:0] key);
  bit [31:0] crc;
  crc = 32'hFFFF_FFFF;
  for (int byte_index = 0; byte_index < 7; byte_index++) begin
    crc ^= {24'd0, key[byte_index*8 +: 8]};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
  end
  return crc ^ 32'hFFFF_FFFF;
endfunction

function automatic int engine_of(bit [55:0] key);
  bit [31:0] crc;
  crc = crc32_key(key);
  return int'(crc[1:0]);
endfunction

function automatic int bucket_of(bit [55:0] key);
  bit [31:0] crc;
  crc = crc32_key(key);
  return int'(crc[8:2]);
endfunction

// COMPATIBILITY
function automatic bit compatible(int held, int mode);
  case (held)
    MODE_IS: return mode != MODE_X;
    MODE_IX: return mode == MODE_IS || mode == MODE_IX;
    MODE_S: return mode == MODE_IS || mode == MODE_S;
    MODE_SIX: return mode == MODE_IS;
    default: return 0;
  endcase
endfunction

// LOCK HEAD
class lock_head;
  bit [55:0] key;
  bit [31:0] bound;
  bit [9:0] holder;
  bit holder_valid;
  int is_count;
  int group_count;
  int group_mode;
  waiter_t queue[$];

  function bit is_free();
    return is_count == 0 && group_count == 0 && queue.size() == 0;
  endfunction

  function bit grantable(int mode);
    if (is_count > 0 && !compatible(MODE_IS, mode))
      return 0;
    if (group_count > 0 && !compatible(group_mode, mode))
      return 0;
    if (mode == MODE_IS)
      return is_count < IS_MAX;
    if (mode == MODE_IX || mode == MODE_S)
      return group_count < GROUP_MAX;
    return group_count == 0;
  endfunction

  function void raise(int mode);
    if (mode == MODE_IS)
      is_count++;
    else begin
      group_count++;
      group_mode = mode;
    end
  endfunction
endclass

// ENGINE
// Resolves one request at a time, with any grant or cancel walk finished before the next.
class lock_engine;
  int index;
  lock_head heads[BUCKETS][WAYS];
  int free_nodes;
  int kind_count[KINDS];

  function new(int engine_index);
    index = engine_index;
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      for (int way = 0; way < WAYS; way++)
        heads[bucket][way] = new;
    clear();
  endfunction

  function void clear();
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      for (int way = 0; way < WAYS; way++) begin
        heads[bucket][way].is_count = 0;
        heads[bucket][way].group_count = 0;
        heads[bucket][way].queue.delete();
      end
    free_nodes = NODES;
    for (int kind = 0; kind < KINDS; kind++)
      kind_count[kind] = 0;
  endfunction

  function event_t make_event(int kind, bit [9:0] txn, bit [31:0] timestamp, bit [15:0] tag, bit [2:0] mode);
    event_t result;
    result.kind = kind[3:0];
    result.engine = index[1:0];
    result.txn = txn;
    result.timestamp = timestamp;
    result.tag = tag;
    result.mode = mode;
    kind_count[kind]++;
    return result;
  endfunction

  function int find_key(int bucket, bit [55:0] key);
    for (int way = 0; way < WAYS; way++)
      if (!heads[bucket][way].is_free() && heads[bucket][way].key == key)
        return way;
    return -1;
  endfunction

  function int find_free(int bucket);
    for (int way = 0; way < WAYS; way++)
      if (heads[bucket][way].is_free())
        return way;
    return -1;
  endfunction

  function void update_bound(lock_head head, bit policy, bit [31:0] timestamp);
    if (policy == 0 && timestamp < head.bound)
      head.bound = timestamp;
    if (policy == 1 && timestamp > head.bound)
      head.bound = timestamp;
  endfunction

  // grant walk: cancelled waiters leave silently, compatible ones are granted in queue order
  function void walk(lock_head head, bit policy, ref event_t events[$]);
    while (head.queue.size() > 0) begin
      waiter_t first;
      first = head.queue[0];
      if (first.cancelled) begin
        void'(head.queue.pop_front());
        free_nodes++;
      end
      else if (head.grantable(first.mode)) begin
        head.raise(first.mode);
        if (policy == 1)
          head.holder_valid = 0;
        void'(head.queue.pop_front());
        free_nodes++;
        events.push_back(make_event(KIND_LATE_GRANT, first.txn, 0, first.tag, first.mode));
      end
      else
        break;
      if (head.queue.size() == 0)
        free_nodes++;
    end
  endfunction

  function void resolve(request_t request, bit policy, ref event_t events[$]);
    int bucket;
    int way;
    lock_head head;
    bucket = bucket_of(request.key);
    if (request.mode > MODE_X || request.op > OP_CANCEL) begin
      events.push_back(make_event(KIND_ERROR, request.txn, request.timestamp, request.tag, request.mode));
      return;
    end
    way = find_key(bucket, request.key);

    // acquire
    if (request.op == OP_ACQUIRE) begin
      if (way < 0) begin
        way = find_free(bucket);
        if (way < 0) begin
          events.push_back(make_event(KIND_OVERFLOW, request.txn, request.timestamp, request.tag, request.mode));
          return;
        end
        head = heads[bucket][way];
        head.key = request.key;
        head.bound = request.timestamp;
        head.holder = request.txn;
        head.holder_valid = policy;
        head.is_count = 0;
        head.group_count = 0;
        head.raise(request.mode);
        events.push_back(make_event(KIND_GRANT, request.txn, request.timestamp, request.tag, request.mode));
        return;
      end
      head = heads[bucket][way];
      if (head.grantable(request.mode) && head.queue.size() == 0 && !(policy == 0 && head.holder_valid)) begin
        head.raise(request.mode);
        update_bound(head, policy, request.timestamp);
        if (policy == 1)
          head.holder_valid = 0;
        events.push_back(make_event(KIND_GRANT, request.txn, request.timestamp, request.tag, request.mode));
        return;
      end
      begin
        bit wait_here;
        bit wound;
        wound = 0;
        if (policy == 0)
          wait_here = request.timestamp < head.bound;
        else if (request.timestamp > head.bound)
          wait_here = 1;
        else if (request.timestamp < head.bound && head.holder_valid && head.queue.size() == 0) begin
          wait_here = 1;
          wound = 1;
        end
        else
          wait_here = 0;
        if (!wait_here) begin
          if (policy == 0)
            head.holder_valid = 1;
          events.push_back(make_event(KIND_DIE, request.txn, request.timestamp, request.tag, request.mode));
          return;
        end
        if (free_nodes < 2) begin
          events.push_back(make_event(KIND_OVERFLOW, request.txn, request.timestamp, request.tag, request.mode));
          return;
        end
        free_nodes -= (head.queue.size() == 0) ? 2 : 1;
        head.queue.push_back('{cancelled: 0, txn: request.txn, mode: request.mode, tag: request.tag});
        update_bound(head, policy, request.timestamp);
        if (policy == 1)
          head.holder_valid = 0;
        events.push_back(make_event(KIND_WAIT, request.txn, request.timestamp, request.tag, request.mode));
        if (wound)
          events.push_back(make_event(KIND_WOUND, head.holder, head.bound, 0, 0));
      end
      return;
    end

    // release
    if (request.op == OP_RELEASE) begin
      if (way < 0) begin
        events.push_back(make_event(KIND_ERROR, request.txn, request.timestamp, request.tag, request.mode));
        return;
      end
      head = heads[bucket][way];
      if (request.mode == MODE_IS) begin
        if (head.is_count == 0) begin
          events.push_back(make_event(KIND_ERROR, request.txn, request.timestamp, request.tag, request.mode));
          return;
        end
        head.is_count--;
      end
      else begin
        if (head.group_count == 0 || head.group_mode != request.mode) begin
          events.push_back(make_event(KIND_ERROR, request.txn, request.timestamp, request.tag, request.mode));
          return;
        end
        head.group_count--;
      end
      events.push_back(make_event(KIND_RELEASE, request.txn, request.timestamp, request.tag, request.mode));
      walk(head, policy, events);
      return;
    end

    // cancel
    if (way < 0) begin
      events.push_back(make_event(KIND_ERROR, request.txn, request.timestamp, request.tag, request.mode));
      return;
    end
    head = heads[bucket][way];
    for (int position = 0; position < head.queue.size(); position++) begin
      waiter_t waiter;
      waiter = head.queue[position];
      if (!waiter.cancelled && waiter.txn == request.txn && waiter.tag == request.tag) begin
        head.queue[position].cancelled = 1;
        events.push_back(make_event(KIND_CANCELLED, waiter.txn, 0, waiter.tag, waiter.mode));
        if (position == 0)
          walk(head, policy, events);
        return;
      end
    end
    events.push_back(make_event(KIND_ERROR, request.txn, request.timestamp, request.tag, request.mode));
  endfunction

  function int queued_waiters();
    int total;
    total = 0;
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      for (int way = 0; way < WAYS; way++)
        total += heads[bucket][way].queue.size();
    return total;
  endfunction
endclass

// TRANSACTION ENTRY TRACKER
// Events of one engine reach the entry in order, those of different engines in any interleaving. Each response
// fixes which events were applied before it, so the tracker keeps every entry state that some interleaving
// consistent with the responses seen so far can give.
class txn_tracker;
  bit [9:0] txn;
  event_t pending[4][$];
  entry_state_t states[$];

  function new(bit [9:0] number);
    txn = number;
    clear();
  endfunction

  function void clear();
    entry_state_t start;
    for (int engine = 0; engine < 4; engine++)
      pending[engine].delete();
    start = '0;
    states.delete();
    states.push_back(start);
  endfunction

  function bit idle();
    for (int engine = 0; engine < 4; engine++)
      if (pending[engine].size() > 0)
        return 0;
    return 1;
  endfunction

  static function bit answers(event_t item, entry_state_t state);
    case (item.kind)
      KIND_WAIT, KIND_RELEASE: return 0;
      KIND_WOUND: return state.active && item.timestamp == state.timestamp;
      default: return 1;
    endcase
  endfunction

  static function entry_state_t apply(event_t item, entry_state_t state);
    entry_state_t next;
    next = state;
    case (item.kind)
      KIND_GRANT, KIND_WAIT, KIND_DIE, KIND_OVERFLOW: begin
        if (!state.active || item.timestamp != state.timestamp) begin
          next.active = 1;
          next.timestamp = item.timestamp;
          next.wounded = 0;
          next.waits = 0;
        end
        if (item.kind == KIND_WAIT && next.waits < 255)
          next.waits = next.waits + 1;
      end
      KIND_LATE_GRANT, KIND_CANCELLED:
        if (next.waits > 0)
          next.waits = next.waits - 1;
      KIND_WOUND:
        if (state.active && item.timestamp == state.timestamp)
          next.wounded = 1;
      default: ;
    endcase
    next.applied[item.engine] = state.applied[item.engine] + 1;
    return next;
  endfunction

  static function bit [63:0] response_word(event_t item, entry_state_t after, bit [1:0] tile);
    bit [63:0] word;
    int status;
    word = '0;
    case (item.kind)
      KIND_GRANT, KIND_LATE_GRANT: status = STATUS_GRANTED;
      KIND_DIE: status = STATUS_DIED;
      KIND_OVERFLOW: status = STATUS_OVERFLOW;
      KIND_CANCELLED: status = STATUS_CANCELLED;
      KIND_WOUND: status = STATUS_WOUNDED;
      default: status = STATUS_ERROR;
    endcase
    word[15:0] = (item.kind == KIND_WOUND) ? 16'd0 : item.tag;
    word[25:16] = item.txn;
    word[28:26] = status[2:0];
    word[31:29] = (item.kind == KIND_WOUND) ? 3'd0 : item.mode;
    word[32] = after.wounded;
    word[34:33] = tile;
    word[36:35] = item.engine;
    word[44:37] = (after.waits > 255) ? 8'd255 : after.waits[7:0];
    return word;
  endfunction

  static function bit contains(ref entry_state_t list[$], entry_state_t state);
    foreach (list[index])
      if (list[index] == state)
        return 1;
    return 0;
  endfunction

  // Silent events of any engine may be applied before the answering one; answering events of other engines may not,
  // because their responses would have come first on this lane.
  function int match(bit [63:0] seen, bit [1:0] tile, output bit [63:0] expected);
    entry_state_t frontier[$];
    entry_state_t visited[$];
    entry_state_t matched[$];
    int engine;
    bit have_expected;
    engine = int'(seen[36:35]);
    have_expected = 0;
    expected = '0;
    frontier = states;
    visited = states;
    while (frontier.size() > 0) begin
      entry_state_t state;
      state = frontier.pop_front();
      if (state.applied[engine] < pending[engine].size()) begin
        event_t item;
        item = pending[engine][state.applied[engine]];
        if (answers(item, state)) begin
          entry_state_t after;
          bit [63:0] word;
          after = apply(item, state);
          word = response_word(item, after, tile);
          if (!have_expected) begin
            expected = word;
            have_expected = 1;
          end
          if (word == seen && !contains(matched, after))
            matched.push_back(after);
        end
      end
      for (int other = 0; other < 4; other++)
        if (state.applied[other] < pending[other].size()) begin
          event_t item;
          item = pending[other][state.applied[other]];
          if (!answers(item, state)) begin
            entry_state_t after;
            after = apply(item, state);
            if (!contains(visited, after)) begin
              visited.push_back(after);
              frontier.push_back(after);
            end
          end
        end
      if (visited.size() > 4096)
        return -1;
    end
    if (matched.size() == 0)
      return 0;
    states = matched;
    trim();
    return 1;
  endfunction

  // after a mismatch, take the response as the expected one so that one fault is reported once
  function void resynchronize(int engine);
    entry_state_t state;
    state = states[0];
    while (state.applied[engine] < pending[engine].size()) begin
      event_t item;
      item = pending[engine][state.applied[engine]];
      state = apply(item, state);
      if (answers(item, states[0]) || item.kind == KIND_WOUND)
        break;
    end
    states.delete();
    states.push_back(state);
    trim();
  endfunction

  // forget what a missing response leaves behind
  function void forget();
    entry_state_t state;
    state = states[0];
    for (int engine = 0; engine < 4; engine++)
      while (state.applied[engine] < pending[engine].size()) begin
        state = apply(pending[engine][state.applied[engine]], state);
      end
    states.delete();
    states.push_back(state);
    trim();
  endfunction

  // drop events that every state has applied
  function void trim();
    for (int engine = 0; engine < 4; engine++) begin
      int lowest;
      lowest = states[0].applied[engine];
      foreach (states[index])
        if (states[index].applied[engine] < lowest)
          lowest = states[index].applied[engine];
      for (int count = 0; count < lowest; count++)
        void'(pending[engine].pop_front());
      foreach (states[index])
        states[index].applied[engine] = states[index].applied[engine] - lowest;
    end
  endfunction

  // true when some interleaving applies every pending event without a response
  function bit settles(output event_t missing);
    entry_state_t frontier[$];
    entry_state_t visited[$];
    entry_state_t settled[$];
    bit found_missing;
    found_missing = 0;
    missing = '0;
    frontier = states;
    visited = states;
    while (frontier.size() > 0) begin
      entry_state_t state;
      bit done;
      state = frontier.pop_front();
      done = 1;
      for (int engine = 0; engine < 4; engine++)
        if (state.applied[engine] < pending[engine].size()) begin
          event_t item;
          item = pending[engine][state.applied[engine]];
          done = 0;
          if (!answers(item, state)) begin
            entry_state_t after;
            after = apply(item, state);
            if (!contains(visited, after)) begin
              visited.push_back(after);
              frontier.push_back(after);
            end
          end
          else if (!found_missing) begin
            missing = item;
            found_missing = 1;
          end
        end
      if (done)
        settled.push_back(state);
      if (visited.size() > 4096)
        return 0;
    end
    if (settled.size() == 0)
      return 0;
    states = settled;
    trim();
    return 1;
  endfunction
endclass
