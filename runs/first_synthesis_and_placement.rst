First synthesis and placement
=============================

Every level was synthesized at full size and placed on its floorplan with scan stitched, at the slow corner with
the functional constraints, 5% OCV and the setup uncertainty in. Clocks were ideal and wires were estimated from
placement, so the slacks are estimates.

Bucket size
-----------

The first synthesis at W = 12 (about 20:21, commit 0f12ff0 for the bank) gave 20,505 cells for a bank, 22,419 for
the transaction partition and 24,424 for the top's own logic, against 50,000, 35,000 and 25,000 planned. Only the
bank grows with W, through its way slices, so we moved to W = 16 (commit 3aed8dc), the largest size that the
specification accepts. At W = 16 the bank came to 23,454 cells with 36 macros (commit cbde587). We did not pad the
design to reach the planned count.

Placement
---------

The first bank floorplan followed the plan, with back-to-back macro column pairs and a strip after each pair. At the
synthesized area it could not reach 62% without crowding the logic, so the head columns now stand face to face
around shared strips. The first placement overflowed global routing on 8 edges at the register file pin edges;
widening the macro halo from 0.54 to 1.08 um cleared them (commit ef02e97).

============= ====================== =============== =========== ========== ===================
Level         Outline (um)           Utilization     WNS (ps)    TNS (ps)   Cells placed
============= ====================== =============== =========== ========== ===================
lock_bank     176.26 x 137.43        59.0%           +54.6       0          29,379
txn_table     82.46 x 129.06         59.3%           +56.6       0          25,811
lock_tile     458.35 x 286.47        channels 11.6   +80.7       0          29,918 own
============= ====================== =============== =========== ========== ===================

The counts exclude taps. Global routing had no overflow at any level (usage 30%, 25% and 4.4%). SLVT was 18.7%,
2.8% and 4.3% of cells. The figures are from the run at commit 7693670, about 21:00.

Paths kept from this run:

* bank resolve loop, ``loop_head_q[114]`` to ``loop_head_q[124]``: +272 ps
* bank worst path, register file read data to ``candidate_q``: +54.6 ps
* network input, ``rsp1_ready`` to ``u_response_1.pin_used[13]``: +80.7 ps, the tile's worst path
* network output, ``u_ingress.pin_ready[1]`` to ``req1_ready``: +87.7 ps

Not checked in this run: clock trees, hold, routing and IR drop. The early sign-off of each placed DEF ended SIGNOFF
PARTIAL with lock, sdc, constrained, exceptions and taps passing.
