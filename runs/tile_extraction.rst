Tile margin and the extraction of long wires
=============================================

In release 1.1 the tile signed off with only +0.6 ps of setup slack, on the path from ``req0_data[102]`` into
``u_ingress.word_seen[102]``, while the flow's own final timing of the same layout read the path at +19.6 ps
under its flow margins. The ECO kept 30 ps of setup slack to cover that gap. We traced the gap to the
extraction of one long wire, and the flow now extracts routed wires as sign-off does.

Cause
-----

We timed the 1.1 tile (a2a8948, built again on 2026-12-24 at 14:43 UTC) in the flow's own session twice: once
on the router's extraction, as the flow did, and once on the SPEF of sign-off's parasitics group
(``signoff run signoff/lock_tile.toml --only parasitics,slack``, 14:55 UTC, setup +0.551 ps at the same path).
Both read the committed constraints and the same layout.

The path is the port buffer, two inverters and a BUFx3 that drives the register's D input. Nearly all the
difference lies on the wire between the INVx8 and the BUFx3 (net ``net13575``, about 250 um up the central
column):

=============================== ==================== ====================
Net ``net13575``                Router's extractor   Sign-off's extractor
=============================== ==================== ====================
total resistance                1,970 ohm            1,977 ohm
total capacitance               26.1 fF              26.9 fF
resistors                       42                   7, one of 1,790 ohm
slew at ``rebuffer582/A``       82.0 ps              125.7 ps
wire delay                      23.5 ps              39.4 ps
BUFx3 delay                     56.6 ps              63.4 ps
path slack, flow margins        +19.6 ps             +2.0 ps
path slack, committed SDC       +20.7 ps             +3.9 ps
=============================== ==================== ====================

The totals agree. The router's extractor cuts the straight M7 run into short pieces, so the timer sees a
distributed line. Sign-off's extractor keeps the run as one resistor and puts its coupling capacitance
(16.4 fF to one neighbour) on the far node, so the same wire reads as a lumped load behind the whole
resistance. That is 17.6 ps of the gap. The remaining 3.3 ps, on the same parasitics, are the timers'
own: the clock's mean-arrival reference is another register (``u_ingress.hash_word[4]`` at 607.6 ps against
``u_ingress.skid_word[1][30]`` at 611.1 ps), and the clock port's driver reads 18.6 ps against 24.1 ps.

Running the open extractor with the same rules and cut resistances on the DEF of the final stage gives a
SPEF that equals sign-off's byte for byte past its header, in 24 s at the tile.

Fix
---

- ``flow/extract.tcl`` runs the open extractor on a stage's DEF, and ``extract_routed`` in
  ``flow/timing.tcl`` reads its SPEF into the flow's session for both corners. The ECO's first timing,
  its second repair, its report, the final stage, the partitions' timing views, the checks' exports and
  the metal-only ECO stage use it. Placement and global routing keep the router's estimates.
- The tile's upper power mesh is filled in on the routed database ahead of the ECO (``7_route_mesh``),
  so the ECO repairs on the wires under the M8 straps. With the mesh added after the ECO, the tile went
  from -2.7 ps at the ECO to -4.9 ps at the final stage. With it ahead, the ECO's +0.7 ps stood at the
  final stage (1.1 RTL, built without flow margins, 15:20 to 15:40 UTC).
- The ECO's setup margin falls from 30 to 10 ps, covering the 3.3 ps of the timers' own difference.

Port buffers
------------

On the tile with spare cells, built with the two changes above, the ECO first put back 118 port buffers that
the repairs after the clock tree had taken out (sign-off wants a buffer at every port that switches). Their
return cost the request inputs 144.1 ps, the first repair won back all but 46.9 ps on extracted wires, and the
final stage read -12.4 ps. The clock tree stage now marks each port's own buffer dont_touch once it has placed
it, so no repair takes it out and the repairs time every port path with its buffer.

======================================== ======================= =========================
Tile with spare cells (2026-12-24)       Port buffers removed    Port buffers kept
======================================== ======================= =========================
buffers put back by the ECO              118                     0
ECO's setup once they were back          -144.1 ps               no change
flow, final stage, worst setup           -12.4 ps                -14.6 ps (at FF)
flow, final stage, setup at SS           not kept                +3.2 ps
flow, final stage, hold at FF            +9.3 ps                 +5.0 ps
sign-off's slack group, setup / hold     not run                 +10.4 / +9.9 ps
======================================== ======================= =========================

Both builds read the tile's flow margins of that time, and both route stages ran on six threads. The worst
setup of the second build is at FF, where those margins count the request inputs from the slow corner's clock
arrivals (README, Open items); sign-off does not read them.

Result on the main line
-----------------------

On the tile with spare cells and kept port buffers, as CI on 6905996 built it, sign-off's slack group reads
+10.4 ps of setup and the flow's session, on its own extraction of the same layout, reads the same paths within
0.4 ps:

=================================================== ============= =============================== ==================
Path (func, SS)                                     Sign-off      Flow, signed-off constraints    Flow, with margins
=================================================== ============= =============================== ==================
``scan_in[0]`` to ``u_relay_se.event_used[62]/SI``  +10.4 ps      +10.8 ps                        +10.8 ps
``req0_data[78]`` to ``u_ingress.word_seen[78]/D``  +19.7 ps      +20.1 ps                        +3.2 ps
=================================================== ============= =============================== ==================

The tile's setup is now limited by the scan inputs, whose chain heads stand where the relays and switch queues
are placed, up to the far side of the column from the pins, and by the long request wires, which the flow
margins hold tighter than sign-off does.

Tried and not kept
------------------

The request input registers (``u_ingress.word_seen``) were held within 40 um of the south edge, to cut the
long wire itself. Placement drew the hash logic after them: -123.2 ps at placement and 7,045 places of
overflow at global route. The region was removed.

The tile's flow margins were taken again (``make flow-margins``, 17:33 UTC) on the tile with spare cells and
kept port buffers, whose flat timing now reads the open extractor's parasitics too. The hold margins at the
registers that take a partition output rose to as much as 121 ps (``u_counters.count_low[20]`` behind
``u_bank_ne/scan_out[3]``: 178.1 ps on the views against 65.8 ps flat, where release 1.1 had 151.3 and 110.2 ps),
and the rebuilt tile stopped at its route gate with hold at -60.8 ps. The margins of the spare-cell layout
(commit b5b3a48) stay.

Not done
--------

The router's own routed-timing repair inside the route stage still reads its own extraction. It is
followed by the ECO, which reads the open extractor's.
