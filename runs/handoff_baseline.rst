Hand-off views on the baseline build
====================================

The baseline build of e3812b1 (layout inputs as in 0a35556) was copied into a build folder of its own, and
``make handoff`` ran on it, then ``make handoff-selftest``. The databases were taken as they stood. The only
sessions beyond the hand-off's own were the tile's LEF and Liberty, one corner a session, about 30 s in all, and
no synthesis or layout stage ran. The whole target took about a minute at 4 threads.

Results
-------

================ ==================================================================== ========
Read-back        Figures                                                              Result
================ ==================================================================== ========
LEF and Liberty  449, 239 and 538 signal pins (tile, bank, transaction partition),    pass
                 the same in both views, and 56, 0 and 164 pins without an arc,
                 all of them reserved bits
Corners          clock to ``req0_ready`` of the tile 653.4, 460.1 and 349.5 ps at     pass
                 SS, TT and FF, and the partitions' arcs faster in the same order
SDC              18 files read without a message, with port slacks from 7.2 ps        pass
                 lower to 32.8 ps higher than under the committed sets
GDS              top cell ``lock_tile``, bounding box 0.046 um past the LEF outline    pass
                 at most, four banks (two mirrored) and one transaction partition
Self-test        six bad inputs, each failed on its own fault                         pass
================ ==================================================================== ========

From the tile's ``func`` read-back at SS::

    handoff-read-sdc: max in slack 25.6 committed, 58.4 here (+32.8 ps)
    handoff-read-sdc: max out slack 15.3 committed, 33.9 here (+18.6 ps)
    handoff-read-sdc: min in slack 25.3 committed, 58.0 here (+32.7 ps)
    handoff-read-sdc: min out slack 38.4 committed, 57.1 here (+18.7 ps)

Reference arrival
-----------------

The first plain files counted every port delay from the mean arrival, and their port slacks differed from those of
the committed sets by up to 35 ps in both directions. The committed sets give the register nearest the mean as a
reference pin, and the timer derates that register's clock path like any other. Inputs then count from its late
arrival for setup and its early one for hold, and outputs the other way round. The first generator also read the
constraints before the parasitics, so it picked another reference register than the sign-off would.

The generator now reads the parasitics first, writes the delays from the mean, which is the budget's own reference,
and states the reference register's early and late arrival in a comment. The read-back allows a slack to rise by
at most that spread (41.5 ps at most on the bank and 65.5 ps on the tile at SS) and to fall by at most 15 ps, the
timer's reconvergence credit on the reference register's path, which plain numbers can't carry.

Not run
-------

* The tile's ``func`` file at SS was also read once by OpenROAD itself on the same netlist, with no message and
  port slacks within 1.2 ps of the target's read-back. The other files were read only by the target's sessions.
* No IR-drop run was made on this build, so the current per rail in Integration notes is estimated from the
  levels' power in the whole runs.
* ``make handoff`` is not a step of CI.
