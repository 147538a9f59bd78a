Flat timing at the network ports, closure at the cause
======================================================

Release 1.0 (commit 59b1d52) signed off every level alone, but flat timing across both levels missed at the
network ports and the bank budget table missed at one bus (runs of record, run E in doc/checks.rst)::

    func   SS     setup      -24.0     -291.2        36     response data outputs, from u_response_N.front
    func   FF     hold        -4.3       -9.1         5     request inputs into u_ingress.word_seen
    budget-table: evt_data (hold, u_bank_se, -2 ps)

This record reads those paths stage by stage on the layouts of 1.0, rebuilt from a clean checkout on this
machine (the same figures as the runs of record), names where the time goes, and gives the changes made at
the tile to close them. The partitions' layouts and their sign-off are those of 1.0; neither partition was
changed.

Where the time goes
-------------------

Each path was reported stage by stage in the flat session (make flat-timing, scripts/flat_timing.tcl) and in the
tile's own session on its partitions' views, as its flow times it (make view-timing, scripts/view_timing.tcl),
with PORT_PATHS naming the three paths. Excerpts, in ps, SS for setup and FF for hold:

Setup, ``u_response_0.front`` to ``rsp0_data[30]``::

    flat                                                 tile on views
    539.7 ^ u_response_0.front/CLK        launch, late   539.7  (the same tree)
     55.4   front/QN                      clock to Q      55.4
     68.7   4 buffers of front's fanout   fanout tree     68.7
     33.0   remap16198 (OA22x2)           multiplexer     35.7
    103.6   3 buffers to the pin          to the pin     100.7
    800.3   data arrival                                 800.2
    452.3   u_bank_nw/...write_head_q[31]/CLK, early     472.4  u_ingress.hash_word[0]/CLK, early
     21.0   common path credited                          55.8
    -29.0 uncertainty, -620.0 output delay
    776.3   required                                     830.9
    -24.0   slack                                         30.8

Hold, ``req0_data[16]`` to ``u_ingress.word_seen[16]``::

    flat                                                 tile on views
    245.8   u_txn/g_input[3]...entries[0][22]/CLK, early 258.4  u_ingress.hash_word[0]/CLK, early
      0.0   input delay                                    0.0
     49.6   port, BUFx3, wire                             49.6
    293.9   u_ingress.word_seen[16]/CLK, late            293.9
      8.0 uncertainty, 0.0 common path, -2.3 hold time
     -4.3   slack                                          8.4

Budget, ``u_bank_se/evt_data[19]`` to ``u_relay_se.event_used[19]``: the tile's own timing reads the hold
slack at 46.4 ps, from the bank's own clock-to-output of 225.1 ps behind its clock pin. The budget table
measures the requirement at the bank's pin against the bank's promise instead: the relay register is clocked
at 282.3 ps, so with 8.0 ps of uncertainty, 3.3 ps of hold time and 9.7 ps of common path the pin must hold
until 29.5 ps after the bank's mean register arrival, where the bank promised 28 ps (8 ps of hold uncertainty
and its 20 ps output hold).

==================== ========================================================================================
Miss                 Where it goes
==================== ========================================================================================
-24.0 ps, setup      The data takes 260.6 ps from the launch clock. The budget leaves 303 ps (952 less
                     620 less 29) after the reference register, which flat is a bank register clocked
                     87.4 ps before the response register, with 21.0 ps of common path credited: 236.6 ps.
                     Of the 260.6 ps, 68.7 ps are the fanout tree of the one pointer that selects all 46
                     pins, and 103.6 ps the wire from lane 0's multiplexers, placed with its queue in
                     front of the transaction partition's north edge (slots at y 242 to 277 um), to the
                     pins on the south edge.
                     On the views the reference is a tile register on the response register's own branch,
                     20.1 ps later and with 34.8 ps more common path: the tile reads the same path 54.8 ps
                     better.
-4.3 ps, hold        The path is the same in both. Flat the reference register is a transaction partition
                     register clocked 12.6 ps before the tile's own reference, so the input changes that
                     much earlier against the same capture clock.
-2 ps, budget        The bank output itself holds 46 ps; the miss is against the budget, which does not
                     count the bank's clock-to-output beyond its promise. The relay register is clocked
                     1.5 ps too late against the bank's mean to meet the promised 28 ps.
==================== ========================================================================================

The attempts recorded for 1.0 (Tile routing in the channels, section Flat timing at the network ports) moved
global margins. None took the pointer's fanout tree or the north-to-south wire out of the output paths, and
none let the tile's flow see the flat reference.

What was changed
----------------

All changes are in the top; the partitions' RTL, constraints, floorplans and flow settings are those of 1.0.

1. RTL (``rtl/top/response_port.sv``, recorded in the plan, section RTL freeze): six copies of the slot pointer
   select the pins, eight adjacent pins each, so an output's path is register, multiplexer and port buffer. The
   lane's own logic keeps the one pointer; ``rspN_ready`` still reaches only the pointers and the valid bits. The
   tile's bench (16 of 16), coverage, the equivalence of the synthesized netlist and the mutant bars (29/30 and
   18/20, the same three survivors as 1.0) passed on the changed RTL before any layout.
2. Floorplan: the response lanes' slots, valid bits, pointer and pointer copies stand in a band 12 um deep along
   the south edge under the central column, where their pins are (an inclusive region, 198 registers). The lane's
   queue reaches its slots in a whole cycle.
3. Scan: the swap to scan flops destroyed and made each flop again, which left every region of the floorplan
   without members. The relay boxes of 1.0 therefore never held their relays, in any layout of record. The swap
   now records each region's members and puts them back, and fails if a region comes out short. Held as drawn,
   the relay boxes overflowed the global route by 4,106 tracks with setup at -373 ps, so they are removed; the
   relays are placed freely, as they were in every layout of record.
4. Flow margins (``constraints/lock_tile.flow_margins.sdc``, from ``scripts/flow_margins.py`` by ``make
   flow-margins``; only the tile's flow reads it). Network ports in setup also count from each partition's clock
   pin, offset by the flat clock arrival from that pin to the flat reference register, so the flow reads each port
   as flat timing does with the reference in any partition, with the path's own common path. Request inputs in
   hold fall by the measured views-less-flat difference at FF where positive. Relay registers that take a bank
   output get hold uncertainty raised by the views' slack less the flat margin against the bank's budget. The
   committed file comes from the flat run of 2026-12-24 00:12 UTC on the first layout with the band.
5. Route gate: overflow that the router reports only within the layer adjustment's reserve, every such gcell
   edge with free tracks, is left to detailed routing (the router's report is read by a hook in tools/). On this
   layout that is 4 tracks at the transaction partition's corners. Any other overflow still stops the flow.
6. ECO: the tile keeps 30 ps of setup slack in the ECO stage (``ECO_SETUP_MARGIN``), with a second repair on the
   extracted wires of the new routes by upsizing and faster cells alone. The tile's own sign-off had read a request
   input 20.4 ps worse than the flow (``req0_data[94]``, -1.9 ps against +18.5 ps), 26 ps of it on the stage that
   drives the long wire to the input register.

Tried and not kept
------------------

Each was read at global route or with the sign-off's slack check, then dropped:

================================================ ===============================================================
Try                                              Outcome
================================================ ===============================================================
Outputs tightened port by port by the views'     The tile's own reference moved from ``hash_word[0]`` to
less-flat difference against the tile's own      ``hash_word[108]`` in the next layout, with 27 ps of common
reference (41 to 61 ps)                          path in place of 56: setup -22.4 ps at global route
The ports counted from the clock port with the   The offsets were fixed when the constraints were read, before
tile reference's arrival, in every stage         any wire was estimated: outputs -151 ps after the tree
The request lanes' input registers in the band   The switch followed them south; the east channel overflowed by
                                                 5,866 tracks
Margins taken from the second layout             The flat reference had moved into another partition; inputs in
                                                 hold by 9.4 ps: setup -178 ps at global route
The clock-port count in the ECO stage alone      The ECO could not repair the held input paths: sign-off -63.9 ps
ECO margin of 15 or 30 ps, one repair            No change: the repair reads the long wires on global routes
Second repair with hold repair after it          ``req0_data[42]`` fell to -4.3 ps at sign-off
================================================ ===============================================================

Results
-------

On the layout from the committed files (flow, ``make flat-timing budget-table check-clock view-timing`` and the
sign-off's slack group, runs of 2026-12-24 between 01:20 and 01:35 UTC):

============================== ================= ================= =============================================
Figure                         Release 1.0       Release 1.1       Read from
============================== ================= ================= =============================================
Flat setup, func SS            -24.0 ps          +14.8 ps          make flat-timing
Flat hold, func and shift FF   -4.3 ps           +4.4 ps           make flat-timing
Worst network output, flat SS  -24.0 ps          +50.8 ps          flat groups (rsp1_data[29])
Worst network input, flat SS   +33.7 ps          +31.1 ps          flat groups (req0_data[12])
Worst network input, flat FF   -4.3 ps           +4.4 ps           flat groups (req1_data[91])
Budget table                   evt_data -2 ps    every bus fits    make budget-table
Clock, flat SS                 561.3 / 72.4 ps   607.0 / 57.4 ps   make check-clock (insertion / skew)
Tile flow, setup / hold        +12.9 / +8.0 ps   +11.4 / +7.1 ps   8_final.log, flow constraints and margins
Tile sign-off slack group      PASS              PASS (36 of 36)   signoff run --only slack
============================== ================= ================= =============================================

Cost of the pointer copies on the ``rspN_ready`` inputs (setup at SS, worst path from each port): ``rsp0_ready``
+33.7 to +39.0 ps flat and +12.9 to +20.4 ps on the tile's views, ``rsp1_ready`` +37.4 to +31.1 ps flat and
+16.6 to +12.4 ps on the views. ``pin_ready`` now drives the pointer, its six copies and the valid bits, and its
paths end at registers in the band beside the pins; hold on the same inputs went from +28.6 / +22.2 ps to
+7.4 / +10.7 ps flat at FF, as the registers moved next to their pins.

The whole sign-off of the release candidate is in runs/signoff_runs.rst.
