Spare cells at every level
==========================

We built every level with the spare groups of the plan (Lock-table tile plan, section Spare cells) from commit
9e7eab6, on 2026-12-24: the partitions from synthesis to GDS and views between 15:00 and 15:04 UTC, the tile
from 15:10 UTC. Synthesis gave the same netlists as the build of release 1.1. The partitions close with their
spares. The tile first stopped at its route gate, because the partitions' new layouts had moved it, and it
reached GDS once its flow margins were taken again (commit b5b3a48, built from 15:40 UTC).

Partitions
----------

Every group stood in every stage's DEF from placement to the final one (403 spare cells and 31 tie nets in the
bank, 182 and 14 in the transaction partition). The tie repair left each group's tie cell with its 27 loads.

=================== =============== ============== ===================== ======================================
Level               Groups, cells   Spare area     Routed utilization    Final stage, setup / hold (release)
=================== =============== ============== ===================== ======================================
``lock_bank``       31, 403         47.0 um2       61.7% (61.6%)         +2.0 / +9.8 ps (+14.8 / +8.2)
``txn_table``       14, 182         21.2 um2       63.1% (62.6%)         +23.5 / +13.6 ps (+40.4 / +13.4)
=================== =============== ============== ===================== ======================================

Sign-off's slack group (``signoff run --only slack``) passed on both, at setup +17.5 ps and hold +5.0 ps in the
bank (release +26.8 and +8.4) and +42.0 and +13.4 ps in the transaction partition (release +49.6 and +13.4).
The spares take no path, so these changes come from where legalization and repair put the other cells.

The spare check and its self-test::

    PASS lock_bank groups: 31 groups, 31 planned; 403 spare cells of 13 a group, 47.0 um2
    PASS lock_bank reach: 28.2 um (Manhattan) from hold17191 to its nearest group, over 34990 cells, 32.0 um planned
    PASS txn_table groups: 14 groups, 14 planned; 182 spare cells of 13 a group, 21.2 um2
    PASS txn_table reach: 30.3 um (Manhattan) from hold4845 to its nearest group, over 26925 cells, 32.0 um planned
    spare_faults: 1 of 31 groups removed (spare_2_3), 13 cells
    FAIL lock_bank groups: 30 groups, 31 planned; 390 spare cells of 13 a group, 45.5 um2
    check-spares-count-selftest: failed as it must
    spare_faults: 11 of 31 groups removed (spare_0_0, ..., spare_2_3), 143 cells
    FAIL lock_bank reach: 78.8 um (Manhattan) from _28121_ to its nearest group, over 34990 cells, 32.0 um planned
    check-spares-reach-selftest: failed as it must

Without its middle group the bank still met the reach (29.7 um), so the count alone caught it. The check also
failed on a missing DEF, on a DEF cut off inside COMPONENTS and on settings without ``SPARE_REACH``. The routed
floorplan check passed on both partitions, with the spare flops off the chains (``31 spare flops tied off``),
and it failed a copy of the bank's DEF whose spare flop had its scan input cut from the tie net.

The final-netlist equivalence (``make equivalence-final``) passed at all three levels on these netlists, the
spares included (bank 16 s, transaction partition 8 s, and 10 s on the tile of the gate trial below). Sign-off's
structure group passed on the bank (6 of 6 items, no unlisted constant output, unread input or undriven net) and
on the transaction partition, and its equiv, constrained and clocks groups passed on the bank.

Tile
----

With the flow margins of release 1.1 the tile's route gate, which allows 10 ps, stopped the flow after global
routing::

    gate: overflow 2, setup -11.1 ps, hold 1.2 ps

The worst setup endpoint was ``req0_data[42]`` into ``u_ingress.word_seen[42]``, behind four hold buffers. We
built the tile three more ways to find the cause. The second row is the tile of 058682f's flow on the partitions
of 9e7eab6.

======================================================== =============== ===================
Tile built                                               Global route    Final stage
======================================================== =============== ===================
release partitions, no spares anywhere (flow of 058682f) +6.6 / +8.1 ps  +11.4 / +7.1 ps
partitions with spares, none in the tile                 -27.2 / -0.1 ps not run
partitions and tile with spares                          -11.1 / +1.2 ps stopped at the gate
the same, with the gate at 15 ps                         -11.1 / +1.2 ps -5.7 / -3.8 ps
======================================================== =============== ===================

The first row repeats release 1.1 exactly, so the flow itself did not drift. The tile without spares of its own
misses by more on the new partitions than with them. The partitions' clock trees came out differently around
their spares (the transaction partition's registers now at 257.7 to 277.7 ps at SS, against 248.6 to 268.5 ps),
and the tile's tree and its request inputs, which are timed from the transaction partition's clock pin, move
with them. With the gate at 15 ps (``ROUTE_GATE_SLACK`` in the tile's settings, not committed) the tile reached
its final stage with setup failing at ``word_seen[42]`` (-5.7 ps, TNS -10.5 ps) and hold at
``u_relay_se.event_used[62]/SI`` (-3.8 ps).

The flow margins had been measured on the layout of release 1.1. We took them again with ``make flow-margins``
on that last tile (2026-12-24 15:39 UTC) and committed them. The largest change is at ``word_seen[42]``, whose
scan input comes from ``u_bank_nw/scan_out[3]``. Its hold margin fell from 50 to 38 ps, and that margin holds
every path into the register, its data input from ``req0_data[42]`` included. The tile then built to GDS with
the gate at 10 ps:

=========================================== ================== ===================
Stage                                       Setup              Hold
=========================================== ================== ===================
gate after global routing                   -5.6 ps            -2.2 ps
flow's final stage, with the flow margins   -0.4 ps            -3.4 ps
sign-off slack group (release 1.1)          +3.8 ps (+0.6)     +8.2 ps (+8.5)
=========================================== ================== ===================

Both of the flow's misses are at ``word_seen[42]/D``, under margins that only the flow reads. Sign-off, which
reads the signed-off constraints without them, passed its slack group at every mode and corner. The spare check
passed on the tile (44 groups, 572 cells, 66.7 um2, reach 26.5 um over 34,712 cells), the routed floorplan check
passed with 44 spare flops tied off, every stage's DEF held all 572 spare cells and 44 tie nets, and the
final-netlist equivalence passed in 9 s. Sign-off's structure group passed on the tile (7 of 7 items).

Project checks
--------------

On the same build (the partitions' final databases and the tile's 9_mesh, all extracted) flat timing passed in
both modes, and the clock window, the bank budget table and the SLVT share passed:

.. code-block:: text

   func   SS     setup        2.0        0.0         0
   func   FF     hold         8.4        0.0         0
   shift  SS     setup     5110.6        0.0         0
   shift  FF     hold         8.4        0.0         0
   flat-timing: PASS, 0 of 4 sessions with negative slack, 0 boundaries without a path
   func SS clk: PASS, insertion 542.2 ps (limit 650), skew across levels 70.2 ps (limit 120), tile tree built
   budget-table: PASS, every bus meets its budget in every context
   check-slvt lock_bank: PASS, 2011 SLVT of 37697 cells, 5.3% (limit 25%)
   check-slvt txn_table: PASS, 56 SLVT of 27801 cells, 0.2% (limit 25%)
   check-slvt lock_tile: PASS, 2491 SLVT of 35415 cells, 7.0% (limit 25%)

Scan shift passed on every chain (4, 4 and 9, traced as listed), and every control output was known after reset
at every level. Release 1.1 had +14.8 ps of flat setup and +4.4 ps of hold. The budget-table target rewrote doc/budget_table.rst,
and we kept the committed table of release 1.1.

Not done
--------

* No whole sign-off run was made at any level. Of sign-off's groups we ran slack and structure at every level,
  and equiv, constrained and clocks on the bank alone. The groups that read the GDS, the grid and the routing
  were not run on these layouts.
* The spare check is not a step of the test command.
