Integration notes
=================

The lock-table tile (``lock_tile``) is a hard block in ASAP7, planned at about 491 x 306 um. The accelerator
carries four of them, each owning a quarter of the lock keys. A tile connects to the chip through two request and two
response lanes of the network at its south edge, a configuration ring at its west edge, two clocks, two resets, the
scan ports and a power mesh on M9.

The design has not been signed off yet, and no figure in these notes is measured. The figures are planned or derived
in Lock-table tile plan, and the measured ones will come from the sign-off runs of each level.

Ports
-----

The signals, word formats and transfer rules are given in Interface, section Ports and section Words. The pins are
placed as follows.

=========================================================== ===== =============================== ==============
Pins                                                        Count Edge                            Clock
=========================================================== ===== =============================== ==============
``req0_*``, ``req1_*`` (``valid``, ``ready``, ``data``)     260   south, central column           ``clk``
``rsp0_*``, ``rsp1_*`` (``valid``, ``ready``, ``data``)     132   south, central column           ``clk``
``clk``                                                     1     south, central column
``rst_n``                                                   1     south, beside the network pins  asynchronous
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``            17    south, beside the network pins  ``clk``, shift
``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*`` 36    west, mid-height
``scan_ring_in``, ``scan_ring_out``                         2     west, beside the ring pins      ``ring_clk``
``VDD``, ``VSS``                                                  M9 straps over the whole tile
=========================================================== ===== =============================== ==============

The network pins sit at four M5 tracks each. The edges of ``rst_n`` and the scan pins are planned and not yet fixed
by a run. The exact positions are those of the hand-off LEF.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loading 5 fF.

Clocks
------

============ ========== ============ =====================================================================
Clock        ``func``   ``shift``    Use
============ ========== ============ =====================================================================
``clk``      1.05 GHz   100 MHz      core: network ports, engines, transaction partition
``ring_clk`` 200 MHz    100 MHz      configuration ring node
============ ========== ============ =====================================================================

The two clocks are asynchronous, and the chip needs no phase or frequency relation between them. They meet only in
the ring node's handshake, which the tile's own constraints bound. Inside the tile, every register's clock is planned
to arrive between 560 and 640 ps after the edge at the ``clk`` pin, so the mean arrival is planned at about 600 ps.

Network ports
-------------

The network budgets are 620 ps each way, for inputs and outputs alike, in a period of 952 ps. They count from the
mean clock arrival at the tile's registers, not from the edge at the ``clk`` pin.

* The network's last register before the tile and its first register after it are assumed clocked at the tile's
  mean clock arrival.
* An input may reach its tile pin at most 620 ps after that edge, and must not change before it (minimum delay 0).
* An output leaves the tile in time for the network to have 620 ps from the tile pin to its first register, setup
  included, counted from the same edge.

The chip's clock tree must therefore deliver the clock to the network's registers next to each tile at the tile's
mean arrival. The planned arrival was about 600 ps. The flat timing of the routed tile (Project checks, run D)
measured a mean register arrival of about 500 ps at SS and 285 ps at FF, from the tile's ``clk`` pin.

Configuration ring
------------------

The ring is a daisy chain through every tile's ring node. It carries frames of two 16-bit words, a header marked by
``ring_in_frame`` and a data word, and each node passes every word to its output one ``ring_clk`` cycle later. The
header format, the hop count and the registers are given in Interface, section Configuration ring.

``ring_clk`` runs at 200 MHz, asynchronous to ``clk``. The ring ports are budgeted at 2.0 ns each way in the 5.0 ns
period. As for the network, the budgets count from the mean arrival of ``ring_clk`` at the ring node's registers,
and the neighbouring nodes' registers are assumed clocked at that arrival. The margin is wide at this period, but the
skew of ``ring_clk`` between neighbouring tiles counts against the 2.0 ns.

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
ended and the configuration has arrived, ``req0_ready`` and ``req1_ready`` are low and nothing is sent.

Configuration after power-up
----------------------------

The policy and the tile number (register CONTROL) are taken by the core only after a core reset. We configure the
tile in this order:

#. Bring up the supplies, start ``clk`` and ``ring_clk``, and hold both resets low for at least their minimum
   lengths.
#. Release ``ring_rst_n``.
#. Write CONTROL (policy and tile number) and LANE_ENABLE over the ring.
#. Release ``rst_n``. The core sweeps its memories and asks the ring node for the configuration, and the ring node
   sends every register.
#. Read STATUS over the ring until bits 0 (configuration arrived) and 1 (sweeps done) are set. The request lanes
   are then ready.

A later change of CONTROL takes effect only after another core reset. A core reset alone never comes back on reset
values, since the ring node sends its registers again each time.

Hand-off views
--------------

``make handoff`` builds the following views from a clean checkout into ``build/handoff``, with a SHA-256 manifest.

========================== =============================================================================
View                       Content
========================== =============================================================================
GDS                        the tile with both partitions merged
LEF                        the tile's abstract, with pins and supply straps
Liberty                    the tile at SS (0.63 V, 100 C), TT and FF
netlist                    the tile and both partitions, with scan
SPEF                       the tile and both partitions, one file a level (the kit has one RC set)
SDC                        one set per mode, ``func`` and ``shift``, including the network port condition
partition abstracts        LEF and Liberty of ``lock_bank`` and ``txn_table``
budget table               each bank port's budget against its flat arrival and required time in all four
                           placements, before and after the rebudget
========================== =============================================================================

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps. The chip feeds them from bumps on a 50 um pitch, each bump over its
whole pad, to avoid concentrating the current at one point. Sign-off placed the bumps as below, and a 16 um pad there
covers two M9 straps of its rail.

===== ==================== ================ =====
Rail  Columns (x, um)      Rows (y, um)     Bumps
===== ==================== ================ =====
VDD   33.2 to 433.2        25 to 275        54
VSS   55.0 to 405.0        50 to 250        40
===== ==================== ================ =====

============ ===================================================== ==============
Level        Grid                                                  IR-drop share
============ ===================================================== ==============
top          M7 straps, M8 and M9 mesh                             2.2%
partitions   M1 and M2 rails, M5 and M6 straps, supply pins on M6  0.8%
============ ===================================================== ==============

The 3% static IR-drop limit is counted from the tile's M9 pins down to the cells, so the drop in the chip's bumps and
package is outside it. The 120 SRAM macros are counted at the specification's estimate of 1.2 mW each (144 mW in the
tile). This figure rests on a typical-only view and is an estimate.

Scan
----

================================================ ====== ===========================================================
Chains                                           Count  Content
================================================ ====== ===========================================================
``scan_in[7:0]`` to ``scan_out[7:0]``            8      the partition chains (4 a bank, 4 in the transaction
                                                        partition) and the top's core flops
``scan_ring_in`` to ``scan_ring_out``            1      the ring node's flops
================================================ ====== ===========================================================

In ``shift`` every clock runs at 10 ns (100 MHz) and ``scan_en`` is held at 1. The scan ports are budgeted at 4.0 ns
each way in that mode. Clock gates have their test enable tied to ``scan_en``. Each of the eight core chains holds
3,922 to 3,925 flops, counted through the partitions (1,194 or 1,195 on a bank chain, 1,290 on a transaction
partition chain), and the ring chain holds 277.

Sign-off status
---------------

The sign-off state of each level, with the runs behind it, is in the README and runs/.
