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

The rehearsal ran on the candidate of release 1.2, the build that the record ran on (layout inputs of bfe2543;
Sign-off runs, Release 1.2 record), with the settings of 279f1ab and ``make eco-metal ROUTE_THREADS=4``. The
ECO's outputs went to ``build/lock_tile_eco``; the stage's own check found no file of ``build/lock_tile`` newer
than its start. A first rehearsal, on a tile of commit 7a03a62 that had been routed past its route gate for it,
moved the same two revision bits and put spare group ``spare_10_8``'s inverter pair onto ``_24906_``, with six
nets rerouted and ``frozen`` and ``equiv`` passing; its rows stay in the run table, and this rehearsal replaces it.

Edits
-----

- Revision 0x01 to 0x02. Bit 0 (net ``_21204_``) moved from ``u_revision.u_tie_high_0`` to
  ``u_revision.u_tie_low_0``, and bit 1 (net ``_21236_``) from ``u_revision.u_tie_low_1`` to
  ``u_revision.u_tie_high_1``.
- The inverter pair of spare group ``spare_8_6`` (``spare_8_6_inv_0`` and ``spare_8_6_inv_1``, INVx2) went onto
  net ``net7223``, from ``rebuffer7223`` to the D input of ``u_core_config.lane_enable[0]``. Its inputs left the
  group's tie net ``spare_8_6_low``. The net was chosen because its driver stands 19 um from the group and the
  paths through it had over 200 ps of setup slack, so the pair and its wires could not make them fail.

The ties and the spares are dont_touch, so the stage lifts that flag for the edit alone and sets it again.

Result
------

The stage rerouted six nets, ``_21204_``, ``_21236_``, ``eco_spare_net_1``, ``eco_spare_net_2``, ``net7223`` and
``spare_8_6_low``, in one round of detailed routing with no marker left. The stage's own lines::

    eco: the layout's ties give revision 0x01
    eco: revision bit 0: net _21204_ from u_revision.u_tie_high_0 to u_revision.u_tie_low_0
    eco: revision bit 1: net _21236_ from u_revision.u_tie_low_1 to u_revision.u_tie_high_1
    eco: net net7223: 1 loads moved behind spare_8_6_inv_0 and spare_8_6_inv_1
    eco: round 1 leaves 0 routing markers
    eco: 6 nets rerouted: _21204_, _21236_, eco_spare_net_1, eco_spare_net_2, net7223, spare_8_6_low
    eco: setup 2.5 ps before, 2.5 ps after; hold 9.7 ps before, 9.7 ps after

=============================================== ========= ========
Slack (ps), flow extraction, flow margins       Before    After
=============================================== ========= ========
tile setup, SS                                  +2.5      +2.5
tile hold, FF                                   +9.7      +9.7
ring crossing into ``lane_enable[0]``, setup    +319.0    +294.6
``reset_top_n`` to ``lane_enable[0]``, setup    +239.1    +214.7
``reset_top_n`` to ``lane_enable[0]``, hold     +145.4    +154.1
=============================================== ========= ========

The crossing's figure is against its maximum delay of 952 ps. Synthesis of the RTL with revision 0x02 gave 24,905
cells (the synthesis log). The layout keeps the structure of the candidate, so only the equivalence check relates
the two netlists.

Sign-off
--------

A whole run of the ECO's configuration, with its own output folder, ran on these outputs from 23:44 to 00:20 UTC
(2026-12-24 to 25, signoff 1.6d, ``signoff run signoff/lock_tile_eco.toml --out build/signoff_eco``)::

    PASS  frozen       11 of 11 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  rtl          7 of 7 items passed, 1137 s
    PASS  bench        16 of 16 items passed, 1219 s
    PASS  gatesim      24 of 24 items passed, 1364 s
    PASS  drc          3 of 3 items passed, 1934 s
    PASS  mutants      2 of 2 items passed, 2106 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lock_tile_eco: run once with --record, and commit it
    SIGNOFF FAIL lock_tile_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every check but ``record`` passed. ``record`` fails because runs/signoff.csv holds no figures of the ECO's
configuration. They were not recorded, since that file is the release's record and the rehearsal stays out of
the release; a real metal revision would record its own run. ``frozen`` found 0 changes in each of its 11 items
(base layers, placement, clock tree, ports, pins, pin order, outline, and V7 to M9), with ``nets_rerouted`` 6,
``cells_moved`` 0, ``cells_resized`` 0, and ``cells_added`` and ``cells_removed`` 2 each, although no cell of the
DEF was added or removed. The ECO's sign-off slack is +21.7 ps setup and +9.8 ps hold, the candidate's own. The
bench, whose ring run reads ID against the package, passed on the ECO's copy of the package with revision 0x02,
and the equivalence and RTL checks compared the ECO's layout netlist with the netlist synthesized from that RTL.
The mutant survivors are those of the candidate, the revision tie's mutant now reading "bit 1 of a constant
inverted", since bit 1 is tied high in revision 0x02.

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

- The ECO's figures were not recorded (above), so its run cannot pass ``record``.
- The stage reads the routed tile only. A metal-only change inside a partition would need the same stage at that
  level and the tile's revision ties changed with it; only the tile's stage exists.
