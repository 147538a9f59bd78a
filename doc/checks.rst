Project checks
==============

Sign-off judges each level on its own. We add short checks for what it does not measure: scan shift
through the stitched chains, unknown control outputs after reset, timing of the tile flat across both
levels, the bank port budgets in their four placements, the clock window across the hierarchy, the
SLVT share, the tile's revision tie pairs and the spare cells. The rules are in scripts/checks.mk and write only to build/checks. Every session runs on
4 threads pinned to the cores in ``CHECK_CPUS``.

Each check reads the latest database of each level from placement on, which carries the scan chains
(5_place and any later stage, such as 6_cts, 7_route, 8_final or 9_eco), and writes its netlist and
parasitics from it. A database from the detailed route on is extracted. An earlier one gets the
router's estimate from placement.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Target
     - What it does
   * - ``check-scan``
     - Traces every chain in the netlist from its scan input to its scan output, counting registers
       and inverters, and requires the length in build/LEVEL/4_scan.chains. It then shifts a 32-bit
       LFSR pattern into every chain with ``scan_en`` high and a 10 ns clock, from an unknown start,
       and compares ``scan_out`` with the input delayed by that length. Every SDFH has only QN, so the
       expected polarity is the parity of registers and inverters on the chain. The tile runs with the
       partitions' stitched netlists, so its chains pass through the banks and the transaction table.
       At least 256 bits are compared for each chain.
   * - ``check-xprop``
     - Four-state simulation from unknown state. ``rst_n`` and ``ring_rst_n`` are held low for 16
       cycles and released, and the control outputs are sampled at every falling edge from cycle 8 to
       400 cycles after the release. Any unknown value fails. Data inputs are held at zero, valid
       inputs low and ready inputs high.
   * - ``flat-timing``
     - Links the tile with all four bank placements and ``u_txn`` from their netlists, reads each
       level's SPEF (partitions with ``-path``), and times setup at SS and hold at FF, one corner a
       session, in the functional and shift modes of the tile's constraints. It reports the worst path
       of every boundary, and fails on negative slack or a session that did not finish.
   * - ``budget-table``
     - Writes doc/budget_table.rst from the functional SS and FF sessions and the bank's functional
       constraints, keeping the margins from before the rebudget out of the table it replaces.
   * - ``check-clock``
     - Clock arrival at every register (macros left out) in the functional sessions. Insertion is the
       latest arrival and the skew is the spread of late arrivals over all registers of a clock, top and
       partitions together. The requirements limit them to 650 ps and 120 ps.
   * - ``check-slvt``
     - Share of SLVT cells among the standard cells of each level's netlist, physical-only cells left
       out. The requirements limit it to 25%.
   * - ``check-revision-ties``
     - Reads the tile's final DEF and requires the 16 revision ties under their names, each pair of
       tie-high and tie-low abutting in one row, and each revision bit on the tie that ``ID_REVISION``
       in the RTL package selects, with the other tie's output open. It reads the connections that the
       DEF lists, not the drawn wires.
   * - ``check-spares``
     - Reads each level's final DEF (build/LEVEL/8_final.def) and takes every instance named
       ``spare_ROW_COLUMN_CELL`` as a member of group ROW, COLUMN, whose centre is the middle of its
       members. It compares the number of groups with ``SPARE_GROUPS`` in the level's settings, and the
       largest Manhattan distance from the centre of any standard cell to the nearest group centre with
       ``SPARE_REACH``. Macros, partitions, taps, fill, decap, ties and the spares themselves are not
       counted as standard cells. A DEF that ends early, a component it cannot parse, a master without
       LEF, an unplaced cell or a missing setting fails.

Before the tile has its clock tree, its clock nets are unbuffered. The flat sessions then keep the
top's clock ideal and start a clock of the same waveform at each partition's tree root, so the
partitions are timed as if a tree of no delay fed them. The summary of every session says which
treatment it used.

Each target has a self-test that plants one fault and must see the check fail on that fault:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Self-test
     - Planted fault
   * - ``check-scan-selftest``
     - The scan input of one bank flop is tied low (tests/cases/netlist_faults.py). The simulation
       must fail on that chain.
   * - ``check-xprop-selftest``
     - The register behind the bank's ``evt_valid`` feeds its own output back, so it never resets.
   * - ``check-flat-selftest``
     - A session summary without its closing line, bank constraints without the output budget, and an
       earlier table without the request bus.
   * - ``check-clock-selftest``
     - A session summary without the transaction partition's clock figures, and one whose latest
       register arrival in ``u_txn`` is set to 999.9 ps.
   * - ``check-slvt-selftest``
     - Every cell of the bank swapped to its SLVT twin.
   * - ``check-revision-ties-selftest``
     - Bit 0's reader moved to the other tie of its pair, and bit 0's tie-low moved to the origin.
   * - ``check-spares-selftest``
     - The bank's final DEF without the group nearest the middle of the die, which must fail on the
       count, and without every group in its south-west quarter, which must fail on the reach. Both
       DEFs are written at test time by tests/cases/spare_faults.py.
   * - ``check-assertions-selftest``
     - Not a check of its own but the design assertions' test: the tile's RTL bench (``workload``) runs
       once for each of the six assertions, with that assertion's own net forced to its bad state at one
       rising edge once the assertion is armed (tests/cases/assertion_faults.sv). Each run must fail
       with that assertion's message exactly once and no other's.

Results
-------

Two full runs of ``make check-scan check-xprop check-slvt flat-timing check-clock budget-table`` are
recorded here, both on 2026-12-22. Run A (22:11 UTC, 42 s) read lock_bank 9_eco, txn_table 8_final and
lock_tile 6_cts, the tile with parasitics estimated from placement. Run B (22:32 UTC, 44 s) read
lock_bank 9_eco, txn_table 8_final and lock_tile 9_eco, all three extracted, after the bank's timing
views had been written again and the tile had been rebuilt on them. A run at 22:27 UTC on the same
databases gave the same figures.

Scan shift and reset passed in both runs. The figures below are from run B.

.. list-table:: Scan shift and reset, run B
   :header-rows: 1
   :widths: 14 40 30 16

   * - Level
     - Chains
     - Control outputs after reset
     - Simulation (scan, reset)
   * - lock_bank
     - 4 pass (1190, 1190, 1190, 1188 registers)
     - 3 of 3 known
     - 0 s, 0 s
   * - txn_table
     - 4 pass (1290 registers each)
     - 7 of 7 known
     - 0 s, 0 s
   * - lock_tile
     - 9 pass (7 of 3902, one of 3905 and the ring chain of 277, both inverting)
     - 5 of 5 known
     - 2 s, 1 s

Every control output was unknown before the first clock edge, so the reset check starts from X as
intended. Each traced chain matched the stitching list.

.. list-table:: Flat timing and clock, before and after the tile's rebuild (ps)
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run A
     - Run B
   * - func SS worst setup slack (endpoints below zero)
     - -1063.9 (630)
     - -8.7 (4)
   * - func FF worst hold slack (endpoints below zero)
     - -602.6 (621)
     - 5.7 (0)
   * - shift SS worst setup slack
     - 4604.1
     - 5355.6
   * - shift FF worst hold slack
     - -602.6
     - 5.7
   * - top to banks, SS setup
     - -876.5 to -841.1
     - 101.3 to 336.9
   * - banks to top, FF hold
     - -390.8 to -370.5
     - 44.1 to 48.7
   * - ``clk`` insertion at SS (limit 650)
     - 1854.9
     - 572.3
   * - ``clk`` skew across levels at SS (limit 120)
     - 1168.4
     - 60.8
   * - bank tree roots at SS
     - 451 to 486
     - 277 to 289
   * - worst bank input margin against its budget
     - -1037
     - -111

In run A the top's registers were clocked at 1836 to 1855 ps and those of ``u_txn`` at 1825 to
1845 ps, against 687 to 768 ps in the banks. The path to a top register in the relay passed about
40 BUFx12 in series. The tile alone, timed with its partition views, put the bank pins at 1303 to
1880 ps. The cause was the bank's timing view, which was still the one written from the placed bank
(5_place, before its tree). Its ``clk`` pin carried the whole unbuffered clock net, 1661 to 2294 fF,
and no tree latency. The tile's tree builder drove that load through one leaf buffer and balanced the
top's registers against the slow edge it saw there. Flat, the bank pin is one BUFx12 input, so the
banks were clocked about 1.1 ns before the top. The transaction partition's view had already been
written from its routed layout (9.8 fF on ``clk``).

Run B came after the bank's views were written again and the tile was rebuilt on them. Its clock
window at SS is 511 to 572 ps over every register of both levels:

.. code-block:: text

   func SS clk: PASS, insertion 572.3 ps (limit 650), skew across levels 60.8 ps (limit 120), tile tree built
   func FF clk: PASS, insertion 316.6 ps (limit 650), skew across levels 44.6 ps (limit 120), tile tree built

In run B every boundary has positive slack at both corners. The four setup paths below zero
(-8.7 ps) are one path inside the bank, from ``g_way[8].u_slice.write_head_q[105]`` to
``candidate_q[77]``, in each of the four placements. That path lies within the bank's own sign-off.

doc/budget_table.rst is from run B. For setup, the request bus is the one that takes more than its
budget: it arrives up to 682 ps after the bank's mean register clock in ``u_bank_ne``, against 571 ps,
so the margin is -111 ps. The scan inputs there are 13 ps over. The bank itself could take the request
word as late as 659 to 671 ps in every placement. Every output has 124 ps or more to spare. For hold,
every bus keeps its budget, with 17 ps or more. These are the figures from which the bank constraint
set is to be rebudgeted.

The SLVT share in run B was 20.7% in the bank, 1.8% in the transaction table and 3.6% at the top, all
within 25%.

The self-tests were run with ``make checks-selftest`` on 2026-12-22 at 22:33 UTC (run C, 28 s). Each
check failed on its planted fault and on nothing else.

Run D, after the rebudget
-------------------------

Run D (2026-12-23, 04:39 UTC) read the clean rebuild of commit 72c181b, with the bank rebudgeted, the
response slots in the tile and every level routed and extracted (lock_bank 9_eco, txn_table 8_final,
lock_tile 9_eco). Scan shift passed on every chain (4, 4 and 9) and every control output was known after
reset (3, 7 and 5).

.. code-block:: text

   func   SS     setup        4.8
   func   FF     hold         4.2
   shift  SS     setup     5082.8
   shift  FF     hold         4.2
   func SS clk: PASS, insertion 567.3 ps (limit 650), skew across levels 64.4 ps (limit 120), tile tree built
   func FF clk: PASS, insertion 311.3 ps (limit 650), skew across levels 42.0 ps (limit 120), tile tree built
   check-slvt lock_bank: PASS, 4108 SLVT of 37787 cells, 10.9% (limit 25%)
   check-slvt txn_table: PASS, 347 SLVT of 27953 cells, 1.2% (limit 25%)
   check-slvt lock_tile: PASS, 2058 SLVT of 36750 cells, 5.6% (limit 25%)

Every boundary has positive slack in both modes at both corners. Hold is 4 ps worse flat than the 8.2 ps
inside each level alone. The late register arrivals at SS run from 503 to 567 ps over both levels, so
the trees meet the insertion and skew limits but arrive up to about 60 ps before the plan's window of 560
to 640 ps. doc/budget_table.rst is from this run, and every bank bus fits its rebudgeted constraints in
every placement.

Run E, the build of record
--------------------------

Run E is the project's checks of ``make signoff`` from a clean checkout of commit 59b1d52 (2026-12-23, 17:45 UTC,
and again at 19:20 UTC in the run of record on the same build, with the same figures),
with the partitions closed on M1 to M6, the transaction partition at 64% and the tile routed in the channels
(lock_bank 9_eco, txn_table 8_final, lock_tile 9_mesh, all extracted). The routed floorplan check passed (bank
61.6%, transaction partition 62.6%), scan shift passed on every chain (4, 4 and 9) and every control output was
known after reset.

.. code-block:: text

   func   SS     setup      -24.0     -291.2        36
   func   FF     hold        -4.3       -9.1         5
   shift  SS     setup     5114.8        0.0         0
   shift  FF     hold        -4.3       -9.1         5
   budget-table: FAIL, 1 buses miss their budget: evt_data (hold, u_bank_se, -2 ps)
   func SS clk: PASS, insertion 561.3 ps (limit 650), skew across levels 72.4 ps (limit 120), tile tree built
   func FF clk: PASS, insertion 311.1 ps (limit 650), skew across levels 50.5 ps (limit 120), tile tree built
   check-slvt lock_bank: PASS, 4108 SLVT of 37787 cells, 10.9% (limit 25%)
   check-slvt txn_table: PASS, 346 SLVT of 27516 cells, 1.3% (limit 25%)
   check-slvt lock_tile: PASS, 1796 SLVT of 33706 cells, 5.3% (limit 25%)

The setup misses are the response lanes' data outputs and the hold misses five request inputs, where the tile
alone on its partitions' views meets both. The cause and the attempts are in Tile routing in the channels, section
Flat timing at the network ports. Every boundary between the levels has positive slack. The late register
arrivals at SS run from 489 to 561 ps over both levels, the window that the plan now states (Lock-table tile plan,
Clocking). doc/budget_table.rst is from the second of these runs.

Run F, release 1.1
------------------

Run F is the project's checks of ``make signoff`` from a clean checkout of commit a2a8948 (2026-12-24, 05:21 to
05:29 UTC), release 1.1: the partitions as in run E, and the tile with the response pin band, six copies of each
response lane's slot pointer, the flow margins and the ECO margin (lock_bank 9_eco, txn_table 8_final,
lock_tile 9_mesh, all extracted). The routed floorplan check passed (bank 61.6%, transaction partition 62.6%),
scan shift passed on every chain (4, 4 and 9) and every control output was known after reset.

.. code-block:: text

   func   SS     setup       14.8        0.0         0
   func   FF     hold         4.4        0.0         0
   shift  SS     setup     4974.2        0.0         0
   shift  FF     hold         4.4        0.0         0
   flat-timing: PASS, 0 of 4 sessions with negative slack, 0 boundaries without a path
   budget-table: PASS, every bus meets its budget in every context
   func SS clk: PASS, insertion 607.0 ps (limit 650), skew across levels 57.4 ps (limit 120), tile tree built
   func FF clk: PASS, insertion 334.6 ps (limit 650), skew across levels 39.7 ps (limit 120), tile tree built
   check-slvt lock_bank: PASS, 4108 SLVT of 37787 cells, 10.9% (limit 25%)
   check-slvt txn_table: PASS, 346 SLVT of 27516 cells, 1.3% (limit 25%)
   check-slvt lock_tile: PASS, 3112 SLVT of 35135 cells, 8.9% (limit 25%)

The worst boundary between the levels is +46.9 ps of hold at FF, from the transaction partition's event credit to
the north-west relay. The same checks on a clean checkout of eae7f9d, whose layouts are the same, gave the same
figures in the run that wrote the record of release 1.1 (2026-12-24, 03:06 UTC). doc/budget_table.rst is from
that run; run F's table differs from it in the run time alone.

Limits of the checks
--------------------

* The scan check's polarity comes from its own trace of the netlist, which the simulation then
  confirms. Repair had put 62 to 232 inverters on each partition chain, always an even number. No
  capture cycle is simulated, and the simulation has no delays.
* The cell models are the kit's RVT models at the typical corner, with LVT and SLVT cells as shells
  around them, and the register file is the project's behavioural model.
* The reset check applies one reset with quiet inputs. Data outputs are not judged.
* The four bank placements share one netlist and one SPEF. Only the top's wires differ between them.
* The budget table reads the functional mode alone, setup at SS and hold at FF.
* Levels that are not yet routed are timed with estimated parasitics. Run A used them for the tile.
* The extraction keeps a layout with shorts or opens and only warns. Run B's three layouts had none
  that it reported.
* The netlists are written again at every call, from whatever database is newest at that moment.
* The spare check measures reach between cell centres and group centres, on the Manhattan metric
  that routing follows. It does not check a group's mix or its tie connections, and the dont_touch
  marks, which the DEF does not carry, are not checked.
