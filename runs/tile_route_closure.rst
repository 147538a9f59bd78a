Tile route closure
==================

The clean build of 68201b0 left the tile's detailed route at -24.3 ps of setup on ``rsp0_ready`` and with 9 open
nets at extraction. These runs took the tile to a routed, extracted GDS. Each was made from the working tree of
the day in a scratch build folder of its own, with the partitions built first and the tile on their views, at 8
threads.

Response ready
--------------

Right after the clock tree, before any repair, the worst paths of the tile were the 45 enables of each response
lane's pin registers::

    rsp0_ready (in)                      1224.82   input external delay 620 ps, from the reference register
    port_buffer9085/Y (BUFx4)            1271.38
    remap8680/Y (NOR2x2)                 1298.39
    rebuffer3330/Y (BUFx6f, fanout 44)   1330.63
    _39453_/Y (OA332x1)                  1428.81
    u_response_0.pin_used[42]/D          1443.96   required 1409.15, slack -34.81

The reference register of the input budget is clocked at 603.6 ps late and the capture register at 513.1 ps
early, a spread of 90 ps of which the 5% derate on a 560 ps insertion is most. A port path has no common clock
path, so none of it is credited back. At SS about 220 ps remain between pin and register. At FF the hold check
from a zero minimum input delay needs about 50 ps of path, and pin_used[14] and [43] missed hold by 4 ps before
repair. Hold buffers on the shared ready net then took the setup. The skew of the lane's registers to the mean
was only -11 to +14 ps, so no clock adjustment could help.

The RTL change (db02268) gives each lane two pin slots and a registered pointer to the one at the pins. Only the
pointer and the two valid bits see ``rspN_ready``. The bench still gives 15 cycles of idle latency and 2.000
requests a cycle, and the tile's mutant runs catch 29 of 30 and 18 of 20.

Bank channels
-------------

With the new slots the tile's global route ended at +10.3 ps, but one track over in two cells at the inner mouth
of the west bank channel. Placement had put 3,607 cells into the west channel and 3,236 into the east one,
1,973 of them slew buffers. A soft blockage over both channels (042e4a2) took the overflow to 0 and the global
route to +18.1 ps.

Gate estimate
-------------

The detailed step estimated the wires again from the saved guides and read -5.0 ps, where the global session
read +18.1 and the detailed route came out at +16.1. The global session now writes its slack for the gate
(042e4a2). The same commit dropped the estimate that the router starts from, and the bank's routed setup fell
from +29.8 to +5.9 ps on an identical global route; 42367cc put the estimate back.

Open partition pins
-------------------

Routed at +16.1 ps setup and +8.2 ps hold, the tile kept 9 markers through four rounds of rip-up, and the final
extraction found the same 9 nets open::

    Metal Spacing  net:_07657_ inst:u_bank_sw  (177.738, 47.400) - (177.822, 47.424) on M4
    Short          net:_07418_ inst:u_txn      (258.048, 75.600) - (258.072, 75.691) on M5
    [ERROR RCX-0577] 9 faults of the layout; no parasitics are kept.

Every bank failed at its ``evt_data[18]``. An abstract written with a bloat of one shows why: the bank's own wire
for that pin runs on the next track (177.061 to 177.779 um, 47.376 to 47.448 um), and the default abstract grows
it into an obstruction that abuts the pin, so the top's router sees another net's metal there. These did not
help and were undone:

* Longer partition pins. 0.3 um shorted to the transaction partition's VSS at its edge. 0.2 um broke the bank's
  own route (1,122 markers), 0.15 um overflowed its global route and 0.12 um routed it at +5.9 ps but moved the
  tile's failure to another bank pin.
* Cutting the obstructions back by 0.05 um round each pin let the router into the notches, and the tile's route
  ended with 2,673 markers.
* A wider placement halo beside the partitions (1.08 and 1.62 um) overflowed the global route in the strips
  beside the transaction partition (4 and 12 cells).
* No holding back of M7 cleared one overflowed cell, and detailed routing then ended with 3,007 markers.
* Closing the partitions' layers M1 to M6 beyond a 2 um edge band overflowed the global route in 61 cells.
  The default abstract already leaves the top the gaps between grown shapes (8.75 million tracks of capacity
  against 6.65 million with the band closed).

Abstracts written with a bloat of one (7c24e96) gave the tile a global route without overflow and a detailed
route with 0 markers.

================================== ========= ========= ======== ======= =========================
Run                                Stage     Setup     Hold     Markers Overflow (global route)
================================== ========= ========= ======== ======= =========================
clean build of 68201b0             route     -24.3     +8.2     9
response slots                     grt       +10.3     +8.5             2
and channel blockages              route     +16.1     +8.2     9       0
and abstracts at a bloat of one    final     +12.6     +10.3    0       0
================================== ========= ========= ======== ======= =========================

What stands
-----------

* The top's wires use gaps over the partitions on M2 to M6, as they did with the grown abstracts. Sign-off's
  DRC and LVS of the merged GDS judge them.
* The runs above come from scratch folders. The figures of record are those of the main build and of the
  sign-off runs in runs/runs.rst.
