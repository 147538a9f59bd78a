Metal-only ECO rehearsal
========================

The tile has a metal-only ECO stage (``make eco-metal``) for changes after the base layers are made. It reads
the routed tile ``build/lock_tile/8_final.odb`` and changes only connections of cells that are already placed:
the revision tie pairs of the ID register and the spare gates. The edits come from
``flow/settings/lock_tile_eco.tcl``. The stage removes the wires of the nets whose pins changed, routes them
again with an incremental global route and the detailed router, and writes DEF, netlist, GDS, the timing at SS
and FF on its own extraction and the list of rerouted nets into ``build/lock_tile_eco``. It also writes a copy of
the RTL package with the new ``ID_REVISION`` and synthesizes the tile from it with the release's script, as the
reference netlist of ``signoff/lock_tile_eco.toml``.

The stage and its sign-off configuration are outside the release. ``make signoff``, CI and the project's own
checks never read ``build/lock_tile_eco``.

Database
--------

We rehearsed on the merge of the ID register and the spare cells into the ECO branch (commit 7a03a62), rebuilt
at every level from its RTL with ``make -j2 gds abstract-lock_bank abstract-txn_table``. That tile is
not a release candidate. Its global route missed setup by far, so the flow's gate stopped it before detailed
routing::

    gate: overflow 315, setup -136.6 ps, hold 1.4 ps
    Error: route.tcl, 270 route: timing misses by more than 10 ps after global route

The worst path ran from ``req1_data[96]`` to ``u_ingress.word_seen[215]`` (-125.6 ps). For the rehearsal
alone, the detailed route was started past the gate from a copy of the flow outside the repository, with the
gate's limit at 200 ps, and the ECO, mesh, final and GDS stages then ran by ``make gds-lock_tile``. The flow's
final timing of that tile is -23.7 ps of setup and -1.4 ps of hold, with no routing marker. An earlier build with
the ID register alone overflowed the global route by 1,030 tracks and was not used.

Edits
-----

The stage and its settings were those of commit 7e3ae22.

- Revision 0x01 to 0x02. Bit 0 (net ``_21204_``) moved from ``u_revision.u_tie_high_0`` to
  ``u_revision.u_tie_low_0``, and bit 1 (net ``_21236_``) from ``u_revision.u_tie_low_1`` to
  ``u_revision.u_tie_high_1``.
- The inverter pair of spare group ``spare_10_8`` (``spare_10_8_inv_0`` and ``spare_10_8_inv_1``, INVx2) went
  onto net ``_24906_``, from ``_42153_`` (AO221x1) to the D input of ``u_core_config.lane_enable[0]``. Its
  inputs left the group's tie net ``spare_10_8_low``. We chose the net because its driver stands 1 um from the
  group and both timed paths through it had hundreds of ps of setup slack, so the pair and its wires could not
  make them fail.

The ties and the spares are dont_touch, so the stage lifts that flag for the edit alone and sets it again.

Result
------

The stage rerouted six nets, ``_21204_``, ``_21236_``, ``_24906_``, ``eco_spare_net_1``, ``eco_spare_net_2``
and ``spare_10_8_low``, in one round of detailed routing with no marker left. A one-off comparison of the
NETS sections of the two DEFs, by a script that is not in the repository, found these six nets changed and no
other. The stage took under two minutes with four threads.

=============================================== ========= ========
Slack (ps), flow extraction                     Before    After
=============================================== ========= ========
tile setup, SS                                  -23.7     -23.7
tile hold, FF                                   -1.4      -1.4
``reset_top_n`` to ``lane_enable[0]``, setup    +410.8    +380.9
ring crossing into ``lane_enable[0]``, setup    +724.5    +694.4
``lane_enable[0]`` hold, FF                     +57.7     +68.6
=============================================== ========= ========

The crossing's figure is against its maximum delay of 952 ps. The stage's own lines::

    eco: revision bit 0: net _21204_ from u_revision.u_tie_high_0 to u_revision.u_tie_low_0
    eco: revision bit 1: net _21236_ from u_revision.u_tie_low_1 to u_revision.u_tie_high_1
    eco: net _24906_: 1 loads moved behind spare_10_8_inv_0 and spare_10_8_inv_1
    eco: round 1 leaves 0 routing markers
    eco: 8_final, setup through _24906_ from u_core_reset.reset_top_n$_DFF_P_/QN: 380.9 ps
    eco: setup -23.7 ps before, -23.7 ps after; hold -1.4 ps before, -1.4 ps after

Synthesis of the RTL with revision 0x02 gave 24,905 cells, against 24,674 for revision 0x01 (the cell counts in
the two synthesis logs). The layout keeps the structure of the candidate, so only the equivalence check relates
the two netlists.

Checks
------

Two groups of the ECO's sign-off configuration ran on these outputs, each with its own output folder
(signoff 1.6d).

=========================================== ============================================================
Command                                     Result
=========================================== ============================================================
``--only frozen --out build/so_eco_frozen`` PASS, 11 of 11 items, 122 s
``--only equiv --out build/so_eco_equiv``   PASS, 6 of 6 items, 40 s
=========================================== ============================================================

``frozen`` found no change in base layers, placement, clock tree, ports, pins, pin order, outline, or on V7 to
M9. Its figures were ``nets_rerouted`` 6, ``cells_moved`` 0 and ``cells_resized`` 0, and also ``cells_added``
2 and ``cells_removed`` 2, although no cell of the DEF was added or removed. The last lines::

    PASS  frozen       11 of 11 items passed, 122 s
    SIGNOFF PARTIAL lock_tile_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants,
    gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc,
    lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals,
    faults, record

    PASS  equiv        6 of 6 items passed, 40 s
            note: compared only with scan_en = 0, u_bank_*/scan_in[0] = 0, u_bank_*/scan_in[2] = 0
            note: outputs not compared: scan_ring_out, scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 4 more
    SIGNOFF PARTIAL lock_tile_eco (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants,
    gatesim, size, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc,
    lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals,
    faults, record

The first ``frozen`` run failed before comparing anything, because the register file's power view had not been
built in the new build folder (``there is no file build/power_views/fakeregfile_128x64.lib``). It passed once
``make build/power_views/fakeregfile_128x64.lib`` had written it.

Failures seen on bad inputs
---------------------------

Each of these ended the stage with an error on a scratch input:

- ties that give another revision than the candidate's RTL (``the ties give revision 0x00, the candidate's RTL
  0x01``), and no candidate revision at all;
- an output folder inside the source database's folder (``the run wrote into the source's folder``);
- a package without ``ID_REVISION``, and a revision of one hex digit in the settings.

Before the ID register and the spares existed, the mechanics ran on a scratch copy of release 1.1's tile in which
an uncommitted script had turned one TIELO into a free TIEHI and two fillers into inverters. There the stage
moved ``net8714`` to the new tie and put the two inverters onto ``_05917_``, rerouted four nets with no marker,
and left the tile's setup and hold at +11.4 and +7.1 ps. The router also rewired ``net8718``, whose tie the
scratch script had removed.

Not done
--------

- The rehearsal ran on a tile that misses timing and was routed past the gate. The stage must be run again on a
  candidate that passes the flow.
- Only ``frozen`` and ``equiv`` of the ECO's configuration were run. The whole sign-off run of it, the rtl check
  and the bench with the new revision among them, was not.
- The ID register's read of 0x02 was not simulated on the ECO's netlist.
