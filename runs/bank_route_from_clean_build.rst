Bank route from a clean build
=============================

A clean build of commit 59feadc, from an empty build folder, stopped at the bank's global route with 163
overflowed places and -154.4 ps of setup (hold +8.3 ps). The first route of every level had passed only because its
bank stages ran on the netlist of an earlier RTL.

Cause
-----

The first global route was nearly clean (19 overflows, -358 ps), but each of the five repair rounds added cells in
the strips between the macro columns, and overflow rose to between 116 and 179 while setup swung between -150 and
-309 ps. Of the 140 reported spots, 131 lay within 1.2 um of a register file pin edge in the two middle strips,
mostly on M4 (120 of 163), since every pin leaves on M4 beside the M5 blockage along the pin edges. Two things
crowded those edges: about 5,200 hold buffers on the macro write inputs, and a placement density of 0.68 that
packed the way logic against the edges while standard cells filled only about a third of the strips. The free-node
map's search encoded its 9-bit indices and compared them again at all 512 nodes inside its loop.

Fix
---

* The free-node map clears its lowest and highest free node from one-hot flags built octet by octet, with no encode
  and compare on the loop (commit 4f276fe). Its registers and ports behave as before: the equivalence check of the
  bank passed, and the tile bench passed 16 of 16.
* The macro halo in x went from 1.08 to 1.62 um and the placement density from 0.68 to 0.55. The outline is
  unchanged.

=================================== ========== =========== ==========
Clean build, at global route        Overflow   Setup (ps)  Hold (ps)
=================================== ========== =========== ==========
commit 59feadc                      163        -154.4      +8.3
free-node map only                  54         -106.7      +8.7
free-node map and 1.62 um halo      7          -126.4      +9.2
all three changes                   0          +10.8       +8.3
=================================== ========== =========== ==========

With all three, detailed routing, the ECO stage and the final stage gave 0 markers, setup +29.8 ps at SS, hold
+8.2 ps at FF and 15,054 um2. The bank builds from synthesis to its final stage in under two minutes at 8 threads.

Not checked
-----------

* The router reports 8 shorts on M5 among cells, supplies, fill and blockages that it does not count as markers.
  They were not listed or examined.
* Hold repair still puts about 5,200 buffers on the macro write inputs, because the gated macro clocks arrive late.
  Clock skew in the bank read 78 ps after the tree and 123 ps after global route.
* The repair rounds on global routes do not keep their best result and can make it worse.
