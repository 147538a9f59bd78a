Tile placement after the ID register
====================================

The ID register of release 1.2 (Interface, Configuration ring) adds a 16-bit read at ring address 0x04 and 16
tie cells to the top. It changes the ring node's read multiplexer and nothing else, yet every tile built from
that RTL stopped at its route gate. The top's global placement moved as a whole, so we record here what
moved and what we tried. None of the tries is committed.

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

What stands
-----------

The top's placement is not stable against small changes of its netlist. Its logic can settle north or south
of the transaction partition, and only one arrangement routes. The ID register, its revision ties, the testbench
and reference model that read it, and the metal-only ECO stage that changes it are therefore not in the
repository's main line, and release 1.1 remains the signed-off release. The likely remedy is a floorplan that
decides the top's arrangement (where the ring node, the counters, the switch queues and the relays stand)
rather than leaving it to the placer, with every region sized for its members alone.
