Runs
====

One row for each run that decided something. Slacks in ps, setup at SS and hold at FF, area in um2 of the level's
cells and macros (the tile's with its partitions). Each run has a record in this folder.

============================== ========== ======== ======== ====== ======= ========= ===== =========
Run                            Level      Stage    WNS      TNS    Hold    Overflow  DRC   Area
============================== ========== ======== ======== ====== ======= ========= ===== =========
First synthesis and placement  lock_bank  place    +54.6    0              0
First synthesis and placement  txn_table  place    +56.6    0              0
First synthesis and placement  lock_tile  place    +80.7    0              0
First route                    lock_bank  final    +3.8     0      +8.3    0         0     14,907
First route                    txn_table  final    +23.5    0      +9.0    0         0     6,491
First route                    lock_tile  final    +14.3    0      +9.7    0         0     113,184
Bank route from a clean build  lock_bank  grt      -154.4          +8.3    163
Bank route from a clean build  lock_bank  final    +29.8    0      +8.2    0         0     15,054
Clean build after bank fix     txn_table  final    +23.1    0      +8.7    0         0     6,533
Clean build after bank fix     lock_tile  grt      -29.8           +8.9    0
Clean build after bank fix     lock_tile  route    -24.3           +8.2
Tile route closure             lock_tile  grt      +10.3           +8.5    2
Tile route closure             lock_tile  route    +16.1           +8.2    0         9
Tile route closure             lock_tile  final    +12.6    0      +10.3   0         0     114,260
Rebudget, clean rebuild        lock_bank  final    +14.8    0      +8.2    0         0     15,074
Rebudget, clean rebuild        txn_table  final    +34.1    0      +9.5    0         0     6,551
Rebudget, clean rebuild        lock_tile  final    +18.4    0      +9.3    0         0     114,301
make signoff, 93f1946          lock_bank  signoff  +26.8    0      +8.4    0         0     15,074
make signoff, 93f1946          txn_table  signoff  +44.9    0      +9.6    0         0     6,551
make signoff, 93f1946          lock_tile  signoff  +24.4    0      +9.3    0         0     114,301
Hand-off baseline, e3812b1     lock_bank  final    +14.8    0      +8.2              0     15,074
Hand-off baseline, e3812b1     txn_table  final    +34.1    0      +9.5              0     6,551
Hand-off baseline, e3812b1     lock_tile  final    +17.1    0      +9.4              0     114,302
Channel routing, closed        lock_tile  grt      -54.8                   1,930
Channel routing, strips        lock_tile  grt      +17.6           +9.4    1
Channel routing, pin ends      lock_tile  route    +15.4           +8.2    0         158
Channel routing, cut OBS       lock_tile  final    -21.5    0      +10.1   0         0
Channel routing, ECO timed     txn_table  final    +40.4    0      +13.4   0         0     6,467
Channel routing, ECO timed     lock_tile  final    +12.9    0      +8.0    0         0     113,597
Hand-off, 59b1d52              lock_bank  final    +14.8    0      +8.2              0     15,074
Hand-off, 59b1d52              txn_table  final    +40.4    0      +13.4             0     6,467
Hand-off, 59b1d52              lock_tile  final    +12.9    0      +8.0              0     113,597
Flat ports: pointer copies     lock_tile  grt      +1.5            +9.4    1
Flat ports: port by port       lock_tile  grt      -22.4           +8.2    0
Flat ports: response band      lock_tile  final    +0.4     0      +7.9    0         0
Flat ports: relay boxes held   lock_tile  grt      -372.7          +0.8    4,106
Flat ports: partition pins     lock_tile  grt      +6.6            +8.1    4
Flat ports: partition pins     lock_tile  final    +10.1    0      +7.1    0         0
Flat ports: input band         lock_tile  grt      -129.1          +3.7    5,866
Flat ports: second margins     lock_tile  grt      -178.3          +1.4    6
Flat ports: ECO clock port     lock_tile  final    -40.2    0      +8.7    0         0
Flat ports: ECO margin 30 ps   lock_tile  final    +11.4    0      +7.1    0         0
make signoff, a2a8948          lock_bank  signoff  +26.8    0      +8.4    0         0     15,074
make signoff, a2a8948          txn_table  signoff  +49.6    0      +13.4   0         0     6,467
make signoff, a2a8948          lock_tile  signoff  +0.6     0      +8.5    0         0
release bars, a2a8948          lock_bank  signoff  +26.8    0      +8.4    0         0     15,074
release bars, a2a8948          txn_table  signoff  +49.6    0      +13.4   0         0     6,467
release bars, a2a8948          lock_tile  signoff  +0.6     0      +8.5    0         0
Spare cells                    lock_bank  final    +2.0     0      +9.8    0         0     15,077
Spare cells                    txn_table  final    +23.5    0      +13.6   0         0     6,528
Spare cells                    lock_bank  signoff  +17.5           +5.0
Spare cells                    txn_table  signoff  +42.0           +13.4
Spare cells                    lock_tile  grt      -11.1           +1.2    2
Spare cells, gate at 15 ps     lock_tile  final    -5.7     -10.5  -3.8    0         0     113,725
Spare cells, new margins       lock_tile  grt      -5.6            -2.2    4
Spare cells, new margins       lock_tile  final    -0.4     -0.4   -3.4    0         0     113,807
Spare cells, new margins       lock_tile  signoff  +3.8            +8.2
Metal ECO rehearsal, 7a03a62   lock_tile  grt      -136.6          +1.4    315
Metal ECO rehearsal, 7a03a62   lock_tile  final    -23.7    -23.7  -1.4    0         0
Metal ECO rehearsal, 7a03a62   lock_tile  eco      -23.7    -23.7  -1.4              0
Extraction as sign-off, 1.1    lock_tile  final    -4.9            +11.1   0         0
Mesh ahead of the ECO, 1.1     lock_tile  final    +0.7            +11.2   0         0
Port buffers kept              lock_tile  grt      -9.2            +8.6    3
Port buffers kept              lock_tile  final    +3.2            +5.0    0         0
Port buffers kept              lock_tile  signoff  +10.4           +9.9
ID register with spare cells   lock_tile  grt      -232.3          +1.1    963
CI, 6905996                    lock_bank  signoff  +15.5           +5.4
CI, 6905996                    txn_table  signoff  +55.5           +11.2
CI, 6905996                    lock_tile  signoff  +10.4           +9.9
Whole runs, 6905996            lock_bank  signoff  +15.5           +5.4
Whole runs, 6905996            txn_table  signoff  +55.5           +11.2
Whole runs, 6905996            lock_tile  signoff  +10.4           +9.9
Fences, chains by x            lock_tile  grt      -527.0                  420,231
Fences, chains by band         lock_tile  grt      +8.5            +8.1    1
Fences, chains by band         lock_tile  final    +2.9     0      +9.6    0         0
Release 1.2 candidate          lock_bank  final    +29.0    0      +10.3   0         0
Release 1.2 candidate          txn_table  final    +35.1    0      +12.5   0         0
Release 1.2 candidate          lock_tile  final    +2.5     0      +9.8    0         0
Release 1.2 record             lock_bank  signoff  +29.2           +9.5
Release 1.2 record             txn_table  signoff  +35.8           +12.5
Release 1.2 record             lock_tile  signoff  +21.7           +9.8
Metal ECO rehearsal, 1.2       lock_tile  eco      +2.5     0      +9.7              0
Metal ECO rehearsal, 1.2       lock_tile  signoff  +21.7           +9.8
Forwarding RTL, first build    lock_bank  final    +25.7    0      +9.5    0         0
Forwarding RTL, first build    txn_table  final    +35.0    0      +13.4   0         0
Forwarding RTL, first build    lock_tile  final    +0.0     0      -0.2    0         0
Forwarding RTL, first build    lock_tile  signoff  +20.7           +8.1
Forwarding RTL, first build    lock_tile  flat     +25.7           -1.8
Margins taken again            lock_tile  grt      -0.2            -19.5   0
ECO margins                    lock_tile  final    -0.5     -0.5   -0.2    0         0
ECO margins                    lock_tile  flat     +25.7           +2.6
Outline at the locked area     lock_bank  final    +17.0    0      +8.1    0         0
Outline at the locked area     txn_table  final    +35.1    0      +12.5   0         0
Outline at the locked area     lock_tile  final    +10.8    0      +9.5    0         0
Outline at the locked area     lock_tile  flat     +9.3            +8.1
Record after the fixes         lock_bank  signoff  +16.9           +6.8
Record after the fixes         txn_table  signoff  +35.8           +12.5
Record after the fixes         lock_tile  signoff  +10.1           +9.5
============================== ========== ======== ======== ====== ======= ========= ===== =========

Rows named Flat ports give the tile flow's own figures, under its margins beyond the signed-off constraints
(Flat timing at the network ports, closure at the cause). Where their overflow is 4 or 6 tracks, it lies within
the layer adjustment's reserve with free tracks; the row of 1 track was read before the gate knew that reserve.
The signoff rows of Spare cells are the slack group alone, the tile's row at 15 ps comes from a gate that was
not committed, and the rows with new margins read the tile's flow under the margins of b5b3a48 (Spare cells at
every level).

The rows named Metal ECO rehearsal come from a tile routed past the gate for the rehearsal alone, whose 315 tracks
of overflow lie within the layer adjustment's reserve (Metal-only ECO rehearsal). The eco row is the metal-only ECO stage on that tile, which is not a stage of the release flow.

The rows Extraction as sign-off and Mesh ahead of the ECO are the 1.1 RTL built without flow margins, to compare
the flow's extraction with sign-off's (Tile margin and the extraction of long wires). The rows Port buffers kept
are the tile with spare cells on the flow of 2d008eb under the margins of b5b3a48, setup at SS and hold at FF
(the flow's final timing also reads setup at FF, -14.6 ps, where those margins count from the SS arrivals), and
its signoff row is the slack group alone. The row ID register with spare cells is the first of the builds in
Tile placement after the ID register. The rows CI, 6905996 are the sign-off layout and timing groups of ``.ci/run`` on a
fresh clone of that commit, which passed all 24 steps (README, Releases). The rows Whole runs, 6905996 are whole ``signoff run``
runs on a working build of that commit, each SIGNOFF PASS with its record check (README, Releases).

The rows Fences are the tile with the ID register on the partitions of the earlier integration, its top held by
fences for global placement, with the scan chains ordered as before (by x) and by band (Tile placement after the
ID register); the first stopped at its route gate. The rows Release 1.2 candidate are the flow's own final figures
of the build that the record ran on, the tile's under its flow margins, and the rows Release 1.2 record are that
run's sign-off slack (Sign-off runs, Release 1.2 record). The rows Metal ECO rehearsal, 1.2 are the metal-only
ECO stage on that candidate and the sign-off slack of its configuration's whole run (Metal-only ECO rehearsal).

The rows Forwarding RTL to Outline at the locked area are the builds of the configuration and forwarding fixes
(Configuration transfer and bank forwarding): the flow's own final figures under the tile's margins, the tile's
sign-off layout and timing groups, and flat timing at SS and FF. The rows Record after the fixes are the sign-off
slack of the whole runs of ``make signoff SIGNOFF_ARGS=--record`` on the last of those builds (Sign-off runs).

The bench's build and CI's function step, which changed no layout, are recorded in Bench build and the function
step.
