Sign-off runs
=============

Whole runs of the sign-off command (signoff 1.6d), one level at a time. A run with ``--record`` writes its
figures to runs/signoff.csv, and every other run compares its figures with that file. The lines below are
excerpts of the command's output.

Whole runs with the present bench
--------------------------------

After the bench changes of dd70eff and b1dc6b3 (runs, Bench build and the function step), ``signoff run`` ran on
each level in turn without ``--record``, on the same working build as the record below, on 2026-12-25: lock_bank
20:19 to 20:36, txn_table 20:36 to 20:52 and lock_tile 20:52 to 21:31 UTC. The runs came from the recipe of
``make signoff`` started as ``make -n signoff``: no prerequisite was out of date, so no layout stage ran, and make
then ran the recipe's sign-off runs but only printed its project checks, which did not run. The console lines of
these runs were lost to a closed pipe; the figures below are read from each level's report.json.

========== ================ ========== ========= ========= ===================================
Level      Verdict          Setup      Hold      Power     Checks
========== ================ ========== ========= ========= ===================================
lock_bank  PASS             +16.9 ps   +6.8 ps   60.1 mW   29 passed, 5 not applicable
txn_table  PASS             +35.8 ps   +12.5 ps  21.6 mW   29 passed, 5 not applicable
lock_tile  PASS             +10.1 ps   +9.5 ps   280.4 mW  30 passed, 4 not applicable
========== ================ ========== ========= ========= ===================================

The not applicable checks are frozen, antenna, rebuilt and faults at every level, and levels at the partitions.
The record check passed at every level, so every recorded figure matched runs/signoff.csv. Mutants: bank 100%
and 95% (30 of 30, 19 of 20, the survivor ``bank_resolve.sv:162``), transaction partition 90% and 100%, tile 93.3%
and 90%, as in CI's function step. Lines 100% at every level; branches 98.1%, 100% and 98.7%. The bench check took
577, 452 and 301 s, gate simulation 803, 619 and 656 s, and the mutant check 895, 712 and 2,194 s (the tile's
mutant build compiles one large group of the bench's files).

Record after the configuration and forwarding fixes
---------------------------------------------------

The working build holds the layout inputs of df54733: every level built from its RTL with ``make -j3 gds
abstract-lock_bank abstract-txn_table`` (runs, Configuration transfer and bank forwarding). ``make signoff
SIGNOFF_ARGS=--record`` then ran the command on each level in turn with ``--record``, and the project's checks,
from 11:55 to 15:09 UTC on 2026-12-25, and ended with exit code 0::

    SIGNOFF PASS lock_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txn_table: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lock_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every level and check ran; see each level's last line for its verdict

========== ================ ========== ========= ========= ================= =========
Level      Verdict          Setup      Hold      Power     IR drop VDD / VSS Longest
========== ================ ========== ========= ========= ================= =========
lock_bank  SIGNOFF PASS     +16.9 ps   +6.8 ps   60.1 mW   0.40% / 0.48%     3868 s
txn_table  SIGNOFF PASS     +35.8 ps   +12.5 ps  21.6 mW   0.44% / 0.42%     3359 s
lock_tile  SIGNOFF PASS     +10.1 ps   +9.5 ps   280.4 mW  1.26% / 1.85%     3731 s
========== ================ ========== ========= ========= ================= =========

The runs shared the machine with other jobs, so their times are longer than those of earlier records. The worst
paths::

    lock_bank setup/func/SS 0.016895 ns, g_way[2].u_slice.u_high.u_macro/rdata_out[38] to candidate_q[7]$_DFFE_PP_/D
    lock_bank hold/func/FF  0.00678 ns, req_data[0] to u_queue.in_data_q[0]$_DFF_P_/D
    txn_table setup/func/SS 0.035843 ns, g_input[0].u_input.head_decode_q[3]$_DFFE_PP_/QN to g_bank[3].u_queue.count[2]$_DFF_P_/D
    txn_table hold/func/FF  0.012496 ns, g_bank[0].u_queue.last_winner[1]$_DFFE_PP_/QN to g_bank[0].u_queue.last_winner[2]$_DFFE_PP_/SI
    lock_tile setup/func/SS 0.010073 ns, req0_data[74] to u_ingress.word_seen[74]$_DFF_P_/D
    lock_tile hold/func/FF  0.009475 ns, u_response_0.slot_used[51]$_DFFE_PP_/QN to u_response_0.slot_used[3]$_DFFE_PP_/SI
    lock_tile drop/VDD 1.2573 % (at most 2.2), 8.8 mV at u_bank_ne (294.955, 218.959)
    lock_tile drop/VSS 1.8519 % (at most 2.2), 13 mV at u_bank_sw (161.316, 68.042)

Mutants: bank 30 of 30 and 18 of 20 (survivors ``bank_resolve.sv:162``, ``bank_way_slice.sv:109``), transaction
partition 27 of 30 and 20 of 20, tile 28 of 30 and 18 of 20 (survivors ``bank_relay.sv:47``,
``revision_ties.sv:32``, ``lock_bank.sv:483``, ``status_counters.sv:60``). Coverage of lines is 100% at every level. Branch coverage is
100% at the transaction partition, 98.1% at the bank (4 of 209 branches) and 98.7% (6 of 468) at the tile: the
branches left are the design assertions' reset counters' ``rst_n ? 3'd0`` arms, which only a start with the reset
released reaches, and the bench always starts in reset. Gate simulation passed 24 of 24 items at every level.

The project's checks of the same target::

    check-scan lock_tile: PASS, 9 of 9 chains shifted, 9 of 9 traced as listed, simulator exit 0, 4 s
    check-slvt lock_tile: PASS, 907 SLVT of 33519 cells, 2.7% (limit 25%), RVT 31674, LVT 938
    flat-timing: PASS, 0 of 4 sessions with negative slack, 0 boundaries without a path
    budget-table: PASS, every bus meets its budget in every context
    func SS clk: PASS, insertion 613.5 ps (limit 650), skew across levels 39.9 ps (limit 120), tile tree built
    check-clock: PASS
    revision ties: PASS, 16 ties in 8 abutting pairs, revision 0x01 as connected
    check-spares lock_tile: PASS

Flat timing read setup +9.3 ps at SS in ``func`` and hold +8.1 ps at FF in both modes. The scan shift, reset and
SLVT checks passed at the partitions too (SLVT 1.8% and 0.5%), and so did the spare check (31 and 14 groups,
reach 27.6, 30.4 and 26.2 um). This is a record, not a release: it ran on a working build, and the release runs
have not been run.

Release 1.2 record: make signoff SIGNOFF_ARGS=--record on the candidate's build
-------------------------------------------------------------------------------

The candidate's working build holds the layout inputs of bfe2543: every level built from its RTL with ``make -j3
gds abstract-lock_bank abstract-txn_table``, the flow margins taken again on that layout (``make flow-margins``)
and the tile built again on them (runs, Tile placement after the ID register). ``make signoff
SIGNOFF_ARGS=--record`` then ran the command on each level in turn with ``--record``, and the project's checks,
from 22:07 to 23:41 UTC on 2026-12-24, and ended with exit code 0::

    SIGNOFF PASS lock_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS txn_table: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lock_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: every level and check ran; see each level's last line for its verdict

========== ================ ========== ========= ========= ================= =========
Level      Verdict          Setup      Hold      Power     IR drop VDD / VSS Longest
========== ================ ========== ========= ========= ================= =========
lock_bank  SIGNOFF PASS     +29.2 ps   +9.5 ps   59.9 mW   0.42% / 0.51%     1632 s
txn_table  SIGNOFF PASS     +35.8 ps   +12.5 ps  21.6 mW   0.44% / 0.41%     1703 s
lock_tile  SIGNOFF PASS     +21.7 ps   +9.8 ps   279.2 mW  1.25% / 1.84%     1969 s
========== ================ ========== ========= ========= ================= =========

With ``--record`` the record item writes runs/signoff.csv instead of comparing, so it is not applicable in these
runs. The tile's levels item read both partitions' PASS. The worst paths::

    lock_bank setup/func/SS 0.02915 ns, g_way[8].u_slice.write_head_q[13]$_SDFFE_PP0P_/QN to candidate_q[22]$_DFFE_PP_/D
    lock_bank hold/func/FF  0.009516 ns, write_bucket_q[2]$_DFFE_PP_/QN to g_way[1].u_slice.u_high.u_macro/waddr_in[2]
    txn_table setup/func/SS 0.035843 ns, g_input[0].u_input.head_decode_q[3]$_DFFE_PP_/QN to g_bank[3].u_queue.count[2]$_DFF_P_/D
    txn_table hold/func/FF  0.012496 ns, g_bank[0].u_queue.last_winner[1]$_DFFE_PP_/QN to g_bank[0].u_queue.last_winner[2]$_DFFE_PP_/SI
    lock_tile setup/func/SS 0.02173 ns, req1_data[47] to u_ingress.word_seen[166]$_DFF_P_/D
    lock_tile hold/func/FF  0.009751 ns, u_response_0.slot_used[26]$_DFFE_PP_/QN to u_response_0.slot_used[31]$_DFFE_PP_/SI
    lock_tile drop/VDD 1.2516 % (at most 2.2), 8.76 mV at u_bank_ne (294.955, 218.959)
    lock_tile drop/VSS 1.8439 % (at most 2.2), 12.9 mV at u_bank_sw (161.316, 68.042)

Mutants: bank 30 of 30 and 18 of 20, transaction partition 27 of 30 and 20 of 20, tile 28 of 30 and 18 of 20
(survivors ``bank_relay.sv:47``, ``revision_ties.sv:32``, ``lock_bank.sv:454``, ``status_counters.sv:60``).
Coverage 100% of lines and branches at every level.

The project's checks of the same target::

    check-scan lock_tile: PASS, 9 of 9 chains shifted, 9 of 9 traced as listed, simulator exit 0, 3 s
    check-slvt lock_tile: PASS, 1231 SLVT of 33814 cells, 3.6% (limit 25%), RVT 31301, LVT 1282
    flat-timing: PASS, 0 of 4 sessions with negative slack, 0 boundaries without a path
    budget-table: PASS, every bus meets its budget in every context
    func SS clk: PASS, insertion 580.5 ps (limit 650), skew across levels 69.4 ps (limit 120), tile tree built
    check-clock: PASS
    revision ties: PASS, 16 ties in 8 abutting pairs, revision 0x01 as connected
    check-spares lock_tile: PASS

Flat timing read setup +26.7 ps at SS in ``func`` and hold +9.7 ps at FF in both modes. The scan shift, reset and
SLVT checks passed at the partitions too (SLVT 2.5% and 0.5%), and so did the spare check (31 and 14 groups).
This is a record, not a release: it ran on a working build, and the release runs have not been run.

Release 1.1: make signoff and the release bars on a2a8948
---------------------------------------------------------

Commit a2a8948 holds the layout inputs of eae7f9d and the record of eae7f9d's build. ``make -j3 signoff``, with
no arguments, in a fresh clone of a2a8948 with an empty build folder built every level from its RTL to GDS (03:47
to 03:52 UTC on 2026-12-24) and ran the command on each level in turn, then the project's checks. The target
ended with exit code 0 at 05:29 UTC::

    SIGNOFF PASS lock_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txn_table: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lock_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and check ran; see each level's last line for its verdict

========== ================ ========== ========= ========= ================= =========
Level      Verdict          Setup      Hold      Power     IR drop VDD / VSS Time
========== ================ ========== ========= ========= ================= =========
lock_bank  SIGNOFF PASS     +26.8 ps   +8.4 ps   60.5 mW   0.45% / 0.45%     26 min
txn_table  SIGNOFF PASS     +49.6 ps   +13.4 ps  21.7 mW   0.46% / 0.41%     30 min
lock_tile  SIGNOFF PASS     +0.6 ps    +8.5 ps   284.4 mW  1.27% / 1.86%     33 min
========== ================ ========== ========= ========= ================= =========

The record item compared every figure with runs/signoff.csv and passed at each level (17, 17 and 18 items), and
the tile's levels item read both partitions' PASS. The tile's worst paths, both at the request inputs::

    setup/func/SS  0.000551 ns (at least 0), req0_data[102] to u_ingress.word_seen[102]$_DFF_P_/D
    hold/func/FF   0.008472 ns (at least 0), req1_data[91] to u_ingress.word_seen[210]$_DFF_P_/D
    drop/VDD       1.2687 % (at most 2.2), 8.88 mV at u_bank_ne (294.955, 218.959)
    drop/VSS       1.8634 % (at most 2.2), 13 mV at u_bank_sw (161.316, 68.042)
    PASS  mutants  2 of 2 items passed, 1960 s
            survivors: bank_relay.sv:47, lock_bank.sv:454, status_counters.sv:60 (29 of 30, 18 of 20)

The project's checks of the same target::

    flat-timing: PASS, 0 of 4 sessions with negative slack, 0 boundaries without a path
      func SS setup 14.8 ps, func FF hold 4.4 ps, shift SS setup 4974.2 ps, shift FF hold 4.4 ps
    budget-table: PASS, every bus meets its budget in every context
    func SS clk: PASS, insertion 607.0 ps (limit 650), skew across levels 57.4 ps (limit 120), tile tree built
    func FF clk: PASS, insertion 334.6 ps (limit 650), skew across levels 39.7 ps (limit 120), tile tree built
    check-slvt lock_tile: PASS, 3112 SLVT of 35135 cells, 8.9% (limit 25%)
    check-scan lock_tile: 9 of 9 chains shifted (3,926 or 3,927 registers each, and 277 on the ring chain)

The routed floorplan check (bank 61.6%, transaction partition 62.6%), the scan shift of the partitions and the
reset check passed too. The budget table that this run wrote differs from the committed one in its run time
alone.

The release bars, started on that build right after the target ended, were ended by a restart of the machine
before any verdict, and the build folder went with it. ``make -j3 signoff SIGNOFF_ARGS=--release`` then ran in a
second fresh clone of a2a8948 with an empty build folder (2026-12-24, 05:58 to 07:37 UTC): it built every level
again from its RTL to GDS (about 6 minutes), ran ``signoff run signoff/LEVEL.toml --release`` on each level in
turn and then the project's checks, and ended with exit code 0::

    SIGNOFF PASS lock_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txn_table: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lock_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: every level and check ran; see each level's last line for its verdict

Each level's report.json reads release true, verdict PASS and no check left unrun. The figures are those of the
plain run above, and the record item passed at each level (17, 17 and 18 items)::

    lock_bank  setup/func/SS 0.026794 ns, hold/func/FF 0.008428 ns, power 60.523 mW, drop 0.44714 / 0.45186 %
    txn_table  setup/func/SS 0.049631 ns, hold/func/FF 0.013368 ns, power 21.747 mW, drop 0.46129 / 0.41086 %
    lock_tile  setup/func/SS 0.000551 ns, hold/func/FF 0.008472 ns, power 284.42 mW, drop 1.2687 / 1.8634 %
    lock_tile  levels: build/signoff/lock_bank/report.json says PASS, build/signoff/txn_table/report.json says PASS
    mutants    lock_bank 30 of 30, 18 of 20; txn_table 27 of 30, 20 of 20; lock_tile 29 of 30, 18 of 20

The longest check of each level took 30, 30 and 31 minutes (gate simulation at the bank, IR drop at the
transaction partition, mutants at the tile). The project's checks of the same target all passed with the figures
of the plain run: flat timing at +14.8 ps setup (func SS), +4.4 ps hold (func and shift FF) and +4974.2 ps shift
setup; the budget table with every bus in every context (the file it wrote differs from the committed one in its
run time alone); clock insertion 607.0 ps and skew 57.4 ps at SS; SLVT 10.9%, 1.3% and 8.9%; routed utilization
61.6% and 62.6% with channels of 11.61 to 11.72 um; 4, 4 and 9 scan chains shifted and traced; every control
output known after reset.

The logs of both targets were in their build folders; the excerpts here were copied from them.

The figures in runs/signoff.csv at a2a8948 come from ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
eae7f9d (2026-12-24, 01:35 to 03:12 UTC). It gave SIGNOFF PASS at the three levels with the figures above and
passed every project check. Its log was lost with the machine that ran it; its figures are those of the csv file.

Runs of record: make signoff on 59b1d52
---------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 59b1d52 built every level from its RTL to GDS and
ran the command on each level in turn on 2026-12-23 from 17:47 UTC. This build has the partitions closed on M1 to
M6, the transaction partition at 64% and the top routed in the channels and on M7 (Tile routing in the channels). A
first call of the same target with ``--record --release`` built the levels but stopped each sign-off at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record was written in a run of its own, on the same build.

========== ================ ========== ========= ======== ================= =========
Level      Verdict          Setup      Hold      Power    IR drop VDD / VSS Time
========== ================ ========== ========= ======== ================= =========
lock_bank  SIGNOFF PASS     +26.8 ps   +8.4 ps   60.5 mW  0.45% / 0.45%     31 min
txn_table  SIGNOFF PASS     +49.6 ps   +13.4 ps  21.7 mW  0.46% / 0.41%     30 min
lock_tile  SIGNOFF PASS     +8.1 ps    +6.3 ps   283.4 mW 1.27% / 1.86%     31 min
========== ================ ========== ========= ======== ================= =========

The checks that took longest, in seconds from the start of each run::

    lock_bank  ir 1857, power 1706, gatesim 1577, mutants 1117, timing checks 1103, drc 1027, coverage 964, routing 949
    txn_table  ir 1788, power 1716, gatesim 1514, mutants 1173, timing checks 1141, drc 1107, coverage 1028, routing 148
    lock_tile  mutants 1825, drc 1726, ir 1425, gatesim 1369, power 1239, coverage 1097, routing 903, lvs 531

Bank::

    PASS  routing      6 of 6 items passed, 949 s
    PASS  mutants      2 of 2 items passed, 1118 s
            all 100 % (at least 85), 30 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    PASS  ir           2 of 2 items passed, 1858 s
            drop/VSS 0.45186 % (at most 0.8), 3.16 mV at port_buffer9056 (177.633, 90.72)
    SIGNOFF PASS lock_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Transaction partition::

    PASS  routing      6 of 6 items passed, 148 s
    PASS  mutants      2 of 2 items passed, 1174 s
            all 90 % (at least 85), 27 of 30 caught; control 100 % (at least 70), 20 of 20 caught
    PASS  ir           2 of 2 items passed, 1788 s
            drop/VDD 0.46129 % (at most 0.8), 3.23 mV at clkbuf_leaf_0_clk (30.078, 80.19)
    SIGNOFF PASS txn_table: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Tile::

    PASS  rtl          7 of 7 items passed, 409 s
            7,382 of 7,398 registers proved, 0 differences in 64 random runs of 20,000 cycles
    PASS  routing      6 of 6 items passed, 903 s
    PASS  drc          3 of 3 items passed, 1726 s
    PASS  ir           2 of 2 items passed, 1425 s
            drop/VDD 1.2659 % (at most 2.2), 8.86 mV at u_bank_ne (294.955, 218.959)
            drop/VSS 1.8599 % (at most 2.2), 13 mV at u_bank_sw (161.316, 68.042)
    PASS  mutants      2 of 2 items passed, 1825 s
            all 96.667 % (at least 85), 29 of 30 caught; control 90 % (at least 70), 18 of 20 caught
    PASS  levels       2 of 2 items passed
    SIGNOFF PASS lock_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's routing rules, which had not ended in two hours on the open abstracts, took 15 minutes here while the
other checks ran beside them, and 3 minutes alone on the same layout. The tile's power is the whole tile's, with
the partitions' own.

Release runs
~~~~~~~~~~~~

On the same build, after the record was written, ``signoff run --release`` ran on each level in turn with its own
output folder::

    SIGNOFF PASS lock_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS txn_table: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lock_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the comparison with runs/signoff.csv, which every level passed.

The die area goals of the locked limits pass at every level (24,453, 10,338 and 131,289 um2). The project's checks
of the same run are run E in Project checks.

Make signoff on 93f1946
-----------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 93f1946 built every level from its RTL to GDS
(about 12 minutes) and ran the command on each level in turn. The layout inputs are those of ddb6e0a; the later
commits change documents only.

========== ================ ========== ========= ======== ======== =============================================
Level      Verdict          Setup      Hold      Power    IR drop  Time
========== ================ ========== ========= ======== ======== =============================================
lock_bank  SIGNOFF PASS     +26.8 ps   +8.4 ps   60.5 mW  0.45%    26 minutes
txn_table  SIGNOFF PASS     +44.9 ps   +9.6 ps   21.8 mW  0.31%    22 minutes
lock_tile  not ended        +24.4 ps   +9.3 ps   see text 1.87%    over 2 hours, most of it the routing rules
========== ================ ========== ========= ======== ======== =============================================

Bank, 27 checks passed::

    PASS  coverage     3 of 3 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  gatesim      24 of 24 items passed, 1448 s
    figures: ... power_mw=60.523 period_ns=0.952 setup_slack_ns=0.026794 hold_slack_ns=0.008428
    SIGNOFF PASS lock_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Coverage is 100% of lines and branches at both partitions (473 of 473 and 187 of 187 in the bank, 257 of 257 and
115 of 115 in the transaction partition). Mutants: bank 30 of 30 and 18 of 20, transaction partition 27 of 30 and
20 of 20.

Tile. The run had not ended when these records were committed, so it has no verdict line, and the tile's rows of
runs/signoff.csv are still those of the earlier run on 44e1f06. Every check that had ended passed on its own items, except as stated below::

    PASS  slack        36 of 36 items passed, 685 s
    PASS  gatesim      24 of 24 items passed, 1229 s
    FAIL  ir           2 of 3 items passed, 1531 s
            fail pending/*: nothing fails under the pending row lock_tile:ir: remove the row
    PASS  drc          3 of 3 items passed, 1836 s
    PASS  mutants      2 of 2 items passed, 1976 s

* ir: both rails within the 2.2% share (VDD 1.26%, VSS 1.87%), but the row lock_tile:ir was still in
  signoff/pending, and a row under which nothing fails is itself a failure. A run of ir alone without the row
  passed (``--only ir,levels``)::

      pass drop/VDD: 1.2646 % (at most 2.2), 8.85 mV at u_bank_ne (294.955, 218.959)
      pass drop/VSS: 1.8727 % (at most 2.2), 13.1 mV at u_bank_sw (161.316, 68.042)

* levels: not reported before the run ended. Alone, it passed without its row (both partitions' runs of record
  say PASS), and failed on the row while it stood.
* routing: not finished: the router's checker re-reads every wire and checks the die in strips, 55 minutes for the first and about 20 for each later one, and it was still at work about two hours into the run when these records were committed, so there is no verdict yet

The stale rows were removed. A whole tile run without them, which takes about two hours because
of the routing rules, was not made. Tile coverage is 100% of lines and branches (971 and 429), mutants 29 of 30
and 18 of 20, gatesim 24 of 24, equivalence and RTL proved as in run F below, DRC and LVS passed.

An earlier ``make signoff`` on commit 953528b passed both partitions the same way, with 99.67 mW a bank and
28.16 mW in the transaction partition, and failed the tile's IR drop (4.49% on VDD and 5.82% on VSS), which led to
the upper mesh and the register file's power view (runs/tile_power.rst). Its tile run was stopped in the routing
rules, when the machine ran short of memory.

Earlier runs
------------

The runs below read the clean rebuild after the rebudget, before the runs of record.

Bank partition
~~~~~~~~~~~~~~

First run, on the layouts of commit 9172bf2, before the response slots and the rebudget. It failed gate simulation
in every run from the all-ones start, at ``response_port.sv:128`` (``no_overrun``), an assertion that judged the
queue count before the reset had passed its synchronizer. It also had no row in runs/signoff.csv. Both credit
assertions were removed (db02268)::

    FAIL  gatesim      0 of 24 items passed, 687 s
            fail synth/test=workload: fails from ones: %Error: response_port.sv:128: Assertion failed in
            lock_tile_tb.dut.u_response_1.no_overrun
    SIGNOFF FAIL lock_bank (not signed off): 25 passed; failed: gatesim, record; open: mutants

Run of record, on the rebudgeted bank (commit 82e2297), 26 minutes::

    PASS  slack        36 of 36 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 151 s
    PASS  drc          3 of 3 items passed, 898 s
    PASS  mutants      2 of 2 items passed, 1027 s
    PASS  gatesim      24 of 24 items passed, 1269 s
    PASS  ir           2 of 2 items passed, 1580 s
            0.45186 % (at most 0.8), 3.16 mV at port_buffer9056 (177.633, 90.72)
    figures: ... setup_slack_ns=0.026794 hold_slack_ns=0.008428 power_mw=99.671 synth_cells=25050
    SIGNOFF PASS lock_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bank's four immediate assertions were removed after this run (0a90663) for the reason found in the
transaction partition's run below. The synthesized netlist is the same byte for byte, and a mutant run on the
changed RTL still caught 30 of 30 and 18 of 20.

Transaction partition
~~~~~~~~~~~~~~~~~~~~~

First run, on commit 72c181b, 22 minutes. Gate simulation failed in every run from random and all-ones starts,
at ``bank_request_queue.sv:90`` in ``u_bank_sw``, whose RTL stands beside the partition's netlist in that bench.
The bank's reset is the top's registered copy, three edges behind ``rst_n``::

    FAIL  gatesim      0 of 24 items passed, 1321 s
            fail synth/test=workload: fails from seed1, seed2, ones: %Error: bank_request_queue.sv:90:
            Assertion failed in lock_tile_tb.dut.u_bank_sw.u_queue
    figures: ... setup_slack_ns=0.044949 hold_slack_ns=0.009566 power_mw=28.155 synth_cells=22783
    SIGNOFF FAIL txn_table (not signed off): 26 passed; failed: gatesim

After the bank's assertions were removed (0a90663), gate simulation alone was run again on the same layout
(``--only gatesim``, 14 minutes)::

    PASS  gatesim      24 of 24 items passed, 810 s

A whole run after that fix was not made for lack of time. Every other check of the whole run passed, among
them ``ir`` (0.31%, 2.17 mV against 0.8%), ``drc``, ``lvs``, ``mutants`` and ``coverage``.

Tile
~~~~

The first runs, on the tile of commit 72c181b, found four faults, each fixed before the run of record:

* LVS: ``u_bank_ne`` and ``u_bank_se`` were streamed one bank width west of their places, because the DEF reader
  mirrors a hard block about its location without its width (88767fd).
* Structure: 8 nets with drivers that can fight, ``scan_out[0]`` to ``[7]``. Each transaction partition scan
  output sat on a net named like the tile's port, and the two were joined by name. With the nets renamed, the 20
  registers that equivalence had paired as different (``u_counters.count_low[48]`` and others) matched too
  (6a35490).
* Electrical: ``rst_n`` and ``ring_rst_n`` met logic with no buffer, which the clock tree stage's repair had taken
  out. The ECO stage puts them back (648c148).
* Crossings: an entry for the resets in ``shift`` matched nothing, since that mode is not searched.

::

    FAIL  lvs          1 of 3 items passed, 400 s
            fail gds/cells: 4 cells differ between the GDS and the database: u_bank_ne (lock_bank) is not at its
            place in the GDS, ...
    FAIL  structure    6 of 7 items passed, 33 s
            fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers":
            scan_out[0], scan_out[1], ...
    FAIL  electrical   12 of 13 items passed, 286 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n

Run of record, on commit 44e1f06 with the ECO's port buffers and the renamed nets, 43 minutes on a machine
that was also running a CI build::

    PASS  structure    7 of 7 items passed, 31 s
    OPEN  equiv        5 of 6 items passed, 576 s
            fail macros: 8 of 943 macro inputs differ from the synthesised netlist: u_bank_sw/scan_in[0], ...
    PASS  lvs          7 of 7 items passed, 963 s
    PASS  bench        16 of 16 items passed, 1668 s
    ERROR routing      5 of 6 items passed, 2154 s
            error rules: openroad had not finished after 30 minutes
    PASS  gatesim      24 of 24 items passed, 2275 s
    PASS  ir           2 of 2 items passed, 2286 s
            2.029 % (at most 2.2), 14.2 mV at load_slew16123 (247.428, 74.79)
    PASS  drc          3 of 3 items passed, 2547 s
    PASS  mutants      2 of 2 items passed, 2573 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail lock_bank: no run of its own has judged this GDS
            fail txn_table: build/signoff/txn_table/report.json says FAIL, but changed since: rtl/bank/...
    figures: ... setup_slack_ns=0.024413 hold_slack_ns=0.009451 power_mw=48.371 synth_cells=24678
    SIGNOFF FAIL lock_tile (not signed off): 25 passed; failed: routing, levels; open: equiv, rtl

What stands:

* routing: the rule deck timed out; the configuration now gives the tile three times every time-out.
* levels: the bank's GDS was streamed again in the clean rebuild after the bank's own run, and the transaction
  partition's last whole run failed. Both partitions need a whole run on the final files before the tile's.
* equiv and rtl: the partitions' scan inputs that the tile's chains feed, then listed in signoff/pending with
  'tool:'. Settled by run F below.

Run F: the tile's equivalence and RTL checks with the bank scan inputs held
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off command's help for [[inserted]] names ``INSTANCE/PIN`` as well as ports under ``hold``. The tile's
entry now holds ``u_bank_*/scan_in[0]`` and ``u_bank_*/scan_in[2]`` at 0 besides ``scan_en``: the tile's chains
feed those pins from tile flops, where the RTL ties them to the tile's ``scan_in`` ports, and the bank's own
equiv and rtl checks prove that with ``scan_en`` at 0 no bank register reads a scan input. ``signoff run
signoff/lock_tile.toml --only equiv,rtl`` on the layout of the run of record, signoff 1.6d, 2 minutes::

    PASS  equiv        6 of 6 items passed, 32 s
            pass macros: 943 of 943 macro inputs proved equal to the synthesised netlist
            note: compared only with scan_en = 0, u_bank_*/scan_in[0] = 0, u_bank_*/scan_in[2] = 0
    PASS  rtl          7 of 7 items passed, 105 s
            pass registers: 7377 of 7398 registers' next states proved equal to the RTL
            pass macros: 943 of 943 macro inputs proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
            note: not a full proof: 21 of 23286 compare points rest on 20000 random cycles (u_ingress.hash_word[119], ...)

The 21 points that rest on random runs are bits of the ingress hash word; they are not proved. The rows
lock_tile:equiv and lock_tile:rtl were taken out of signoff/pending.
