Integration notes
=================

The lock-table tile (``lock_tile``) is a hard block in ASAP7 of 458.298 x 286.470 um. The accelerator carries four
of them, each owning a quarter of the lock keys. A tile connects to the chip through two request and two response
lanes of the network at its south edge, a configuration ring at its west edge, two clocks, two resets, the scan
ports and a power mesh on M8 and M9. Inside it, four copies of the bank partition (``lock_bank``, the east pair
mirrored) and the transaction partition (``txn_table``) are placed as hard blocks.

The figures in these notes come from two runs, named with each figure:

* the build of release candidate 1.1, commit eae7f9d, with ``make handoff`` run on the build in which its layout was
  made, and again with the same figures on the build of ``make signoff`` in a clean checkout of release 1.1,
  commit a2a8948 (run record Hand-off views of release candidate 1.1), and
* the sign-off runs of ``make signoff`` on clean checkouts of eae7f9d and a2a8948, whose layouts are the same (run
  record Sign-off runs).

The README gives the sign-off state of each level and of flat timing across the levels.

Outline and pins
----------------

The outline is 458.298 x 286.470 um (1.600 : 1) in the build of record, the same in the DEF and in the hand-off LEF.
The partitions' outlines are 177.930 x 137.430 um for a bank and 79.110 x 130.680 um for the transaction partition,
derived for 64% utilization. The banks stand in the four corners, and the transaction partition is placed with its
lower left corner at (189.648, 77.760) um, in the central column between them. The signals, word formats and
transfer rules are given in Interface, section Ports and section Words.

In the build of record the pins are placed as follows.

================================================================ ===== ====== ===== ========================
Pins                                                             Count Edge   Layer Span (um)
================================================================ ===== ====== ===== ========================
``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``                   392   south  M5    x = 185.820 to 272.412
``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``,               19    south  M5    within the same span
``scan_out[7:0]``
``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,     38    west   M4    y = 140.124 to 147.228
``scan_ring_in``, ``scan_ring_out``
``VDD``, ``VSS``                                                       top    M9    straps over the whole tile
================================================================ ===== ====== ===== ========================

Most pins sit four tracks (0.192 um) apart, and 24 pairs on the south edge two tracks apart. The south pins of
all groups are interleaved across the span, so the position of each pin must be taken from the hand-off LEF.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loading 5 fF.

Routing at the partitions' boundary
-----------------------------------

Chip assembly sees each partition closed on M1 to M6 over its whole outline. The partitions' abstracts obstruct
those layers from edge to edge, and their edge pins are reached from outside the outline. The tile's own wires use
M2 to M7 only in the channels and in the central column, and only M7 over the partitions, where they share the
layer with the M7 supply straps. M8 and M9 carry the supply mesh alone.

============================== =========================================== ============
Region                         Extent (um)                                 Width (um)
============================== =========================================== ============
bank channels, west and east   y = 137.430 to 149.040                      11.61
side channels of the column    x = 177.930 to 189.648 and 268.758 to       11.72
                               280.368, beside the transaction partition
central column                 x = 177.930 to 280.368, above and below     102.44
                               the transaction partition
============================== =========================================== ============

The transaction partition's register files stand in pairs, two to a row, in a band at mid-height, and its event
pins sit at the ends of its side edges, 2 um short of the corners, nearest to the banks' relay cells above and
below it.

Clocks
------

============ ========== ============ =====================================================================
Clock        ``func``   ``shift``    Use
============ ========== ============ =====================================================================
``clk``      1.05 GHz   100 MHz      core: network ports, engines, transaction partition
``ring_clk`` 200 MHz    100 MHz      configuration ring node
============ ========== ============ =====================================================================

The two clocks are asynchronous. ``clk`` must run at least twice as fast as ``ring_clk``. They meet only in the ring
node's handshake, which the tile's own constraints bound. ``ring_clk`` may stop once STATUS shows that the
configuration has arrived.

The port budgets of both clocks count from the mean clock arrival at the tile's own registers, measured from the
edge at the tile's clock pin. The build of record gives these arrivals, as the hand-off's constraint generator
reports them. The early and late values are those of the register nearest the mean, whose clock path the timer
derates by 5% either way, and the sign-off counts its budgets from them.

============ ====== ========== =========== ===========
Clock        Corner Mean (ps)  Early (ps)  Late (ps)
============ ====== ========== =========== ===========
``clk``      SS     559.6      522.9       596.2
``clk``      TT     395.1      370.0       420.2
``clk``      FF     300.9      281.9       319.9
``ring_clk`` SS     298.6      279.0       318.3
``ring_clk`` TT     213.0      199.0       227.0
``ring_clk`` FF     164.0      153.3       174.7
============ ====== ========== =========== ===========

The arrivals are the same in ``func`` and ``shift``.

Network ports
-------------

The network budgets are 620 ps each way, for inputs and outputs alike, in a period of 952 ps. They count from the
mean clock arrival above, not from the edge at the ``clk`` pin.

* The network's last register before the tile and its first register after it must be clocked at the tile's mean
  arrival of ``clk``, which is 559.6 ps at SS, 395.1 ps at TT and 300.9 ps at FF after the edge at the tile's
  ``clk`` pin in the build of record.
* An input may reach its tile pin at most 620 ps after that arrival, and must not change before it (minimum
  delay 0).
* An output leaves the tile in time for the network to have 620 ps from the tile pin to its first register, setup
  included, counted from the same arrival.

A network register clocked later or earlier than the mean by some amount takes that amount from the network's
share of the budget, on setup or on hold depending on the direction. The chip's clock tree must therefore deliver
``clk`` to the network registers next to each tile at that tile's mean arrival, at every corner.

Configuration ring
------------------

The ring is a daisy chain through every tile's ring node. It carries frames of two 16-bit words, a header marked by
``ring_in_frame`` and a data word, and each node passes every word to its output one ``ring_clk`` cycle later. The
header format, the hop count and the registers are given in Interface, section Configuration ring.

The ring ports are budgeted at 2.0 ns each way in the 5.0 ns period. As for the network, the budgets count from the
mean arrival of ``ring_clk`` at the ring node's registers (298.6 ps at SS in the build of record), and the
neighbouring nodes' registers are assumed clocked at that arrival. The skew of ``ring_clk`` between neighbouring
tiles counts against the 2.0 ns.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized in its own domain, and its clock must
run while it is held.

=============== ======================= ========================================================================
Reset           Minimum length          Effect
=============== ======================= ========================================================================
``rst_n``       8 ``clk`` cycles        empties every queue and pipeline, then sweeps the lock table and the
                                        transaction table (128 cycles after the reset ends)
``ring_rst_n``  4 ``ring_clk`` cycles   the ring node passes no word and its registers return to reset values,
                                        while the core keeps its configuration
=============== ======================= ========================================================================

The lengths are those of Interface, section Resets. A reset of one domain alone leaves the other running. Requests
in flight when ``rst_n`` falls are lost and get no response. From the synchronized core reset until the sweep has
ended and the configuration has arrived, ``req0_ready`` and ``req1_ready`` are low and nothing is sent. The
constraints bound each reset pin to one period of the clock that samples it and check no hold on it.

Configuration after power-up
----------------------------

The policy and the tile number (register CONTROL) are taken by the core only after a core reset, until the first
request is accepted. We configure the tile in this order:

#. Bring up the supplies, start ``clk`` and ``ring_clk``, and hold both resets low for at least their minimum
   lengths.
#. Release ``ring_rst_n``.
#. Write CONTROL (policy and tile number) and LANE_ENABLE over the ring.
#. Release ``rst_n``. The core sweeps its memories and asks the ring node for the configuration, and the ring node
   sends every register.
#. Read STATUS over the ring until bits 0 (configuration arrived) and 1 (sweeps done) are set. The request lanes
   are then ready.

A change of CONTROL after the first request has been accepted takes effect only after another core reset. A core reset
alone never comes back on reset values, since the ring node sends its registers again each time.

Scan
----

In ``shift`` every clock runs at 10 ns (100 MHz) and ``scan_en`` is held at 1. The scan ports are budgeted at 4.0 ns
each way in that mode, from the same mean arrivals. Clock gates have their test enable tied to ``scan_en``.

========================================== ====== ==================================================================
Chains                                     Count  Length in the build of record (flops)
========================================== ====== ==================================================================
``scan_in[7:0]`` to ``scan_out[7:0]``      8      3,926 on chains 0 to 6 and 3,927 on chain 7, counted through the
                                                  partitions (1,195 or 1,194 on a bank chain, 1,290 on a
                                                  transaction partition chain)
``scan_ring_in`` to ``scan_ring_out``      1      277, the ring node's flops
========================================== ====== ==================================================================

Chains 0 to 3 pass one chain each of the two west banks, and chains 4 to 7 one chain each of the two east banks and
of the transaction partition. A load of 3,927 flops takes 39.27 us at 100 MHz.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps. The upper mesh of the build of record is as follows.

===== ============================================ =================================================
Layer Straps                                       Note
===== ============================================ =================================================
M7    0.544 um wide, 10.8 um pitch                 join the partitions' M6 supply pins
M8    1.6 um wide, 25 um pitch, and one more       the extra straps are added after routing
      halfway between each pair
M9    1.6 um wide on a 6.25 um pitch, three per    126 ``VDD`` and 130 ``VSS`` straps
      rail in every 25 um
===== ============================================ =================================================

The chip feeds each rail from bumps on a 50 um grid of its own, with 16 um pads. Each pad covers two M9 straps of
its rail and feeds each at three points along it, to avoid concentrating the current at one point. In the
build of record these positions give the following feeds.

===== ==================== ================ ===== ===========
Rail  Columns (x, um)      Rows (y, um)     Bumps Feed points
===== ==================== ================ ===== ===========
VDD   33.2 to 433.2        25 to 275        54    324
VSS   55.0 to 405.0        50 to 250        40    240
===== ==================== ================ ===== ===========

Each rail carries about 406 mA: the tile's whole sign-off run in ``make signoff`` on a clean checkout of a2a8948
(release 1.1) gives 284.4 mW with its partitions, at 0.7 V. That is about 7.5 mA a ``VDD`` bump and 10.2 mA a
``VSS`` bump. The IR-drop run's own current was not read.

The specification's 3% static IR-drop limit is counted from the tile's M9 pins down to the cells, so the drop in
the chip's bumps and package is outside it. The drops of the two levels add, and each has its share.

============ ===================================================== ====== ==================================
Level        Grid                                                  Share  make signoff, a2a8948
============ ===================================================== ====== ==================================
top          M7 straps, M8 and M9 mesh                             2.2%   1.27% ``VDD``, 1.86% ``VSS``
bank         M1 and M2 rails, M5 and M6 straps, supply pins on M6  0.8%   0.45% on both
transaction  M1 and M2 rails, M5 and M6 straps, supply pins on M6  0.8%   0.46% ``VDD``, 0.41% ``VSS``
============ ===================================================== ====== ==================================

The 152 register-file macros are counted at the specification's estimate of 1.2 mW each. This figure rests on a
typical-only view and is an estimate.

Spare cells
-----------

From release 1.2 on, every level carries groups of spare cells, for changes made in metal alone. They are not in the
hand-off views of release 1.1. Each group holds two NAND2x1, two NOR2x1, two INVx2, an
AOI21x1, an OAI21x1, an AO22x1 (with an inverter, the 2:1 multiplexer that the kit lacks), an XOR2x1, a BUFx4 and
an SDFHx1, all RVT, and one TIELOx1 that holds every input of the group low. Every output is open. The groups
stand on a grid of 28 um or finer over each level's rows, so that every standard cell lies within 32 um
(Manhattan) of a group's centre (Lock-table tile plan, section Spare cells).

=================== ====== =========== ========== ==============================================
Level               Groups Spare cells Spare area Where
=================== ====== =========== ========== ==============================================
``lock_bank``       31     403         47.0 um2   7 x 5 grid over the bank's rows, in each copy
``txn_table``       14     182         21.2 um2   3 x 5 grid over the partition's rows
``lock_tile`` own   44     572         66.7 um2   17 x 11 grid, in the central column and channels
=================== ====== =========== ========== ==============================================

An instance is named ``spare_ROW_COLUMN_CELL`` after its grid cell, for example ``spare_10_8_inv_0``. The gates
and tie cells are marked dont_touch in each level's database. The spare flop is not, because the tree builder
stops on a flop that it may not touch. Its clock, data and scan pins are on the group's tie cell, and it is on
no scan chain. A change that uses it connects its clock pin to the nearest leaf net of the clock tree, whose
skew the change's sign-off then reads. The spare cells are part of each level's final netlist and GDS, and the
equivalence checks see them as logic without outputs.

Revision
--------

Release 1.2 adds the read-only register ID at ring address 0x04 (Lock-table tile interface specification,
Configuration ring). It reads ``{design code, revision}``: the design code 0xB7 is ordinary logic, and the revision
0x01 of release 1.2 comes from eight pairs of tie cells in the top, ``u_revision.u_tie_high_N`` and
``u_revision.u_tie_low_N`` for bit N, a TIEHIx1 and a TIELOx1 abutting in one row. Only one tie of each pair
drives the bit's net; the other's output is open. The RTL constant ``ID_REVISION`` in the package names which tie
is connected, and the reference model reads the same constant.

A metal-only change at any level, a partition's included, also sets a new revision: the bit's net moves from one
tie of its pair to the other on the metal and via layers alone, and ``ID_REVISION`` changes to match, so that the
RTL, the model and equivalence follow the part. The tie cells are dont_touch from synthesis on, each pair is placed
beside the logic that reads its bit and locked there, and the project's tie check
(``make check-revision-ties``) requires all 16 ties, each pair abutting, and each bit on the tie that
``ID_REVISION`` names. In the candidate of release 1.2 the pairs stand in the north end of the central column,
near the ring node, at x 191 to 211 um and y 262 to 269 um.

``make eco-metal`` is the metal-only ECO stage of the tile: it reads the routed tile, moves revision bits between
their ties and brings spare cells onto nets as ``flow/settings/lock_tile_eco.tcl`` says, reroutes only the nets
that it changes and writes every output into ``build/lock_tile_eco``, with the RTL package of the new revision and
its synthesized netlist. Its sign-off configuration is ``signoff/lock_tile_eco.toml``, whose frozen check keeps
the base layers, the pins, the outline and the placement of the routed tile. The stage is not part of the
release flow (runs, Metal-only ECO rehearsal).

Hand-off views
--------------

``make handoff`` takes the layout databases in ``build/`` as they stand and writes the views into
``build/handoff`` with a SHA-256 manifest. It never builds a layout, and it fails on a missing database. The
tile's own LEF and timing views are written where they are missing, one corner a session, from the constraints
without the driving cell.

=============== =========================================== ====================================================
View            Files                                       Content
=============== =========================================== ====================================================
GDS             ``gds/lock_tile.gds``                       the tile with both partitions merged
LEF             ``lef/LEVEL.lef``                           the tile and both partitions, the partitions closed
                                                            on M1 to M6 over their outline
Liberty         ``lib/LEVEL_ss.lib``, ``_tt``, ``_ff``      the tile and both partitions at SS (0.63 V, 100 C),
                                                            TT and FF
netlist         ``netlist/LEVEL.v``                         final netlist of each level, with scan
SPEF            ``spef/LEVEL.spef``                         each level's own nets (the kit has one RC set)
SDC             ``sdc/LEVEL.MODE.CORNER.sdc``               plain constraints of each level, mode and corner
budget table    ``budget_table.rst``                        each bank port's budget against its flat arrival and
                                                            required time in all four placements
=============== =========================================== ====================================================

The constraint sets in ``constraints/`` read a procedure file of the sign-off installation and the flow's variables,
so ``scripts/handoff_sdc.tcl`` writes the plain copies. It reads each set on the routed level as the sign-off does
and writes every command with plain names and numbers. It adds the mean arrival at that corner to every port delay,
less any source latency, which the timer adds itself. The file says in comments how each delay was made and what
early and late arrival the sign-off counted from. One bank set serves all four placements, with the top's tree taken
as 300 ps of source latency at each of them.

Each view is read back once by the kind of tool that will consume it, and any fault fails the target.

=============== ======================================== ==========================================================
View            Read by                                  Held to
=============== ======================================== ==========================================================
LEF, Liberty    a timing session at each corner, with    no message while reading, one instance of each block
                the tile's and both partitions' views    linked, the same signal pins in LEF and Liberty, an arc on
                                                         every pin but the reserved bits, clock-to-output arcs
                                                         slower at SS than at TT and at TT than at FF
SDC             ``read_sdc`` on the final netlist of     no message while reading, and worst port slacks no lower
                the level with the hand-off Liberty and  than under the committed set less 15 ps of the timer's
                SPEF                                     reconvergence credit, and no higher than the spread of
                                                         the reference register's early and late arrival
GDS             KLayout                                  one top cell ``lock_tile``, bounding box within 0.05 um
                                                         of the LEF outline, four banks (two mirrored) and one
                                                         transaction partition placed inside it
=============== ======================================== ==========================================================

``make handoff-selftest`` shows each read-back failing on one bad input: a truncated tile LEF, a fast view with
the slow delays, a GDS whose top cell has another name, and constraint files with an unmatched port, an unknown
command and a missing output budget.

On the build of record every read-back passed, and so did the self-test (run record Hand-off views of release
candidate 1.1). The GDS's bounding box reaches 0.023 um below the outline and 0.023 um above it, as far as the
partitions' obstructions on M5 reach past their own outlines. The plain constraints timed the ports from 11.5 ps
lower to 36.6 ps higher than the committed ones, the lower figures where the timer credits the reference
register's common clock path. In the generator's session the tile's worst output has +56.6 ps under the committed
constraints at SS and its worst input +13.1 ps.

The following was not checked by ``make handoff``:

* DRC and LVS of the GDS, which are the sign-off's (run record Sign-off runs).
* The plain constraint files by any reader but the target's own sessions.
* The pin shapes of the LEF against those of the GDS. Only the outline and the placements were compared.
* The Liberty views against flat timing of the tile with its partitions.
* The netlists and SPEF beyond linking them and reading them for the constraint check.
* The budget table, which is copied as committed.

What chip assembly must check again
-----------------------------------

* The tile beside its neighbours: spacing and density at the shared edges, including the shapes that reach up to
  0.023 um past the outline, and the chip's M8 and M9 mesh and bumps against the tile's straps.
* The network's registers next to each tile: their ``clk`` arrival against the tile's mean arrival at every corner,
  with the network paths timed to the 620 ps budgets.
* The ring's next node: the ``ring_clk`` skew between neighbouring tiles against the 2.0 ns budgets, and the hold
  of each hop.
* The static IR drop from the bumps through the package to the tile's M9 pins, which is outside the tile's 3%.

Sign-off status
---------------

The sign-off state of each level, with the runs behind it, is in the README and runs/.
