Hand-off views on the build of 59b1d52
======================================

The build of record is ``make signoff`` on commit 59b1d52 from a clean checkout. A copy of its build folder was
taken, ``make handoff`` ran on it, then ``make handoff-selftest``. A dry run first showed no synthesis or layout
stage, and every layout database was taken as it stood. The only sessions beyond the hand-off's own were the
tile's LEF and Liberty, one corner a session. The target took 70 s and the self-test 21 s, at 4 threads.

This is the first hand-off of the layout whose top routes only in the channels and on M7 over the partitions. The
partitions' abstracts close M1 to M6 over their whole outline, and the transaction partition is 79.110 x 130.680 um
(it was 79.110 x 135.000 um in the baseline).

Results
-------

================ ==================================================================== ========
Read-back        Figures                                                              Result
================ ==================================================================== ========
LEF and Liberty  449, 239 and 538 signal pins (tile, bank, transaction partition),    pass
                 the same in both views, and 56, 0 and 164 pins without an arc,
                 all of them reserved bits
Corners          clock to ``req0_ready`` of the tile 671.8, 488.3 and 382.6 ps at     pass
                 SS, TT and FF, and the partitions' arcs faster in the same order
SDC              18 files read without a message, with port slacks from 0.5 ps        pass
                 lower to 33.2 ps higher than under the committed sets
GDS              top cell ``lock_tile``, bounding box 0.023 um past the LEF outline    pass
                 at most, four banks (two mirrored) and one transaction partition
Self-test        six bad inputs, each failed on its own fault                         pass
================ ==================================================================== ========

From the tile's ``func`` read-back at SS::

    handoff-read-sdc: max in slack 18.7 committed, 51.9 here (+33.2 ps)
    handoff-read-sdc: max out slack -23.3 committed, 2.0 here (+25.3 ps)
    handoff-read-sdc: min in slack 1.8 committed, 35.0 here (+33.2 ps)
    handoff-read-sdc: min out slack 80.5 committed, 100.7 here (+20.2 ps)

Against the baseline
--------------------

================================ ======================== ========================
Figure                           Baseline, e3812b1        59b1d52
================================ ======================== ========================
Transaction partition outline    79.110 x 135.000 um      79.110 x 130.680 um
Tile pins, edges and spans       south M5, west M4        the same spans
Mean ``clk`` arrival, SS/TT/FF   508.7, 359.1, 273.7 ps   499.2, 352.0, 268.3 ps
Mean ``ring_clk``, SS/TT/FF      272.5, 193.6, 148.2 ps   322.4, 230.8, 178.0 ps
Tile ``clk`` spread at SS        65.5 ps                  66.3 ps
GDS past the outline             0.046 um                 0.023 um
Port slacks, plain - committed   -7.2 to +32.8 ps         -0.5 to +33.2 ps
Tile max out slack, committed    +15.3 ps                 -23.3 ps
================================ ======================== ========================

Scan chain lengths, bump feeds and the strap counts are the same as in the baseline.

Tile output at SS
-----------------

The committed tile constraints, read by the generator on the tile's routed database with the partitions' SS views,
put the response data outputs 23.3 ps short of their 620 ps budget at SS. The worst path runs from
``u_response_0.front`` through the slot multiplexers and the port buffer to ``rsp0_data[30]``::

    466.0 1418.0   clock network delay (propagated)
    -29.0 1389.0   clock uncertainty
      7.9 1396.9   clock reconvergence pessimism
          1396.9 ^ u_switch.g_bank[2].u_queue.entry[5][89]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -620.0  776.9   output external delay
           -23.3   slack (VIOLATED)

The reference register sits in the switch, and the timer credits only 7.9 ps of clock path that it shares with
the response lanes. The miss is close to that of the flat timing of these outputs in the channel routing runs
(-24.0 ps), which stands open among the pending sign-off items. The read-back still passes, because it compares
the plain file with the committed set, and both see the same paths. On the baseline build the worst output had
+15.3 ps.

Not run
-------

* No other reader than the target's sessions read the plain constraint files on this build.
* DRC and LVS of the GDS, the LEF pin shapes against the GDS, and the Liberty views against flat timing were not
  checked by the target.
* No IR-drop or power figure was made on this build. The notes keep those of the runs on 93f1946 until the whole
  sign-off run of this build has ended.
* ``make handoff`` is not a step of CI.
