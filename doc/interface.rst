Interface
=========

The tile takes lock requests on two network lanes, resolves each one in the bank lock engine that owns its key, and
answers on two response lanes. This note gives everything that can be seen at the tile's ports and configuration
registers, and the rules that decide each outcome. A testbench or a reference model can be written from it alone.
All signals are active high unless their name ends in ``_n``. Every port of the core domain is sampled and launched
on the rising edge of ``clk``, every ring port on the rising edge of ``ring_clk``.

Ports
-----

Tile (``lock_tile``)
~~~~~~~~~~~~~~~~~~~~

============================ ===== ===== ============ ==========================================================
Port                         Dir   Bits  Clock        Function
============================ ===== ===== ============ ==========================================================
``clk``                      in    1                  core clock, 1.05 GHz
``rst_n``                    in    1     async        core reset, active low
``req0_valid``, ``req1_valid`` in  1     clk          request offered on lane 0 or 1
``req0_ready``, ``req1_ready`` out 1     clk          lane accepts a request in this cycle
``req0_data``, ``req1_data`` in    128   clk          request word
``rsp0_valid``, ``rsp1_valid`` out 1     clk          response offered on lane 0 or 1
``rsp0_ready``, ``rsp1_ready`` in  1     clk          the network takes the response in this cycle
``rsp0_data``, ``rsp1_data`` out   64    clk          response word
``ring_clk``                 in    1                  configuration ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``               in    1     async        ring reset, active low
``ring_in_data``             in    16    ring_clk     ring word from the previous node
``ring_in_frame``            in    1     ring_clk     first word of a frame
``ring_out_data``            out   16    ring_clk     ring word to the next node
``ring_out_frame``           out   1     ring_clk     first word of a frame
``scan_en``                  in    1                  scan shift enable, 0 in functional operation
``scan_in``, ``scan_out``    in/out 8                 core scan chains
``scan_ring_in``, ``scan_ring_out`` in/out 1          ring-domain scan chain
============================ ===== ===== ============ ==========================================================

A transfer happens on a lane in every cycle where ``valid`` and ``ready`` are both high at the rising edge. Before the
transfer the network may lower ``reqN_valid`` or change ``reqN_data``. Only the word at the transfer edge is taken. A
request lane may raise ``ready`` without ``valid``. Once ``rspN_valid`` is high it stays high, with ``rspN_data``
unchanged, until the response is taken.

Bank partition (``lock_bank``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ===== ==========================================================
Port                         Dir   Bits  Function
============================ ===== ===== ==========================================================
``clk``                      in    1     core clock
``rst_n``                    in    1     synchronous reset, active low, from a register at the top
``req_valid``                in    1     bank request word on ``req_data``
``req_data``                 in    126   bank request word
``req_credit``               out   1     one ingress queue entry freed (pulse per entry)
``evt_valid``                out   1     event word on ``evt_data``
``evt_data``                 out   96    event word
``evt_credit``               in    1     one event queue entry freed at the transaction partition
``cfg_policy``               in    1     lock policy, 0 wait-die, 1 wound-wait, held stable while running
``cfg_ready``                out   1     clearing sweep finished
``scan_en``                  in    1     scan shift enable
``scan_in``, ``scan_out``    in/out 4    scan chains
============================ ===== ===== ==========================================================

The sender of a credit-controlled bus starts with as many credits as the receiver has queue entries (8 for a bank
request, 8 for an event, 6 for a response lane), spends one per ``valid`` and regains one per ``credit`` pulse. After a reset the
credit counts start full. Every port is registered inside the partition. A partition's credit and valid outputs
are undefined in the first two cycles of its reset, so every receiver holds its counts full while its own reset
lasts. Uncontended, a bank's event leaves 5 cycles after its request is at the bank's pins, and a response leaves
the transaction partition 4 cycles after its event is at the partition's pins.

Transaction partition (``txn_table``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================= ===== ===== =====================================================
Port                                          Dir   Bits  Function
============================================= ===== ===== =====================================================
``clk``, ``rst_n``                            in    1     as for the bank
``evt0_valid`` ... ``evt3_valid``             in    1     event from bank 0 to 3 (nw, sw, ne, se)
``evt0_data`` ... ``evt3_data``               in    96    event word
``evt0_credit`` ... ``evt3_credit``           out   1     one event queue entry freed
``rsp0_valid``, ``rsp1_valid``                out   1     response word on the lane
``rsp0_data``, ``rsp1_data``                  out   64    response word
``rsp0_credit``, ``rsp1_credit``              in    1     one response queue entry freed at the top
``cfg_tile``                                  in    2     tile number, copied into every response
``cfg_ready``                                 out   1     clearing sweep finished
``scan_en``, ``scan_in``, ``scan_out``        in/out 1, 4 scan
============================================= ===== ===== =====================================================

Words
-----

Bit 0 is the least significant bit. Reserved request bits are ignored, reserved output bits are zero.

Request word (128 bits)

======== ============ ========================================================
Bits     Field        Meaning
======== ============ ========================================================
55:0     key          lock key
65:56    txn          transaction number
97:66    timestamp    transaction start time; a smaller value is older
100:98   mode         0 IS, 1 IX, 2 S, 3 SIX, 4 X; 5 to 7 are invalid
102:101  op           0 acquire, 1 release, 2 cancel; 3 is invalid
118:103  tag          chosen by the host, returned in the response
127:119  reserved
======== ============ ========================================================

The bank request word holds bits 118:0 of the request word and the bucket in bits 125:119.

Event word (96 bits): txn (9:0), timestamp (41:10), tag (57:42), mode (60:58), kind (64:61), reserved (95:65). The
kinds are listed under `Events and responses`_.

Response word (64 bits)

======== ============ ========================================================
Bits     Field        Meaning
======== ============ ========================================================
15:0     tag          the request's tag (for a wound notice, zero)
25:16    txn          transaction number
28:26    status       0 granted, 1 died, 2 overflow, 3 cancelled, 4 wounded, 5 error
31:29    mode         the request's mode (for a wound notice, zero)
32       wounded      the transaction's wound flag after this event
34:33    tile         ``cfg_tile``
36:35    bank         engine that produced the event: 0 nw, 1 sw, 2 ne, 3 se
44:37    waits        the transaction's outstanding waits after this event, saturating at 255
63:45    reserved
======== ============ ========================================================

Hash and placement of a key
---------------------------

The hash is CRC-32 as in IEEE 802.3 (reflected polynomial 0xEDB88320, initial value and final XOR 0xFFFFFFFF) over
the seven bytes of the key, least significant byte first, so that it equals Python's
``zlib.crc32(key.to_bytes(7, "little"))``. Bits 1:0 of the CRC select the engine and bits 8:2 the bucket.

Lock heads
----------

Each engine keeps 128 buckets of 16 lock heads (``WAYS``). A head holds the key, the age bound, the holder, the head
and tail of its waiter queue, the IS count (0 to 31), and a group count (0 to 15) with its group mode (IX, S, SIX or
X). A head with both counts zero and an empty queue is free, whatever its other fields hold, and a key is present in
a bucket only in a head that is not free. The queue is empty when its head index equals its tail index.

Held modes are the IS count's IS and the group's mode. The compatibility matrix is the usual one:

====== ==== ==== ==== ==== ====
held   IS   IX   S    SIX  X
====== ==== ==== ==== ==== ====
IS     yes  yes  yes  yes  no
IX     yes  yes  no   no   no
S      yes  no   yes  no   no
SIX    yes  no   no   no   no
X      no   no   no   no   no
====== ==== ==== ==== ==== ====

IS requests count in the IS count. IX and S requests join the group when it is empty or of their own mode. SIX
and X are held alone in the group, with a group count of 1.

Rules
-----

Each engine behaves as if it resolved its requests one at a time in the order they reach it, and every grant walk
or cancel walk finishes before the engine's next request is resolved. The pipeline changes only when this happens,
never the outcome.

Acquire
~~~~~~~

An acquire is granted when the key is present, its mode is compatible with every held mode, no waiter is queued,
the count it would raise is below its maximum (31 or 15, and 1 for SIX and X), and, under wait-die, the drain flag
is clear. An acquire of a key that is not present takes the first free head of the bucket (lowest way) and is
granted. With no free head it gets overflow. A head that a release leaves free is free for the next request to
its bucket, even in the next cycle.

Every other acquire conflicts, and the policy decides with the request's timestamp ``t`` against the age bound
``b``:

============= ============================= =========================================================
Policy        Condition                     Outcome
============= ============================= =========================================================
wait-die      t < b                         wait at the tail
wait-die      t >= b                        die, and set the drain flag
wound-wait    t > b                         wait at the tail
wound-wait    t < b, sole named holder,     wait at the tail, and wound the holder
              no waiter
wound-wait    otherwise                     die
============= ============================= =========================================================

A wait needs two free waiter nodes, since a queue's first wait also takes its empty tail. With fewer than two free
the acquire gets overflow and wounds nobody. A request whose timestamp equals the bound dies in both policies, so a holder that asks
for a stronger mode on its own lock dies rather than waiting for itself.

The age bound starts at the timestamp of the grant that takes a free head. Each later grant or wait lowers it to
the request's timestamp if that is older (wait-die) or raises it if younger (wound-wait). A late grant changes
neither the bound nor holder valid, since its waiter was counted in the bound when it began to wait. Under wound-wait, holder
valid is set and the holder named when a free head is granted, and cleared by any later grant or wait. Under
wait-die the same bit is the drain flag: it is set when a request dies, and while it is set nothing new is granted,
so a lock whose bound names an old released holder drains and restarts its bound rather than turning away the
oldest live transaction for ever. Both the drain flag and the bound are reset when the head becomes free.

Release
~~~~~~~

A release names the key and the mode that was held. It lowers the IS count (IS) or the group count (other modes,
which must equal the group mode). A release of a key that is not present, or of a mode whose count is zero, gets
error and changes nothing. After a release, if the first waiter is now compatible, the engine starts a grant walk.

Grant walk
~~~~~~~~~~

A grant walk takes waiters from the queue head in order, one per cycle. A cancelled waiter is removed without a
grant. A compatible waiter is granted, its count raised and its node freed. The walk ends at the first waiter that
is incompatible or would pass a count's maximum, or at the empty tail, whose node is then freed too. The drain flag
stops new requests only, never a walk, so a drained lock with waiters still empties. While a walk
runs, its engine takes no other request. Each grant leaves a late-grant event and so a granted response.

Cancel
~~~~~~

A cancel names key, transaction and tag of a waiting acquire. The engine walks the lock's queue and marks the first
waiter with that transaction and tag as cancelled, which answers the waiting acquire with cancelled. The cancel
itself gets no response. A waiter already cancelled is not found again. If no such waiter is queued (the acquire was granted first, or never waited) the cancel
gets error with its tag. If the cancelled waiter was the first one, a grant walk follows as after a release.

Wound
~~~~~

When an acquire wounds, the engine sends a second event, a cycle after the first, naming the holder's transaction
and the age bound as its timestamp. The transaction partition answers every wound event whose timestamp matches the
transaction's entry with a wound notice, and sets the entry's wound flag. The host is expected to abort the wounded
transaction and release its locks. A notice can arrive after the wounded transaction has ended, or has restarted
with the same number and timestamp, since the holder may release while the wound is on its way. The host then
takes it as an abort of the run it has under that number, or ignores it when the number has no run.

Invalid requests
~~~~~~~~~~~~~~~~

A request with an invalid mode or operation gets error and changes nothing.

Events and responses
--------------------

Every request leaves exactly one event, and a wound a second one. The transaction partition keeps an entry for each
transaction number (timestamp, active, wound flag, outstanding waits). Only an acquire's own event (grant, wait,
die or overflow) starts a fresh entry (active, not wounded, no waits), and only when the entry is not active or its
timestamp differs from the event's. A wound event matches only an active entry. A restart with the same timestamp
therefore keeps the entry, wound flag included.

============= ========================= =========================== ===================================
Kind (code)   Produced by               Entry update                Response
============= ========================= =========================== ===================================
grant (0)     acquire granted at once   fresh if new timestamp      granted
wait (1)      acquire queued            fresh if new, waits + 1     none
die (2)       acquire died              fresh if new                died
overflow (3)  acquire overflowed        fresh if new                overflow
release (4)   release done              none                        none
late grant (5) grant walk               waits - 1                   granted, with the waiter's tag
cancelled (6) cancel found the waiter   waits - 1                   cancelled, with the waiter's tag
wound (7)     conflicting acquire       if timestamp matches:       if timestamp matches: wounded
                                        wound flag set
error (8)     invalid request, release  none                        error
              or cancel not found
============= ========================= =========================== ===================================

A late grant or cancelled event carries the waiter's transaction, tag and mode, and a zero timestamp, since a waiter
node keeps no timestamp. Waits never count below zero and stop at 255, so a transaction with more than 255 waiting
acquires reads a count that is too low once they end. Event kinds 9 to 15 are never sent, and the transaction
partition drops them. Because such an event finds its entry by number alone, the
host must not reuse a transaction number while an acquire of it is still waiting.

Every acquire gets exactly one final response (granted, died, overflow or cancelled). A release or a cancel gets a
response only when it is in error. Responses of transaction numbers with bit 0 clear leave on lane 0, the others on
lane 1.

Order
-----

Where two requests meet on one resource, the outcome is as follows.

============================================ ==================================================================
Case                                         Outcome
============================================ ==================================================================
both lanes in one cycle, one engine          lane 0's request is resolved first
one lane, two requests to one bucket         resolved in arrival order, the second seeing the first's result
two lanes in different cycles, one engine    resolved in the order taken
requests to different engines                order between them is free
one lock, several waiters                    granted in queue order, one per cycle
release and cancel of the same waiter race   whichever the engine reaches first; the other sees its result
two events for one transaction entry         applied in the order they reach the transaction bank: events
                                             of one engine in order, of different engines in a free order
responses of one transaction                 in event order on their lane; responses of different transactions
                                             in a free order
============================================ ==================================================================

Latency and rate
----------------

An uncontended acquire granted at once is answered on the response pins 15 cycles after the edge at which it was
taken (the network can take the response at the 15th rising edge after the one that took the request), and at most
16 cycles after it. With both lanes offered a request every cycle, keys uniform over the key space, half of the
requests acquires and half releases of locks held, and the responses taken at once, the tile takes at least 1.98
requests per cycle. Acquires alone would give each response lane one response per cycle on average, which the
lanes can carry only without any stall.

Resets
------

``rst_n`` is synchronized once at the top and reaches each partition as a registered synchronous reset. A core
reset empties every queue and pipeline and clears the credit counts to full; requests and events in flight are
lost and get no response. From the cycle in which the synchronized reset asserts (three cycles after ``rst_n``
falls) until every engine and the transaction table have cleared their memories (128 cycles after the reset ends)
and the configuration has arrived from the ring, ``req0_ready`` and ``req1_ready`` are low and no response is sent.
The minimum length of ``rst_n`` is 8 ``clk`` cycles, which covers the synchronizer (2), the distribution registers
at the top and in the partitions (2) and a margin for the asynchronous edge.

``ring_rst_n`` is synchronized in the ring domain. While it is low the ring node passes no word (``ring_out_frame``
and ``ring_out_data`` are zero), its configuration copies return to their reset values, and the core keeps the
configuration that it has. Reads of CONTROL and LANE_ENABLE then return the reset values, while the core runs on
its own copies until the next write of LANE_ENABLE or the next core reset, so the host rewrites the configuration
after a ring reset. Because the ring reset is synchronized, words keep passing for two ``ring_clk`` cycles after
``ring_rst_n`` falls, and words that arrive in the first two cycles after it rises are dropped. A ring reset also
clears the counter snapshot and drops a pending snapshot request. Its minimum length is 4 ``ring_clk`` cycles.

A reset of one domain alone leaves the other running. When the core leaves reset it asks the ring node for the
configuration, and the ring node sends every configuration register again, so a core reset alone never runs on
reset values. A ring reset during that transfer delays it until the ring leaves reset. The core then runs on either
the registers that it was being sent or their reset values, so the host rewrites the configuration. A core reset
that cuts a transfer off is harmless, since the core asks again until every register has arrived. STATUS bit 2 is
the core's reset sampled in the ring domain, so a core reset shorter than two ``ring_clk`` cycles may not show there.

Configuration ring
------------------

The ring carries frames of two words: a header with ``ring_in_frame`` high, then a data word. Each node passes every
word to its output one ``ring_clk`` cycle later, changing only the frames that it serves.

Header: write (15), served (14), hop count (13:10), reserved (9:8), register address (7:0). A node serves a header
whose served bit is clear and hop count is zero: it sets served, and for a write stores the data word, or for a read
replaces the data word with the register's value. A node decrements the hop count of a header that it does not
serve and whose served bit is clear. An unknown address is served, with writes ignored and reads returning zero.

======== =============== ====== ============================================================================
Address  Register        Access Fields
======== =============== ====== ============================================================================
0x00     CONTROL         rw     policy (0), tile number (2:1); reset 0. Taken by the core only after a core
                                reset, before the first request is accepted.
0x01     LANE_ENABLE     rw     lane 0 (0), lane 1 (1); reset 3. A disabled lane keeps ``ready`` low.
0x02     SNAPSHOT        rw     any write asks the core for a snapshot of the counters; a read returns pending (0)
0x03     STATUS          r      configuration arrived in the core (0), sweeps done (1), core in reset (2), each
                                up to three ``ring_clk`` cycles behind the core
0x04     ID              r      revision (7:0), design code (15:8) = 0xB7. Release 1.2 reads 0xB701.
0x10     ACCEPTED_LO/HI  r      requests accepted on both lanes (0x10 low half, 0x11 high half)
0x12     GRANTED_LO/HI   r      granted responses sent
0x14     DIED_LO/HI      r      died responses sent
0x16     OVERFLOW_LO/HI  r      overflow responses sent
0x18     CANCELLED_LO/HI r      cancelled responses sent
0x1A     WOUNDED_LO/HI   r      wound notices sent
0x1C     ERROR_LO/HI     r      error responses sent
======== =============== ====== ============================================================================

Counters are 32 bits, count in the core domain, wrap, and return to zero on a core reset. A response counts when the
network takes it. A read of a counter gives the last snapshot, and zero before the first. A snapshot asked while the
core is in reset completes and reads zero. Reserved register bits read as zero. A write of LANE_ENABLE takes
effect in the core within 64 ``clk`` cycles after its frame leaves the node.

The ID register never changes while the tile is powered, and a reset does not touch it. Its revision field is
set by metal: each bit is driven by one of a pair of tie cells in the top, a tie-high and a tie-low placed side
by side, and only the connected one counts. A metal-only change at any level, a partition's included, sets a new
revision by reconnecting those ties in the top, so software can tell every metal revision of the tile apart. The
design code is ordinary logic and changes only with a new base-layer revision.
