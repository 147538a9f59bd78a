Lock-table tile plan
====================

The lock-table tile owns one quarter of the accelerator's lock keys. Requests arrive on two network lanes at the
south edge. Each is hashed to one of four bank lock engines and a bucket, and the engine resolves it against a bucket
of lock heads in one read-modify-write per cycle. Every request leaves an event for the transaction partition, which
keeps the state of every transaction and answers the host on two response lanes. Configuration arrives over a slow
register ring at the west edge.

The tile is built in ASAP7 for 1.05 GHz at the slow corner (SS, 0.63 V, 100 C) with W = 16 lock heads per bucket
(``WAYS``). The specification accepts 4 to 16 and planned 12. The first synthesis at 12 came out well under the
planned cell count, and 16 is the size nearest the plan (see Sizes and margins).

Levels and instances
--------------------

The tile has two hardened partitions, one of which is placed four times, and a top level that holds the rest.

================== ============= ========================================= ====== =============
Level              Module        Instances                                 Macros Planned cells
================== ============= ========================================= ====== =============
bank partition     ``lock_bank`` ``u_bank_nw``, ``u_bank_sw`` (R0),        36     50,000
                                 ``u_bank_ne``, ``u_bank_se`` (MY)
transaction        ``txn_table`` ``u_txn``                                 8      35,000
partition
top                ``lock_tile``                                           none   25,000 own
================== ============= ========================================= ====== =============

The engines are numbered 0 to 3 in the order nw, sw, ne, se. The sign-off configurations carry the module names.

Every SRAM is a two-port 128 x 64 register file (``fakeregfile_128x64``, 8.36 x 33.6 um) behind the wrapper
``sram_2p_128x64``, with both of its clocks on ``clk``. The kit gives only a typical view of it, so every figure
below that rests on the macro's timing or power is an estimate. Timing derates the macro by 10%, which puts its read
data about 240 ps after ``rclk`` (218 ps in the view). Read-during-write of one address is never relied on.

Clocks and modes:

* ``clk`` is the core clock, 0.952 ns.
* ``ring_clk`` is the ring clock, 5.0 ns, asynchronous to ``clk``.
* Mode ``func`` runs both clocks at speed.
* Mode ``shift`` runs every clock at 10 ns (100 MHz) with ``scan_en`` held at 1.

Resets are ``rst_n`` for the core and ``ring_rst_n`` for the ring, both active low.

Data flow
---------

A request is taken into the top's input register and hashed by CRC-32 of its key (Interface, section Hash and
placement of a key). Bits 1:0 of the CRC select the engine and bits 8:2 the bucket. A 2-to-4 switch passes the
request, with its bucket, to a relay register placed beside its bank and on into the bank's ingress queue.

The engine reads the bucket, resolves the request and writes the bucket back. It then sends one event (96 bits) to
the transaction partition through a second relay beside the bank. The transaction partition updates the entry of
the event's transaction and, where the event calls for one, queues a 64-bit response on the lane chosen by bit 0 of
the transaction number. The top registers the response at the pin.

Flow control between levels is by credit, so no combinational ready crosses a partition boundary. Every partition
port is registered inside its partition, and every credit loop has a queue at least as deep as its round trip.

=================== ============== =================
Credit loop         Receiver       Queue depth
=================== ============== =================
bank request        bank ingress   8
event               ``txn_table``  8 per engine
response lane       top            6 per lane
=================== ============== =================

Bank lock engine
----------------

The engine is a five-stage pipeline around one lock head.

=========== ==========================================================================================
Stage       Work
=========== ==========================================================================================
ingress     credit queue of 8 requests, behind grant walks and cancels, which take priority
issue       bucket and node read addresses to the macros
read        1,536-bit line from 24 macros, key and free-way compares per way, forwarding from the write
            register, the matching head (or the first free way) selected into a 128-bit candidate register
resolve     compatibility, policy and head update on the candidate head, forwarding to the next request
write       line merge and write register to the macros, node write, 96-bit event register
=========== ==========================================================================================

A request to the bucket that was just written issues on the next cycle. The one-cycle loop works on one head, not on
the line. The read stage selects the candidate into a register beside the resolve logic, and resolve feeds its new
head back to its own input when the next request hits the same way. Because two consecutive requests are known a
cycle early, resolve also corrects the next request's match and free way by comparing them, and keeps the second
free way for that case. The new head is merged into the line off the loop, with registered selects replicated per
way slice, so no select net drives more than one head's 128 bits.

The macros take the write register's line at the end of its cycle, and a request in the read stage takes that line
by forwarding. A request whose read lands on the same edge as the write of its bucket misses that write in the
macros. Each way's write register keeps its head until the way is written again, so the read stage forwards it from
there too. Such a request waits one cycle only when the write behind the colliding one goes to another bucket, since
that write can replace the head. On uniform keys this costs about one cycle in 128 (about one in three when three
buckets of one engine take turns). Consecutive requests to one bucket never wait. The node memory has only one write
in flight during a walk, the walk's own cancel mark, so a walk's read of that node waits one cycle.

A lock head is 128 bits.

============= ==== ===============================================================================
Field         Bits Use
============= ==== ===============================================================================
key           56   lock key
age bound     32   oldest (wait-die) or youngest (wound-wait) timestamp since the lock was last free
holder        10   sole holder under wound-wait
queue head    9    first waiter node
queue tail    9    empty tail node
IS count      5    IS holders
group count   4    holders of the group mode
group mode    2    IX, S, SIX or X
holder valid  1    holder named (wound-wait), drain flag (wait-die)
============= ==== ===============================================================================

The specification lists a grant count per mode and the oldest holder's timestamp. We keep one IS count and one group
count, because IX and S never coexist and SIX and X are held alone, and the age bound takes the place of the oldest
timestamp so that one field serves both policies.

Waiter nodes (512 of 64 bits, holding transaction, mode, tag, next and a cancelled bit) sit in 4 macros. The node keeps
the request's tag rather than its timestamp, so that a transaction can have several acquires waiting at once. Free
nodes are kept in a 512-bit map with two prefetched free indices, since a lock's first wait takes two nodes (the
waiter and an empty tail). The grant walk reads the next node speculatively from the node just read, so it grants one
waiter per cycle and loses one cycle at its end. A walk or a cancel stalls only its own engine.

A wound needs a second event, in the cycle after the first, because it updates another transaction's entry. The
event port carries one event per cycle, so a wound costs its engine one event slot.

After the core reset ends, the engine writes an empty head into every bucket row (128 cycles) with its requests
stopped, because the macros hold no reset state.

Transaction partition
---------------------

``txn_table`` keeps 1,024 entries of 64 bits (timestamp, active, wound flag, outstanding waits) in four banks of 256,
interleaved by transaction number. Each bank is two macros. The four event inputs pass a 4 x 4 crossbar with
queues into the banks, and each bank does one read-modify-write per cycle with forwarding of the same entry. The
responses are merged into the two lanes behind queues, and the response credits stop the engines when the host stops
taking responses. After the core reset the same 128-cycle sweep clears every entry.

Top
---

The top holds the input registers and skid buffers at the request pins and the output registers at the response
pins, since the network budget leaves only about 300 ps between pin and flop. Each response lane has two output
slots and a registered pointer to the one at the pins. A slot loads only while it is known to be empty, so
``rspN_ready`` reaches the pointer and the two valid bits, and never the enables of the 45 data registers. The 5%
derate acts on the whole clock insertion of a port path, which has no common clock path to credit, so about
220 ps are left at SS and a hold check at FF from a zero minimum input delay needs about 50 ps of path. A ready
that fanned out to the data enables could not meet both. Behind them sit the CRC-32 hash, the
switch with a two-write queue of 8 per bank to absorb collisions of the two lanes, the relay registers beside each
bank and the response queues.

The ring node runs on ``ring_clk``. It holds the configuration and status registers and hands the configuration to
the core by request and acknowledge, with the data held stable while the core takes it. Each reset domain has its
own synchronizer.

Protocol
--------

Every acquire gets exactly one final response: granted (at once or after waiting), died, overflow or cancelled. A
release or a cancel gets a response only when it is in error, and a wounded holder gets a wound notice. A request is
granted when its mode is compatible with the held modes, no waiter is queued and no count would pass its maximum.
Otherwise it conflicts and the policy decides.

* Under wait-die (the reset policy), a conflicting request older than the bound waits at the tail, and any other dies.
* Under wound-wait, a younger request waits. An older one waits and wounds the holder when the lock has exactly one
  holder, named in the head, and no waiter. Otherwise it dies.

Every wait then points from older to younger (wait-die) or from younger to older (wound-wait), or at a wounded
holder, so no cycle of waits can form. Because the head can name only one holder, an older request under wound-wait
dies against several younger readers, and the oldest transaction can lose repeatedly while readers overlap. This is
why wait-die is the reset policy. The policy is taken only after a core reset, until the first request is accepted.

The full rules, the word formats, the outcome wherever two requests meet on one resource, the latency and rate, and
the reset behaviour are given in Interface. The rules were model-checked before the engine RTL, with one model of the
messages between host, engines and transaction partition and one of the engine pipeline cycle by cycle (two
transactions, two keys in one bucket and a second bucket, with idle cycles).

Decisions beyond the plan
-------------------------

These rules were settled after the plan and are already in Interface, section Rules and section Resets.

* A request whose timestamp equals the age bound dies in both policies, so a holder that asks for a stronger mode on
  its own lock never waits for itself.
* Under wait-die the holder-valid bit is a drain flag. It is set when a request dies, and no new grant is made while
  it is set. The lock then drains, its bound restarts, and the oldest live transaction is no longer turned away by
  the bound of a holder that has gone.
* The transaction partition sends a wound notice for every wound event whose timestamp matches the entry, not only
  the first, so a restarted transaction that is wounded again is told.
* Only an acquire's own event (grant, wait, die or overflow) with a new timestamp starts a fresh transaction entry.
  Release, cancel and wound events never start one, and a wound event whose timestamp differs from the entry's is
  ignored, so a late event of a finished transaction cannot overwrite the entry of the next one.
* The network port budgets are constrained against the mean clock arrival at the tile's registers. The network's own
  registers must be clocked at that arrival, and this condition is handed over in Integration notes, section Network
  ports.
* After every core reset the core asks the ring node for the configuration, and the ring node sends every register
  again.
* CONTROL (policy and tile number) is taken only after a core reset, before the first request is accepted.

Latency
-------

An uncontended acquire granted at once is planned at 15 cycles from request pin to response pin, one under the
specification's limit of 16.

============ ================================================= ======
Level        Stages                                            Cycles
============ ================================================= ======
top          input register, hash, switch, relay               4
bank         ingress, issue, read, resolve, event              5
top          event relay                                       1
transaction  input, read, update, response                     4
top          output register                                   1
total                                                          15
============ ================================================= ======

Sizes
-----

The tables below the first subsection are the plan's estimates at W = 12, kept because the budgets and the review
were worked out on them. The first subsection and the outlines give what the runs measured.

Trial synthesis and the bucket size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We synthesized every level at full size at W = 12 first (slow corner, RVT and LVT, registers kept). The counts
fell well short of the plan. A bank grows with its way slices alone, so we set W to 16, the largest size the
specification accepts. The tile is still about 46% under the planned 260,000 cells. We added no logic to close the
gap, because every cell must serve the function.

================== ============ ================= ================= =====================
Level              Planned      W = 12 (first)    W = 16            Macros at W = 16
================== ============ ================= ================= =====================
``lock_bank``      50,000       20,505            23,454            36
``txn_table``      35,000       22,419            22,791            8
``lock_tile`` own  25,000       24,424            24,507            none
tile in all        260,000      128,863           141,114           152
================== ============ ================= ================= =====================

The W = 16 counts come from the synthesis of commit cbde587 (run record "First synthesis and placement"). Placement
adds buffers, scan flops and taps, and the counts after placement are in that record.

Macros
~~~~~~

A bucket is 128 rows of W heads of 128 bits, so it takes 2W macros, and the waiter nodes take 4 more. A bank holds
2W + 4 macros and the tile 4(2W + 4) + 8 = 8W + 24, which is 28 a bank and 120 in the tile at W = 12, and 36 and
152 at W = 16. One macro covers 8.36 x 33.6 = 280.9 um2.

Cell area
~~~~~~~~~

We count cell area from the planned cell counts at an average of 0.15 um2 a synthesized cell, and add the scan flops,
a hold buffer on every timed macro input and 15% growth from the scan netlist to routing. Utilization is cell, tap and
macro area over core area.

* A scan flop (``SDFHx1``, 0.365 um2) is 0.073 um2 larger than the plain flop it replaces. The flop counts come from
  the register inventory of each level (ingress queue, write line register, free map and pipeline registers in a
  bank, event queues and bank pipelines in the transaction partition).
* A macro has 80 timed inputs (64 write data, 7 write address, write enable, 7 read address, read enable). The write
  mask is tied, since whole rows are always written. Each input gets one hold buffer of 0.073 um2, because the macro
  asks for 50 ps of hold (in its typical view, so this is an estimate).
* Tap and end cells (0.029 um2) are counted from the rows, at 25 um spacing and an end cell at each end of every row
  segment.

=================================================== ============ ============
Item (um2)                                          Bank         Transaction
=================================================== ============ ============
synthesized cells (50,000 and 35,000 at 0.15)       7,500        5,250
scan flops (about 4,700 and 5,200 at +0.073)        343          379
hold buffers (2,240 and 640 inputs at 0.073)        163          47
growth to routing (15%)                             1,201        851
taps and end cells (about 8,200 and 4,700)          239          137
cells in all                                        9,446        6,664
macros (28 and 8)                                   7,865        2,247
cells and macros                                    17,311       8,911
core area at the target (62% and 64%)               27,921       13,924
=================================================== ============ ============

Outlines
~~~~~~~~

The placed outlines are 176.26 x 137.43 um for a bank, 82.46 x 129.06 um for the transaction partition and
458.35 x 286.47 um (1.600 : 1) for the tile, with channels of 11.6 to 11.7 um. The floorplan scripts derive them from
the synthesized cell area at the utilization targets, with the 15% growth allowance. The planned outlines, from the
estimates below, were 188 x 147 um for a bank and 91 x 147 um for the transaction partition.

* The bank's width follows from its macro columns. From the outer edge inward there are a 15 um strip, three
  back-to-back pairs of columns with a 15 um strip after each, the node column and 70 um of logic, which gives
  15 + 3 x 16.72 + 3 x 15 + 8.36 + 70 = 188.5 um. Its height is four macros in a column (134.4 um) and 12.6 um of
  rows beside them.
* At these outlines the table above gives 62.6% in a bank (17,311 over 27,636 um2) and 66.6% in the transaction
  partition (8,911 over 13,377 um2). The transaction partition is flop-heavy, since its 32 event queue entries
  alone take 3,072 flops.
* If the trial synthesis confirms these areas, the outlines become 188.5 x 149 um (61.6%) and 95 x 149 um (63.0%),
  and the tile 496 x 310 um, which keeps the 1.6 : 1 ratio.

The top's own cells come to about 4,900 um2 on the same basis (3,750 for 25,000 cells, 530 for about 7,300 scan
flops, and 15% growth). Most of those flops are in the switch queues (4 x 8 x 126 bits). The top's cells are placed
in the south part of the central column (91 x 159 um) and in the channels, so the top has room to spare and no
utilization target of its own.

The tile has three columns, with 12 um channels (the specification's maximum) between them and between the two
banks of each side.

=================== ======================================== ===================
Dimension           Sum                                      um
=================== ======================================== ===================
tile width          188 + 12 + 91 + 12 + 188                 491
tile height         147 + 12 + 147                           306
ratio               491 / 306                                1.60
=================== ======================================== ===================

Pins
~~~~

The south edge of the central column carries the 392 network pins: two request lanes of 130 (``valid``, ``ready``
and 128 data bits) and two response lanes of 66. At four M5 tracks of 0.048 um each they need 392 x 0.192 = 75.3 um,
which the 91 um column holds with about 16 um left for ``clk``, ``rst_n`` and the core scan pins. A bank has 239
signal pins, centred on its inner edge, and at the same four-track pitch they take about 46 um of its 147 um edge.
The ring pins enter the west channel at mid-height, with the ring-domain scan pins beside them.

Spare cells
~~~~~~~~~~~

Changes after tape-out are to be made in metal alone, so every level carries groups of spare cells in its own
rows. A group holds eleven gates, a scan flop and a tie cell, all RVT and none in the flow's dont-use lists. The
mix follows the changes we expect in control logic: a missed term in a condition, an inverted enable, a select or
a bit that must be compared.

=========== ===== ================================================================
Cell        Count Use
=========== ===== ================================================================
``NAND2x1``   2   terms of a condition
``NOR2x1``    2   terms of a condition
``INVx2``     2   polarity, and the select of the multiplexer
``AOI21x1``   1   an enable added to a term
``OAI21x1``   1   an enable added to a term
``AO22x1``    1   a 2:1 multiplexer with one of the inverters, since the kit has no mux cell
``XOR2x1``    1   a compare or parity bit
``BUFx4``     1   a long wire to a new load
``SDFHx1``    1   a state bit
``TIELOx1``   1   holds every input of the group low
=========== ===== ================================================================

A group covers 1.516 um2. It is laid in one row 5.6 um long, and legalization spreads it over a few rows.

Reach
^^^^^

The spacing follows from the wire that a metal change can afford at the slow corner.

* A change is planned for a path that keeps an eighth of the period (119 ps) of setup slack. A path closer to the
  clock than that needs faster cells, which a metal change cannot give.
* The spare gate itself takes about 35 ps (NAND2x1 at SS, 31 ps at a 20 ps input slew and 2.9 fF, plus its wire),
  which leaves 84 ps for wire.
* An x1 gate at SS adds 6.4 ps for each fF of load (the NAND2x1 and AOI21x1 tables), and M4 to M6 carry 0.17 to
  0.19 fF/um in the flow's wire values. A um of wire therefore costs about 1.2 ps in its driver. The wire's own RC
  (20 ohm/um on M4) adds only 1.7 ps at 30 um, and with the 5% late derate a um costs about 1.3 ps.
* A spare at distance d from the net it changes adds up to 2d of wire, out to the spare and back, each leg driven
  by an x1 cell at worst. That is 2.6 ps per um of distance, so d may be at most 84 / 2.6 = 32 um.

The reach R is therefore 32 um, measured as Manhattan distance, because routes are Manhattan. On a square grid of
side s the corners of a grid cell lie s from its centre in Manhattan distance. We use a grid no coarser than 28 um,
which leaves 4 um for groups that stand off their grid centre. The grid divides the core into equal cells, as
many along each edge as a 28 um side needs. Every grid cell that holds a row segment long enough for a group gets
one, in the segment nearest its centre, and a grid cell without one is reached from its neighbours. Macros, their
keep-outs and the partitions hold no rows, and a hard blockage takes no group. The top's soft blockages over the
channels keep global placement out but do take groups, because repair buffers stand there.

Count and area
^^^^^^^^^^^^^^

The grid over each level's rows gives the count. It comes to 0.7 to 1.6% of the level's cells, around the usual
1%. The cells are the standard cells of the final layout without taps, fill, ties and the spares, on the build
of the run record Spare cells at every level.

=================== ============ ============ =========== ============ ============= ================
Level               Grid         Cell side    Groups      Spare cells  Spare area    Share of cells
=================== ============ ============ =========== ============ ============= ================
``lock_bank``       7 x 5        25.4 x 27.5  31          403          47.0 um2      1.2% of 34,990
``txn_table``       3 x 5        26.4 x 26.1  14          182          21.2 um2      0.7% of 26,925
``lock_tile`` own   17 x 11      27.0 x 26.0  44          572          66.7 um2      1.6% of 34,712
=================== ============ ============ =========== ============ ============= ================

The transaction partition is narrow, so three columns cover it and its share stays under 1%. The top's rows lie in
the central column and in the channels, and a channel between grid lines takes a group on each side of them, so
the top carries more than 1%.

=================== =========== ============== ===============================
Level               Groups      Pitch (max)    Reach, planned and measured
=================== =========== ============== ===============================
``lock_bank``       31          28 um          32 um, 28.2 um
``txn_table``       14          28 um          32 um, 30.3 um
``lock_tile`` own   44          28 um          32 um, 26.5 um
=================== =========== ============== ===============================

The planned count, pitch and reach of each level are ``SPARE_GROUPS``, ``SPARE_PITCH`` and ``SPARE_REACH`` in its
flow settings, which the flow and the spare check (Project checks, section Checks) read. The flow stops if it
places another number of groups. The measured reach is that of the spare check on the same build. The spare area
is 0.2 points of utilization in a bank and in the transaction partition.

Spares in the flow
^^^^^^^^^^^^^^^^^^

The groups are created right after global placement, so legalization places them with the rest. Every input of a
group, the flop's clock, data and scan pins included, is on the group's own tie cell, and every output is open.
The gates, the tie cell and the tie net are marked dont_touch, so repair neither sizes, buffers nor removes them.
The tie repair leaves each group's tie cell with its 27 loads, as it does for any tie that may not be touched.

The spare flop is not marked dont_touch, because the tree builder stops on a flop that it may not touch. Nothing
removes it, since it has no path and no load, and on the recorded build every stage's DEF held every group whole.
It stays off the scan chains, and the floorplan check accepts a flop off the chains only with its scan pins on a
tie cell. Its clock pin is held low, so it is no sink of the clock tree now. A change that uses it connects its clock pin to the nearest leaf net of the clock tree, and the
skew of that pin is then read in sign-off with the rest. Such a flop is not scanned unless the change also
stitches it into a chain.

Floorplan
---------

Two banks sit on each side of the central column, the west pair in R0 and the east pair mirrored (MY), so the inner
edge of every bank faces the column. The central column holds the top's network logic at its south end, under the
transaction partition. The top's relay registers stand in front of each bank's port pins, so all four banks see
the same wire at their boundary.

The top's arrangement in the column is decided by fences for its global placement, not left to the placer. Each bank
lane, the switch queue and relay of one bank, stands in the corner of the column nearest that bank's request pins
and the transaction partition's event port for it: the lanes of the north banks share the lower part of the
column's north end, one half each, and those of the south banks stand in the upper part of its south end beside
the transaction partition. The request ingress and the response lanes fill the south end between those lanes and
the network ports, above the response pin band; the ring node, the status counters and the configuration fill the
north end above its lanes. Only the hashed request words, two of 126 bits, cross the transaction partition to the
north lanes. An unnamed cell of synthesis joins the fence where most of the cells on its nets stand. The fences
hold for global placement alone and are taken off before repair and legalization, so buffers and sizing are free.
Without them the placer chose anew with each netlist which lanes went north, and a lane that stood across the
column from its bank carried its words through the channel beside the transaction partition, which overflowed
(runs, Tile placement after the ID register).

The partitions own M1 to M6. Their abstracts close those layers over the whole outline, pins apart, so the top
routes only in the channels and on M7 over the partitions, and a top wire never runs beside a partition wire that
the partition's own extraction did not see. Each bank's relays stand in the central column just beyond the side
channel, and the strips of the column in line with the side channels hold no cells, so the nets between the north
and south halves of the tile cross the transaction partition on M7. The transaction partition takes each bank's
events at the end of its side edge that faces that bank's relays (runs/tile_channel_routing.rst).

In a bank the macros stand in 9 columns of 4. The two macros of one head share a column, eight columns hold the 16
heads, and the column nearest the inner edge holds the waiter nodes with its pins toward the logic. The plan had the
head columns back to back with a strip after each pair. At the synthesized cell area that arrangement cannot reach
62%, so the head columns stand face to face in pairs around a shared strip, and the outermost column turns its back
to the core edge. Every pin edge still faces a strip or the inner logic, and none faces the core edge. The bank's
signal pins are on M4 on the inner edge, because M6 carries the supply straps and pins. Each macro's slice of the line and write registers is
placed in the strip at its pins. The candidate register, the resolve logic, the queues and the event register take
the inner 70 um. The columns sit flush with the north or south core edge, and every row segment is at least 15 um
long so that it takes a tap.

Clocking
--------

One trunk runs from ``clk`` at the south edge up the central column to the five partition clock pins, each on the
edge facing the column.

The plan had every register's clock arrive between 560 and 640 ps after the edge at the ``clk`` pin, with the top's
tree reaching each partition pin at about 300 ps and each partition's own tree adding about 300 ps. The trees came
out shorter. On M5 and above with BUFx12 cells, the top's tree reaches the bank pins at 227 to 249 ps at SS and a
bank's own tree adds about 240 ps, so the registers' late arrivals lie between about 490 and 565 ps at SS (the
measured figures of each run are in Budget table, section Clock latency, and Project checks, section Clock window).
We restate the window from that measurement and do not build the trees out to the planned one. Delay added only to
reach 560 ps would add clock power and, through the 5% derate on every cell and wire of the tree, about 4 ps of
pessimism to every port path, which has no common clock path to credit. The specification's limits stay: insertion
at most 650 ps and skew at most 120 ps, measured flat.

The bank constraint set assumes a source latency of 300 ps at the bank's clock pin in all four placements, and it
stays so, since the rebudget was made once. Its port budgets count from the mean arrival at the bank's registers,
so the assumed latency drops out of them except through the derate on it, where 300 ps is the pessimistic side of
the measured 227 to 249 ps. The network port registers sit at the south end, close to the mean arrival, because the
port budgets are counted from it.

The two clocks meet only in the ring node's handshake, where the data is held stable while the request and
acknowledge pass their synchronizers. Those paths are bounded by a maximum delay in the constraints, each with its
reason, rather than cut.

Timing budgets
--------------

================== ========= ================ ================ =================================================
Interface          Period    Outside          Inside           Note
================== ========= ================ ================ =================================================
network, in        0.952 ns  620 ps           332 ps           303 ps after 29 ps of setup uncertainty
network, out       0.952 ns  620 ps           332 ps           from the output slots through a 2:1 multiplexer
ring, in and out   5.0 ns    2.0 ns           3.0 ns
bank inputs        0.952 ns  620 ps (65%)     332 ps (35%)     rebudgeted from 571 ps, see below
bank outputs       0.952 ns  666 ps (70%)     286 ps (30%)     held 20 ps past the reference
partition inputs   0.952 ns  571 ps (60%)     381 ps (40%)     transaction partition
partition outputs  0.952 ns  666 ps (70%)     286 ps (30%)     transaction partition
scan, ``shift``    10 ns     4.0 ns           6.0 ns
================== ========= ================ ================ =================================================

The network's 620 ps (65% of the period) is counted against the mean clock arrival at the tile's registers, so the
clock insertion delay does not eat into the time left inside. One bank constraint set (clocks, assumed clock latency,
port budgets) serves all four placements unchanged. After the first flat timing with extracted parasitics across both
levels, we rebudget the bank set once from the worst of the four placements and close again. The transaction
partition gets its own set. SLVT cells stay under 25% at every level.

The rebudget was made from the flat timing of the first routed tile (Bank port budgets in the flat tile). The
tile's request and policy paths reached the bank up to 583 ps after the reference in ``u_bank_sw``, against the
571 ps promised, and a tile register in ``u_bank_nw`` needed ``evt_data`` held until 13 ps against 8 ps. Bank
inputs now get 620 ps outside, which leaves 303 ps after uncertainty for a path that goes straight to a register,
and bank outputs hold 20 ps longer.

Power
-----

=========== ================================================================ =============
Level       Grid                                                             IR-drop share
=========== ================================================================ =============
partitions  M1 and M2 rails, M5 and M6 straps over the macros, supply pins    0.8%
            on M6
top         M7 straps, M8 and M9 mesh, bumps on a 50 um pitch                 2.2%
=========== ================================================================ =============

The drops of the two levels add, so the specification's 3% static IR-drop limit is split as 0.8% in each partition
and 2.2% at the top. At the 0.7 V typical supply that is about 5.6 mV and 15.4 mV. Each bump feeds the M9 straps over
its whole pad, not at one point.

The power grid stage draws M8 and M9 straps on a 25 um pitch for each rail. Once the tile is routed, the mesh is
filled in with M8 straps halfway between them and M9 straps that give each rail three straps in every 25 um, so a
bump's 16 um pad lands on two straps of its rail. M8 and M9 carry no signals, so this moves no cell or wire. Drawn at
the power grid stage instead, the extra vias to M7 changed the placement and the global route of the top
(runs/tile_power.rst).

Each SRAM is counted at the specification's estimate of 1.2 mW, which gives 33.6 mW a bank, 9.6 mW in the
transaction partition and 144 mW in the tile. The kit's view also charges 1.345 pJ on every edge of each of its two
clock pins, about 5.6 mW a macro at 1.05 GHz. The power runs therefore read a run-time copy of the view without that
table (``scripts/macro_power_view.py``), and the macro clocks are gated by their enables behind the wrapper.

Scan
----

Flops are swapped to scan flops after the floorplan and stitched by location after a first global placement: in a
serpentine over bands 5 um tall, from the south edge up, cut into chains of equal length. Clock gates have their
test enable tied to ``scan_en``. Up to release 1.2 the order was sorted the wrong way round, by position along the
band first, so every chain ran up and down the whole height of its level; ordered by band, the tile's global route
uses about half the wire and the bank's a fifth less (runs, Tile placement after the ID register).

=============== ====== =====================================================================
Level           Chains Content
=============== ====== =====================================================================
bank            4      the bank's own flops
transaction     4      the partition's own flops
tile            8      the 20 partition chains and the top's core flops
ring domain     1      the ring node's flops, on ``scan_ring_in`` and ``scan_ring_out``
=============== ====== =====================================================================

Chains 0 to 3 of the tile pass one chain each of the two west banks, and chains 4 to 7 one chain each of the two east
banks and of the transaction partition. The top's flops are shared out to even the lengths. From the flop estimates
above (about 4,700 a bank, 5,200 in the transaction partition and 7,300 in the top, 31,300 in all) a tile chain
is about 3,900 flops long, or 39 us a load at 100 MHz.

Resets
------

The core reset is synchronized once at the top and distributed as a registered synchronous reset into each
partition, so every core flop can be a scan flop. A reset of one domain alone leaves the other running. While the
core is in reset, sweeping its memories or waiting for its configuration, the request lanes are not ready and nothing
is sent. The minimum length of each reset and the port behaviour against the synchronized reset are given in
Interface, section Resets.

Targets
-------

The locked limits hold the period and uncertainty of each clock and mode, the network and ring port budgets, the
scan port budgets in ``shift``, the cell counts (twice each level's estimate), the routing layers (M6 in the
partitions, M7 at the top), the IR-drop shares, the SRAM power and two goals of the testbench
(``bench_requests_per_cycle`` at least 1.98 and ``bench_idle_latency_cycles`` at most 16). Utilization, channel
width, skew, insertion delay and the SLVT share are measured by the project's own scripts. The outline joins the
limits at RTL freeze.

RTL freeze
----------

The RTL is frozen at commit db02268 (the response slots of each lane). From
here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Changes after freeze:

* Release 1.1, response lanes (rtl/top/response_port.sv): the pins' multiplexers take their select from six copies
  of the slot pointer, each serving eight adjacent pins, in place of the one pointer for all 46 pins. Reason: the
  flat timing report of the runs of record of release 1.0, whose 36 setup misses (worst -24.0 ps) were the
  response data outputs, with 68.7 ps of the worst path in the pointer's fanout tree (Flat timing at the network
  ports, closure at the cause, section Where the time goes). The function, the 15-cycle idle latency and the rule
  that ``rspN_ready`` reaches only the pointers and the valid bits, never the data registers' enables, stay; the
  copies change with the pointer and always equal it. The bench, coverage and equivalence of the tile ran
  unchanged and passed, and the tile's mutant bars held (29/30 and 18/20, the same three survivors).
* Release 1.2, ID register and revision ties (rtl/ltm_pkg.sv, rtl/top/revision_ties.sv, rtl/top/ring_node.sv,
  rtl/lock_tile.sv): ring address 0x04 reads the design code 0xB7 over an 8-bit revision. Each revision bit is
  driven by one tie of a pair in the top, a tie-high and a tie-low, and ``ID_REVISION`` in the package selects
  which, so a metal revision changes only that value and the metal of the pairs. Reason: no level had a readable
  revision and no means of changing one in metal, so two metal revisions of the tile could not be told apart by
  software and a metal-only change had nothing to set (Interface specification, Configuration ring). Synthesis
  and the layout flow keep all 16 ties, and each pair abuts in one row beside the gate that reads its bit.

  What ran on the change:

  - The synthesized tile netlist of a3ee601 was proved equal to the RTL (``make equivalence``, the tile's run). A copy
    with bit 0's reader moved to its tie-low failed at ``ring_out_data[0]``.
  - The sign-off command's design check passed. Its bench failed in one run, ``test=ring``, which still reads
    address 0x04 as an unknown address and expects zero, so coverage, mutants and the netlist simulations were
    not judged.
  - ``make gds`` on 42debae rebuilt both partitions (final setup and hold slack +14.8 and +8.2 ps for the
    bank, +40.4 and +13.4 ps for the transaction partition) and stopped at the tile's route gate, with 1,030
    tracks of overflow at the north-west corner of the central column and -61.5 ps of setup after global
    routing. Placed without the pairs, the same netlist had the same slack after the clock tree (-69.9 against
    -69.7 ps), so the new synthesis moved the tile off its closure, not the pairs.
  - In a copy of the flow whose route gate only reported, the tile reached its final stage with no routing
    violation, but with -46.9 ps of setup (request inputs into ``u_ingress.word_seen``) and -5.1 ps of hold,
    against +11.4 and +7.1 ps before the change. On that layout ``make check-revision-ties`` found the 16 ties
    in their pairs with revision 0x01, and its final netlist was proved equal to the RTL (``make
    equivalence-final``, with the partitions' own netlists).

  The tile did not close on that netlist, because the scan stage's order ran every chain up and down the level
  and the top's placement swung with the netlist (runs, Tile placement after the ID register). With the chains
  ordered by band and the top's arrangement fixed by fences (sections Floorplan and Scan), every level was rebuilt
  from this RTL, the flow margins were taken again and the tile rebuilt on them: the tile routes with no marker
  at +2.5 ps setup and +9.8 ps hold in the flow, and flat timing and the budget table pass.
* Configuration transfer (rtl/top/ring_node.sv, rtl/top/core_config.sv, rtl/lock_tile.sv): the ring node keeps a
  written flag for CONTROL and for LANE_ENABLE and sends both flags with the configuration word, which grows from
  5 to 7 bits. The core loads a register only when its flag is set, and loads both on its first capture after a
  core reset. Reason: every transfer carried both registers and the core loaded LANE_ENABLE on every capture, so
  after a ring reset a write of CONTROL handed the core LANE_ENABLE's reset value and opened a disabled lane,
  against the interface specification (Resets: the core runs on its own copies until the next write of
  LANE_ENABLE or the next core reset). The bench run ``ring_rewrite`` failed before the change and passes after it.
* Bank forwarding (rtl/lock_bank.sv, rtl/bank/bank_way_slice.sv): each way slice forwards its write register's
  head to a read that landed on the edge that wrote it, and a request waits a cycle only when the next write goes
  to another bucket (section Bank lock engine). Reason: the issue register waited while any write of its bucket
  was in flight and judged that again every cycle, so a stream of requests to one bucket left the engine in
  threes, 24 responses in 44 cycles and 0.50 requests a cycle on one bucket, against the requirement that a
  request to the bucket just written issues on the next cycle. The bench run ``bucket_stream`` failed before the
  change and passes after it (24 responses in 24 cycles, 1,000 requests in 1,000 cycles).
* Design assertions (rtl/bank/bank_walk.sv, rtl/lock_bank.sv, rtl/bank/bank_request_queue.sv,
  rtl/bank/bank_free_nodes.sv, rtl/top/response_port.sv, rtl/top/switch_queue.sv): the walk never reads a node
  being written, a walk holds the resolve stage alone, the request queue never holds more than its depth, the
  free-node map is never taken from while a node is released, the partition never sends into a full response
  queue, and no credit returns while the credits are full and nothing is sent. Each is judged once its module's
  reset has held for five edges in a row, which only a real reset reaches, since a simulation may start in any
  state. Reason: these invariants had no check after reset, and the walk relies on the first in place of a
  fall-back. Synthesis leaves the assertions and their counters out, so the netlists are unchanged.
  ``make check-assertions-selftest`` forces each one's bad state once and must see it fire.

At freeze the utilization targets give these outlines, from the synthesized area of each level with its
growth, the macro rows and the 12 um channels:

================== ===================== ==============================================================
Level              Outline               Derived from
================== ===================== ==============================================================
lock_bank          177.930 x 137.430 um  cell and macro area at 62%, nine macro columns of four
txn_table          79.110 x 130.680 um   the central column between the channels, 64% with the measured growth
lock_tile          458.298 x 286.470 um  two banks and a 12 um channel high, 1.600 : 1
================== ===================== ==============================================================

The tile's outline is the one to join the locked limits. The locked limits now bound each level's die area by these
outlines, the transaction partition's at 79.110 x 135.000 um. That partition's outline was first set by a stack of
four macro rows, one pair to a row, which left it at 61.3% once routed. Its pairs now stand two to a row, back to
back, in a band at mid-height, so its height follows from its area at 64% with the measured growth of 1.10 from the
scan netlist to routing. The 4.3 um of height that this frees in the central column goes to the top's logic.
