Hand-off views on the record build after the configuration and forwarding fixes
================================================================================

``make handoff`` (2026-12-25, 20:14 to 20:18 UTC) and then ``make handoff-selftest`` (20:19 to 20:20) ran on the
working build whose whole sign-off runs made the record after the configuration and forwarding fixes (layout
inputs of df54733, README, Releases), with the scripts of 4a0caf8, which are those of that record. The databases were taken
as they stood; the only sessions beyond the hand-off's own were the tile's TT and FF timing views, one corner a
session. The self-test ran beside the start of a whole sign-off run of the bank on the same build, which reads no
file that the hand-off writes.

Results
-------

================ ==================================================================== ========
Read-back        Figures                                                              Result
================ ==================================================================== ========
LEF and Liberty  449, 239 and 538 signal pins (tile, bank, transaction partition),    pass
                 the same in both views, and 56, 0 and 164 pins without an arc
Corners          clock to ``req0_ready`` of the tile 648.7, 462.2 and 354.6 ps at     pass
                 SS, TT and FF; the bank's clock to ``cfg_ready`` 459.9, 324.1 and
                 245.5 ps, the transaction partition's 342.2, 237.1 and 177.6 ps
SDC              18 files read without a message, with port slacks from 9.4 ps lower  pass
                 to 36.1 ps higher than under the committed sets
GDS              top cell ``lock_tile``, bounding box 0.023 um past the LEF outline    pass
                 at most, four banks (two mirrored) and one transaction partition
Self-test        six bad inputs, each failed on its own fault                         pass
================ ==================================================================== ========

The target ended with ``handoff: 39 files in build/handoff, every view read back`` and the self-test with
``handoff-selftest: every read-back failed on its bad input``.

From the tile's ``func`` read-back at SS::

    handoff-read-sdc: max in slack 10.2 committed, 46.3 here (+36.1 ps)
    handoff-read-sdc: max out slack 45.2 committed, 66.9 here (+21.7 ps)
    handoff-read-sdc: min in slack 36.3 committed, 72.4 here (+36.1 ps)
    handoff-read-sdc: min out slack 23.5 committed, 45.2 here (+21.7 ps)

The generator's session took the tile's ``clk`` reference at ``u_switch.g_bank[0].u_queue.entry[5][88]`` (mean
546.9 ps, early 510.8, late 583.0 at SS). The largest drop against the committed sets was 9.4 ps (the tile's
``func`` hold at FF on its outputs, 31.5 committed, 22.1 here), inside the read-back's fixed 15 ps bound for the
reconvergence credit.

Against the candidate's build
-----------------------------

On the candidate's build of release 1.2 the same target stopped at the tile's ``func`` read-back at SS, where the
worst output hold was 17.5 ps lower in the plain file than under the committed constraints (README, Open items).
On this build the drop is at most 9.4 ps at any level, mode and corner, so every read-back ran. The 15 ps bound is
still a fixed number in scripts/handoff.mk and not the credit that the timer reports on the reference register's
path; no check here compares the two.

Not run
-------

* DRC and LVS of the GDS, the LEF pin shapes against the GDS, and the Liberty views against flat timing are not
  checked by the target.
* ``make handoff`` is not a step of CI, and it was not run on a clean checkout of this commit.
