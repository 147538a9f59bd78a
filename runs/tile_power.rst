Tile power grid
===============

The whole runs of ``make signoff`` on commit 953528b passed the bank and the transaction partition, and the tile
failed static IR drop. It was the first tile run in which each bank counted with the power of its own run, since
earlier tile runs had no passing bank run on the same files::

    PASS  power        4 of 4 items passed, 810 s
            note: each lock_bank counts with the 99.67 mW of its own run
            note: each txn_table counts with the 28.16 mW of its own run
    FAIL  ir           0 of 2 items passed, 1147 s
            fail drop/VDD: 4.4914 % (at most 2.2), 31.4 mV at u_bank_sw (163.342, 69.919)
            fail drop/VSS: 5.8219 % (at most 2.2), 40.8 mV at u_bank_sw (161.316, 68.042)

Diagnosis
---------

We found two causes.

- The M8 and M9 straps stood 25 um apart for each rail at 0.401 ohm a square, and each bump fed a single M9 strap.
  At about 3.4 W/mm2 over the tile that mesh spreads a bump's 15 mA with a drop of the order of the one measured.
- Of the bank's 99.67 mW, 87.2 mW were its 32 register files: the kit's view charges 1.345 pJ on every clock edge,
  and the sign-off command adds the specification's 1.2 mW a macro on top. The plan review had decided that the
  power runs read a copy of the view without that table, but the configurations still named the kit's view.

Trials and fix
--------------

Both were judged with ``signoff run signoff/lock_tile.toml --only power,ir`` on a copy of the build.

================================================ ============ ============ ==========================================
Tile                                             VDD drop     VSS drop     Note
================================================ ============ ============ ==========================================
953528b, whole run                               4.49%        5.82%        162 and 120 feed points
M8 and M9 at 6.25 um in the power grid stage     not run      not run      42 V6 cut spacing markers where an M8
                                                                           strap met the transaction partition's edge
M8 at 12.5, M9 at 6.25 um in that stage          not run      not run      global route overflow of 3 over the
                                                                           transaction partition
Mesh filled in after routing (56e43aa)           2.05%        3.06%        324 and 240 feed points
Mesh and power view (make signoff, 93f1946)      1.26%        1.87%        60.52 mW a bank, 21.8 mW in the
                                                                           transaction partition
================================================ ============ ============ ==========================================

In both trials the extra V7 arrays changed the placement and the global route of the top. M8 and M9 carry no
signals, so the mesh is now filled in on the routed layout (flow/mesh_lock_tile.tcl, stage ``9_mesh``): M8 straps
halfway between the old ones and M9 straps on a 6.25 um pitch, of which the grid generator keeps three per rail in
every 25 um. ``scripts/bump_sources.py`` writes the feed points of every bump on each strap of its rail under its
16 um pad from the final DEF. The routed layout is the same as before, and the final stage again found no router
marker.

The register file's view is now copied without its clock energy (``scripts/macro_power_view.py``), and every level's
configuration reads that copy (ddb6e0a). The bank then counts 60.52 mW, and the tile's drop is within its 2.2%
share on both rails in the runs of record (runs/signoff_runs.rst)::

    pass drop/VDD: 1.2646 % (at most 2.2), 8.85 mV at u_bank_ne (294.955, 218.959)
    pass drop/VSS: 1.8727 % (at most 2.2), 13.1 mV at u_bank_sw (161.316, 68.042)

The bank's own drop stays at 0.45% and the transaction partition's at 0.31%, so every path from a bump to a cell
keeps within the 3% limit.
