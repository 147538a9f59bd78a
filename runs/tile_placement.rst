Tile placement after the ID register
====================================

The ID register of release 1.2 (Interface, Configuration ring) adds a 16-bit read at ring address 0x04 and 16
tie cells to the top. It changes the ring node's read multiplexer and nothing else, yet every tile built from
that RTL stopped at its route gate, because the top's global placement moved as a whole. This record gives what
moved, the tries that did not route (none of them is in the flow), the cause and the fixes that made the tile route.

What moved
----------

Centroids of each unit's registers after placement, in um. Release 1.1 and the tile with spare cells alone
(commit 41e36ee) agree closely; every build with the ID register differs in the same way.

================= ================= ================= ====================================
Unit              Release 1.1       Spare cells alone ID register (first build, 16:06 UTC)
================= ================= ================= ====================================
``u_ring``        216.6, 78.6       215.9, 75.8       224.5, 254.8
``u_counters``    219.1, 62.8       219.3, 62.6       227.8, 253.2
``u_core_config`` 216.5, 37.5       216.0, 37.9       226.7, 265.9
``u_relay_ne``    258.6, 233.6      258.1, 233.7      262.1, 129.3
``u_relay_sw``    194.4, 98.0       194.8, 97.2       197.3, 195.0
================= ================= ================= ====================================

The ring node, the status counters and the configuration registers went from the south part of the central
column (below the transaction partition, y 12 to 77.8 um) to the north part (y 208.4 to 286.5 um), and two
of the relays left their banks. The ring's pins enter the west channel at mid-height, so its nets then ran up
the channel and turned east at the transaction partition's north-west corner:

================================================ =========== ===================== ====================
Build                                            Placement   Global route, setup   Overflow
================================================ =========== ===================== ====================
ID register, release 1.1 flow                   -69.7 (CTS) -61.5 ps              1,030 at x 189, y 208
ID register, spare cells, extraction as sign-off -32.3 ps    -232.3 ps             963 at x 189, y 208
================================================ =========== ===================== ====================

Placing the tie pairs did not cause it: the same netlist placed without them read -69.9 ps after the clock
tree, against -69.7 ps with them. Synthesis is repeatable (the 1.1 RTL gives the 1.1 netlist byte for byte),
so the placer's answer changes with the netlist itself.

Tries
-----

Each try was built from the floorplan on the same netlist and read at global route. The placer keeps every
other cell out of a region's box, which decided most of the outcomes.

=================================================== ============ ============ ============================
Try                                                 Placement    Global route Overflow
=================================================== ============ ============ ============================
ring, counters and configuration in the whole south -398.0 ps    -215.8 ps    160,888; the switch and the
part                                                                          ingress went north
request ingress in the whole south part             -318.0 ps    not run      the rest went north
ring node in a 30 um box in the south part          -203.1 ps    -159.1 ps    12,938 in the east channel
ring, counters and configuration in a 45 um box     -75.7 ps     -129.3 ps    14,175 in the east channel
registers started at the spare-cell layout's places -148.2 ps    -233.8 ps    203,813 at every corner of
(seed in both placements)                                                     the transaction partition
request input registers within 40 um of the edge    -123.2 ps    not run      7,045 (1.1 RTL)
=================================================== ============ ============ ============================

The seeded placement came out best after the clock tree (-0.65 ps), but its global route overflowed at every
corner of the transaction partition.

Cause
-----

The top's nets were read on the layout of the fourth try below: which register or port drives each net, through
any buffers, and how long its bounding box is. The switch queues' registers drove three to nine times the wire of
the same queues in the spare-cell layout, and most of those nets were scan connections: a queue register of a
north lane fed the scan input of a register in a south lane, over buffers at the mouth of the bank channel. The
scan stage orders registers "in a serpentine over bands 5 um tall", but its two sorts ran the wrong way round, so
the order was by position along the band alone, and every chain ran up and down the whole height of its level,
partitions included. Each scan connection is a net during global placement, so the chains pulled registers of the
north and south ends together, and the placer's answer for the top swung with the netlist.

Fixes
-----

- The chains are ordered by band and then along the band (flow, scan stage).
- Fences decide the top's arrangement for global placement (plan, Floorplan): each bank lane (queue and relay) in
  the corner of the column beside its bank's request pins and the transaction partition's event port, the ingress
  and response lanes south, the ring node, counters and configuration north. Every top cell is in one fence, so
  that the scan stage's placement, which orders the chains, and the final placement agree. The fences are taken
  off after global placement.
- Each tile chain's registers next to its scan ports come from the south end of the column, where the ports are.
  With the chains by band, the chains whose top registers all stood in the north reached the south edge across
  the tile, and flat timing failed at ``scan_out[6]``.

Builds, each with the ID register, read at the stage named. Wire is the global route's total usage in its own units.

================================================ =========== =========== =========== ========= ==========
Build                                            Placement   Clock tree  Global route Overflow  Wire
================================================ =========== =========== =========== ========= ==========
bank lanes fenced, chains by x                   -177.9      -61.8       -541.5      185,383   2,344,304
every top cell fenced, chains by x               -125.3      -68.5       -527.0      420,231   2,749,326
every top cell fenced, chains by band            -98.8       -38.9       +8.5        1         552,902
the same from a clean build of every level       -85.2       -60.0       +7.0        0         547,513
with the flow margins taken again                             -11.5 (1)   +7.5        0
with the chains' port ends in the south          -60.5       +3.0        +3.7        0
================================================ =========== =========== =========== ========= ==========

(1) the first figure of that stage's log. The spare-cell layout of the main line used 988,442 units at global
route, and the bank's global route fell from 912,055 to 729,022 units with the chains by band.

The first three builds kept the partitions of the earlier integration; the others rebuilt every level from the RTL
(``make -j3 gds abstract-lock_bank abstract-txn_table``, then the tile again after each change). The last build is
the candidate of release 1.2:

=============== ================ ================ ===== =====================================================
Level           Final setup (ps) Final hold (ps)  DRC   Flat timing
=============== ================ ================ ===== =====================================================
``lock_bank``   +29.0            +10.3            0
``txn_table``   +35.1            +12.5            0
``lock_tile``   +2.5             +9.8             0     func SS +26.7, FF hold +9.7, shift pass, budget table
                                                        fits, clock 580.5 ps insertion and 69.4 ps skew at SS
=============== ================ ================ ===== =====================================================

The tile's figures are the flow's own, under its margins beyond the signed-off constraints. Before the ports'
change the same tile read -27.5 ps in flat timing, from ``u_switch.g_bank[0].u_queue.entry[7][48]`` in the
north-west lane to ``scan_out[6]``.

What stands
-----------

The tile routes with the ID register, and the arrangement of its top no longer rests on the placer's choice. The
fences are sized from the synthesized cell areas (the log of the floorplan stage prints each fence's cells and
fill, 37 to 49% in the lanes); a netlist that grows a lane by much more than a tenth needs its fence widened.
