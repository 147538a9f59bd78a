Tile routing in the channels
============================

The partitions own M1 to M6. Until these runs their abstracts showed each shape at its own outline, so the tile's
router laid top wires in the gaps between partition wires on M2 to M6. Chip assembly can't accept that, since the
partitions' own extraction and sign-off never saw those neighbours, and it also gave the tile's routing rule check
744,000 obstruction shapes a bank to read. The runs below close M1 to M6 over every partition and route the top in
the channels and on M7 over the partitions. Each was made from the working tree of the day in a scratch build
folder at 8 threads, partitions first and the tile on their views.

Closed abstracts
----------------

The abstracts now close every layer that a partition uses over its whole outline, pins apart. The first run took the
tile's global route capacity from 11.65 million to 6.17 million tracks, against a demand of 0.91 million, and
overflowed in 2,131 places (M3 717, M5 885, M7 410, horizontal 93). The map put nearly all of it in the east side
channel, at the upper and lower corners of the transaction partition::

    violation type: Vertical congestion
        comment: capacity:32 usage:37 congestion:5
        bbox = (277.0200, 205.2000) - (277.5900, 205.7700) on Layer -

A gcell row across the 11.6 um channel holds about 20 gcells of 32 vertical tracks (M3, M5 and M7 after the 10%
adjustment), so about 640 tracks, and 694 nets crossed it. We read their terminals. Most ran between chains of
slew buffers, 2,900 of which stood in line with the side channels: in the mouths of the bank channels and at the
east edge of the central column. Global routing then added 14,081 more. The router's repair buffers nets over and
into hardened blocks against crosstalk, beyond every slew, capacitance and fanout limit, and with the partitions
closed the only rows near those nets are the channel mouths. Setup fell to -267 ps after the first repair round.

We made three changes for the second run:

* The tile turns the crosstalk buffering off (``CROSSTALK_REPAIR``, tools/). Slew, capacitance and fanout are still
  repaired, and sign-off judges them.
* Each relay box starts at the transaction partition's edge instead of the bank's, so the relays of a north bank
  stand over the partition's width and their nets to the south half cross it on M7.
* Soft blockages cover the strips of the central column in line with the side channels, above and below the
  partition, so that no cell pulls a north-south net into a channel.

Global routing then overflowed in one gcell, at the partition's north-east corner (capacity 18, usage 19), where
twelve tie cells for constant event bits stood just above the corner and their nets ran down the partition's edge
to pins at its very end.

Pins at the ends of the edges
-----------------------------

The transaction partition's event pins had taken the middle of its side edges, 98 pins a bank on M4 at three tracks.
A south bank's events then ran up the side channel from below the partition and a north bank's down from above it.
Each bank's events now take the end of the side edge that faces its relays, 2 um short of the corner, so they leave
the channel at once. The global route of that run had no overflow and reached +14.9 ps setup and +9.6 ps hold.

Detailed routing left 158 markers, 138 of them shorts between top wires and the transaction partition at its
south edge::

    Short  net:_07464_ inst:u_txn  (217.909, 77.824) - (218.003, 77.856) on M6

The router reached every south pin (M5) by a via from M6 inside the partition, not along M5 from below. The closed
obstruction took the bounding box of all shapes, and the supply straps' ends overhang the outline by 23 nm, so the
obstruction reached 23 nm below the edge and closed the pins' own tracks to a wire from outside. The side edges
had no overhang, and the banks' and the side pins routed. The abstract now cuts every closed layer back to the
outline and adds an obstruction only for each strap end that overhangs it. Detailed routing then ended with 0
markers.

ECO port buffers
----------------

That route ended at -21.5 ps setup after the ECO stage. The stage puts back the buffer of every input port that the
routed repair had taken out (36 at the tile), and then decided on repair from the slack measured before it. A buffer
put back costs its path up to 60 ps, so the stage now times the paths again after putting them back (-55.0 ps on
estimated wires), and the repair brought the final layout to +12.9 ps.

Results
-------

============================================= ========= ========= ======== ======== ========== ============
Run                                           Setup     Hold      Overflow Markers  Capacity   Top buffers
============================================= ========= ========= ======== ======== ========== ============
baseline (e3812b1), shapes at own outline     +17.1     +9.4      0        0        11.65 M    17,014
closed abstracts                              -54.8 grt           1,930             6.12 M
crosstalk buffering off, relays, strips       +17.6 grt +9.4      1                 6.12 M
event pins at the ends                        +14.9 grt +9.6      0        158      6.16 M
obstructions cut to the outline               -21.5     +10.1     0        0        6.17 M
ECO times its port buffers                    +12.9     +8.0      0        0        6.17 M     1,078
============================================= ========= ========= ======== ======== ========== ============

Setup and hold are the flow's own figures after the final stage, or after global routing where marked grt. Top
buffers counts the repair's slew buffers of the final layout.

On the last layout the sign-off command's layout and timing groups (placement to exceptions) passed with +8.1 ps
setup and +6.3 ps hold, and its routing rules passed in 3 minutes, where they had run for more than two hours on
the open abstracts.

Flat timing at the network ports
--------------------------------

Flat timing across both levels on that layout (make flat-timing, budget-table) missed where the tile alone met::

    func   SS     setup      -24.0     -291.2        36
    func   FF     hold        -4.3       -9.1         5
    budget-table: FAIL, 1 buses miss their budget: evt_data (hold, u_bank_se, -2 ps)

The setup misses are the response lanes' data outputs, from ``u_response_N.front`` through the slot multiplexers
and the port buffer. The hold misses are request inputs into ``u_ingress.word_seen``. The constraints count the
network budgets from the register nearest the mean clock arrival. On the partitions' views the tile sees only its
own registers, so that register is a top register whose clock path the port registers share almost to the leaf,
and the common path is credited back. Flat, the mean takes in the partitions' 24,428 registers, the register
nearest it sits in a partition, and only the trunk is shared. The ports then read about 30 ps worse in setup and
13 ps worse in hold, and the bank outputs' hold into the relays likewise.

We tried three ways of covering that difference in the tile:

======================================== ============ ============ ============ =================================
Attempt                                  Tile setup   Flat setup   Flat hold    Outcome
======================================== ============ ============ ============ =================================
none (margins 10 and 5 ps, hold 8 ps)    +12.9        -24.0        -4.3         budget table misses by 2 ps
setup margins 40 ps, hold margin 18 ps   +5.9 (+2.2)  -29.2        +5.2         a port buffer missing at rsp1_ready
input port buffers held from the tree    -1.4                                   route ends at +0.4 ps
hold margin 18 ps alone                  -0.2                                   ECO puts back 32 port buffers
hold margin 15 ps alone                                                         global route overflows once
======================================== ============ ============ ============ =================================

Tile setup is the flow's final figure, with sign-off's in brackets where it was run. The routed repair takes out
the buffers of input ports where they cost time, and the ECO stage puts them back, which cost up to 97 ps. Held
from the tree on, they cost the same inside the route. The larger margins trade the input paths' setup against
their hold. None of the attempts closed the flat setup of the response outputs, so the layout of record keeps the
first settings, and the flat misses stand in signoff/pending with their figures.

What stands
-----------

* A top wire never enters a partition below M7 now. The bank pins that face the transaction partition (about 18 um
  of each bank's pin stretch) still route along the side channels to their relays.
* The third run, with a mix of old and new scripts, was stopped and is not counted.
