First route of every level
==========================

Every level went through clock tree, global and detailed routing, an ECO stage on the markers, fill, the final
netlist and GDS (about 23:20, flow of commit 916a823 on the netlists of the RTL then in the tree). The partitions'
timing views were written from the routed layouts, one corner a session, and the tile was built on them.

Causes and fixes
----------------

* The first detailed route of the bank left about 3,000 markers where vias dropped on the register file pins
  clashed with the M4 supply bars beside them. An M5 blockage 0.08 um wide along each pin edge cleared them.
* Back-to-back macro columns stood 10 nm apart and gave 192 spacing markers. The route stage now abuts them.
* Some ports sat against M5 straps at the die edge. The route stage moves them by whole tracks (10 in the
  transaction partition, 23 in the tile).
* Sign-off's electrical check failed on 20 ports of the transaction partition with no buffer. The clock tree stage
  now gives every switching port a buffer of its own.
* The router's congestion report is written before its extra rounds clear the congestion, so the overflow gate now
  reads the log's last congestion table.
* The tile's first tree was balanced against bank views written from placement (see the project checks' record of
  that run): the top's registers were clocked about 1.1 ns after the banks'. Views from the routed banks fixed it.

Results
-------

Setup WNS at SS and hold WNS at FF in ps, from the flow's own timing, with extracted parasitics after routing.

============ ============ ========= ====== ========== ========== ======== ===========
Level        Stage        Setup     TNS    Hold       Overflow   Markers  Area (um2)
============ ============ ========= ====== ========== ========== ======== ===========
lock_bank    cts          +8.7      0      +8.2                           14,790
lock_bank    grt          -34.4     -538   +8.7       0                   14,904
lock_bank    final        +3.8      0      +8.3                  0        14,907
txn_table    cts          +15.6     0      +8.0                           6,465
txn_table    grt          +19.4     0      +8.3       0                   6,491
txn_table    final        +23.5     0      +9.0                  0        6,491
lock_tile    cts          +2.1      0      +8.1                           112,787
lock_tile    grt          +18.0     0      +10.2      0                   113,184
lock_tile    final        +14.3     0      +9.7                  0        113,184
============ ============ ========= ====== ========== ========== ======== ===========

Sign-off's slack, electrical, routing and clocks groups passed on each level (``--only``, not a whole run): setup
15.6, 30.2 and 18.1 ps, hold 7.8, 8.6 and 9.4 ps, clock latency 0.593 ns (bank, with the assumed 300 ps source),
0.548 and 0.506 ns, skew 34, 9.9 and 31.8 ps.

What stands
-----------

* The bank's free-node search misses by 231 ps after the first global route and by 34 ps after repair. Detailed
  routing was started 50 ps short and recovered to +3.8 ps. The RTL path (``u_free_nodes``) should be shortened.
* The trees arrive 60 to 90 ps before the plan's window of 560 to 640 ps, although insertion and skew meet their
  limits in the flat check.
* The final bank and tile stages of this run were made without synthesizing again (make's ``-o``), on the bank
  netlist of an earlier RTL. A clean build of commit 59feadc from an empty build folder stopped at the
  bank's global route with 163 overflowed places and -154.4 ps of setup, so the bank does not yet route from its
  current RTL. CI builds the tile on the placed partition views until it does.
* Not run: DRC, LVS, antenna, IR drop and a whole sign-off run. Repeatability was checked on the transaction
  partition only.
