Hand-off views of release candidate 1.1 (eae7f9d)
=================================================

``make handoff`` and ``make handoff-selftest`` ran on 2026-12-24 (01:35 to 01:50 UTC) on the build folder in
which the layout of eae7f9d was made and checked (flat timing, budget table, clock check and the sign-off's slack
group). That build holds the same partition layouts as release 1.0, whose files it took unchanged, and the tile
built from the committed files of eae7f9d. The clean checkout of that commit, where the sign-off runs of record
are made, rebuilds the same layouts from nothing (runs/signoff_runs.rst); the hand-off was not run again there.

Results
-------

================ ==================================================================== ========
Read-back        Figures                                                              Result
================ ==================================================================== ========
LEF and Liberty  449, 239 and 538 signal pins (tile, bank, transaction partition),    pass
                 the same in both views, and 56, 0 and 164 pins without an arc,
                 all of them reserved bits
Corners          clock to ``req0_ready`` of the tile 649.0, 459.6 and 350.6 ps at     pass
                 SS, TT and FF, and the partitions' arcs faster in the same order
SDC              18 files read without a warning, with port slacks from 11.5 ps       pass
                 lower to 36.6 ps higher than under the committed sets
GDS              top cell ``lock_tile``, bounding box 0.023 um past the LEF outline    pass
                 at most, four banks (two mirrored) and one transaction partition
Self-test        six bad inputs, each failed on its own fault                         pass
================ ==================================================================== ========

From the tile's ``func`` read-back at SS::

    handoff-read-sdc: max in slack 13.1 committed, 49.7 here (+36.6 ps)
    handoff-read-sdc: max out slack 56.6 committed, 78.6 here (+22.0 ps)
    handoff-read-sdc: min in slack 27.3 committed, 63.9 here (+36.6 ps)
    handoff-read-sdc: min out slack 20.8 committed, 42.7 here (+21.9 ps)

The committed tile constraints no longer leave the response outputs short at SS (-23.3 ps on 59b1d52): with
the pin slots at their pins, the worst output has +56.6 ps in the generator's session.

Against release 1.0
-------------------

================================ ======================== ========================
Figure                           59b1d52                  eae7f9d
================================ ======================== ========================
Mean ``clk`` arrival, SS/TT/FF   499.2, 352.0, 268.3 ps   559.6, 395.1, 300.9 ps
Mean ``ring_clk``, SS/TT/FF      322.4, 230.8, 178.0 ps   298.6, 213.0, 164.0 ps
Tile clock to ``req0_ready``     671.8, 488.3, 382.6 ps   649.0, 459.6, 350.6 ps
Port slacks, plain - committed   -0.5 to +33.2 ps         -11.5 to +36.6 ps
Tile max out slack, committed    -23.3 ps                 +56.6 ps
Scan chains 0 to 6 / 7           3,925 / 3,922 flops      3,926 / 3,927 flops
================================ ======================== ========================

The tile's registers are clocked later than in 1.0 (the tree has one more level), within the flat clock check's
limit (607.0 ps insertion at SS against 650). The twelve copies of the slot pointers add one flop to each of chains
0 to 6 and five to chain 7.

Again on the clean checkout of release 1.1
------------------------------------------

``make handoff`` and ``make handoff-selftest`` ran again on 2026-12-24 (05:29 to 05:41 UTC) in the fresh clone of
a2a8948, release 1.1, on the build of its ``make signoff`` (runs/signoff_runs.rst, Release 1.1), after that target
had ended and beside the first run of the release bars on ``lock_bank``, which reads no file that the hand-off
writes (a restart of the machine ended that run; the release bars ran again in a second fresh clone). Every
read-back passed with the figures above: 18 constraint files read without a warning, the tile's ``func`` read-back
at SS with the same four lines, the three corner arcs as in the table (lock_bank 423.9, 296.7 and 224.8 ps,
transaction partition 349.1, 242.7 and 182.5 ps), the GDS with one top cell and its 0.023 um gap. The self-test
failed on each of its six bad inputs::

    handoff: 39 files in build/handoff, every view read back
    handoff-selftest: every read-back failed on its bad input

Not run
-------

* DRC and LVS of the GDS, the LEF pin shapes against the GDS, and the Liberty views against flat timing are not
  checked by the target.
* ``make handoff`` is not a step of CI.
