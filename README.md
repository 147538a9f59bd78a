# Bowmore-LTM lock-table tile

A hashed lock-table manager tile for an OLTP offload accelerator, in ASAP7 at 1.05 GHz. Two request lanes are hashed
by CRC-32 to four bank lock engines, each of which resolves one request per cycle against a bucket of 16 lock heads
held in register-file macros, with a waiter queue per engine. A transaction partition keeps the state of 1,024
transactions and answers on two response lanes, and a configuration ring at 200 MHz sets the lock policy. The tile
has four copies of one hardened bank partition (`lock_bank`, the east pair mirrored), a hardened transaction
partition (`txn_table`) and a top (`lock_tile`), with 152 macros.

![Tile after routing](doc/layout/lock_tile_routed.png)

The picture shows the routed tile. The partitions are closed on M1 to M6, so the top's wires run only in the
channels and in the central column, and on M7 over the partitions.

The RTL is frozen at commit db02268 (doc/plan.rst, RTL freeze). `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 59b1d52 gave the runs of record on 2026-12-23 (17:47 to 19:28 UTC), with their excerpts in runs/signoff_runs.rst and their figures
in runs/signoff.csv:

| Level | Verdict | Setup / hold | Time |
|---|---|---|---|
| `lock_bank` | SIGNOFF PASS | +26.8 / +8.4 ps | 31 min |
| `txn_table` | SIGNOFF PASS | +49.6 / +13.4 ps | 30 min |
| `lock_tile` | SIGNOFF PASS | +8.1 / +6.3 ps | 31 min (routing rules 15 min) |

The project's checks of the same run:

| Check | Result |
|---|---|
| floorplan of the routed levels (`check-floorplan-routed`) | pass: bank 61.6%, transaction partition 62.6% |
| scan shift (`check-scan`) | pass: 4, 4 and 9 chains shifted and traced |
| reset (`check-xprop`) | pass: every control output known after reset at every level |
| SLVT share (`check-slvt`) | pass: 10.9%, 1.3% and 5.3% |
| flat timing (`flat-timing`) | fail: setup -24.0 ps on 36 response outputs, hold -4.3 ps on 5 request inputs (signoff/pending) |
| bank budgets (`budget-table`) | fail: `evt_data` hold -2 ps in `u_bank_se` (signoff/pending) |
| clock window (`check-clock`) | pass: insertion 561.3 ps and skew 72.4 ps flat at SS |

Every level gives SIGNOFF PASS, but two of the project's checks of that run fail, so the design is not signed
off as a whole. Flat timing across both levels misses where the tile alone on its partitions' views meets, because
flat the network budgets count from a partition register (runs/tile_channel_routing.rst). Both misses stand in
signoff/pending with their figures after three attempts.

Release 1.0 is declared on commit 59b1d52 (tag `v1.0`), with the design not signed off as a whole for the two
misses above. From its clean checkout, `make signoff` built every level, the runs of record wrote the record, the
command's release bars (`signoff run --release`) gave SIGNOFF PASS at every level
on the same build (2026-12-23, 19:22 to 20:50 UTC), and `make handoff` built the hand-off views and read
each back (runs/handoff_59b1d52.rst). The later commits add records and documents only.

## Targets and results

Figures of the runs of record unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 952 ps, 29 ps setup uncertainty | setup slack: bank +26.8 ps, transaction partition +49.6 ps, tile +8.1 ps; flat across both levels -24.0 ps | runs of record, flat timing of the same build |
| Hold, FF | 8 ps uncertainty | +8.4, +13.4 and +6.3 ps (bank, transaction partition, tile); flat -4.3 ps | same |
| Shift mode (100 MHz) | both clocks' shift periods | setup and hold in `shift` pass at every level; flat shift hold -4.3 ps at the same request inputs | same |
| Requests per cycle, uniform keys | at least 1.98 | 2.000 | bench `+test=workload` |
| Idle latency, pin to pin | at most 16 cycles | 15 | same |
| Network port budgets | 620 ps each way from the mean clock arrival | met on the tile's views; flat as above | runs of record |
| Ring port budgets | 2.0 ns each way | met | runs of record |
| Bank port budgets in all four placements | worst context fits | every bus but `evt_data` hold in `u_bank_se` (-2 ps) | doc/budget_table.rst, build of 59b1d52 |
| Utilization, routed | bank 62%, transaction partition 64% (within 2 points) | 61.6% and 62.6% | `make check-floorplan-routed`, build of 59b1d52 |
| Channels between partitions | at most 12 um | 11.61 to 11.72 um | same build |
| Routing layers | partitions M1 to M6, top to M7 | partitions closed on M1 to M6 in their abstracts; top wires on M2 to M7 in the channels and on M7 over the partitions | runs/tile_channel_routing.rst |
| Supply layers | M8 and M9 for power | M8 and M9 mesh, bumps on M9 | runs/tile_power.rst |
| Outlines | tile 1.6 : 1; locked die areas | tile 458.298 x 286.470 um (1.600 : 1), bank 177.930 x 137.430 um, transaction partition 79.110 x 130.680 um | same build |
| SLVT share per level | at most 25% | 10.9%, 1.3%, 5.3% | `make check-slvt`, same build |
| Clock insertion / skew, flat | 650 ps / 120 ps | 561.3 ps / 72.4 ps at SS | `make check-clock`, same build |
| Static IR drop | 0.8% per partition, 2.2% at the top | bank 0.45% (both rails), transaction partition 0.46% VDD and 0.41% VSS, tile 1.27% VDD and 1.86% VSS | runs of record |
| Cells and macros per level (bank, transaction, top own) | 100,000 / 70,000 / 50,000 cells | 25,086 / 22,791 / 24,683 synthesized; 36 / 8 / 0 macros (152 in the tile) | synthesis of 59b1d52 |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at all three levels; flat timing and the bank budget table of the same run miss (signoff/pending) | runs/signoff_runs.rst |

## Running the checks

The test command is `make ci` (what `.ci/run` runs). It runs the reference model's cases, the floorplan check's
self-test, the sign-off command's lock, design, bench, coverage and mutant checks at every level, the flow at full
size (every level through detailed routing, fill and GDS, the tile on its partitions' routed views), the floorplan
check, the sign-off command's layout and timing groups with the routing rules on every routed level, the scan
shift and reset simulations
of the netlists and the SLVT share with their self-tests, the early sign-off of every placed level, and the
equivalence of the synthesized and of the final netlists to the RTL with a self-test of the latter. It ends with a
line of passed and failed steps, and each step's log is in `build/ci/`.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `make place` | synthesis, floorplan, power grid, scan and placement of every level (`-LEVEL` for one) |
| `make route`, `make gds` | clock tree, routing, ECO, fill and GDS of every level |
| `make equivalence`, `make equivalence-final` | equivalence of each level's synthesized and final netlist to its RTL |
| `make check-scan check-xprop flat-timing check-clock check-slvt budget-table` | the project's own checks (doc/checks.rst) |
| `make signoff` | every level to GDS, the whole sign-off run of each level in turn, and the project's checks |
| `make handoff` | the hand-off views in `build/handoff` from the databases in `build/` as they stand, each read back by the kind of tool that consumes it (doc/integration.rst, Hand-off views) |
| `make handoff-selftest` | each hand-off read-back on one bad view, which it must fail |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |
| `make layout-images` | the pictures in `doc/layout/` |

`build/` holds every database. It can be a link to a cache folder, and every result rebuilds from the committed
files.

## Tools

The project needs the `signoff` command, which is its sign-off, and the ASAP7 kit with OpenROAD-flow-scripts'
platform files in `$FLOW_HOME`. Synthesis, place and route, simulation and equivalence run on the tools named in
`tools/README.rst`, with their versions and which runs each step; every command line of theirs is in `tools/`.
Verilator, KLayout, OpenROAD and Python 3 with pytest serve the rest, and Debian's `rumur` runs the models.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification as planned, with the floorplan, clocking, sizes and budgets |
| `doc/interface.rst` | ports, words, rules and registers, complete enough to verify from |
| `doc/design_review.rst` | the review table |
| `doc/integration.rst` | notes for chip assembly |
| `doc/model.rst`, `doc/checks.rst` | the models and the project's own checks |
| `doc/budget_table.rst` | bank port budgets against flat timing in every placement |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Not signed off as a whole: see the tables above. The tile's equivalence and RTL checks hold the banks' first
  and third scan inputs at 0 besides `scan_en`, since the tile's chains feed them from tile flops where the RTL
  ties them to the tile's ports; the bank's own checks prove that no bank register reads them with `scan_en` at 0
  (signoff/lock_tile.toml, [[inserted]]). Both passed so (equiv 943 of 943 macro inputs, rtl 7,377 of 7,398
  registers proved and the other 21 equal in 64 random runs of 20,000 cycles; run F in runs/signoff_runs.rst).
- Flat timing across both levels misses by 24.0 ps of setup at the response outputs and 4.3 ps of hold at five
  request inputs, and the bank's `evt_data` hold budget by 2 ps in `u_bank_se`, where the tile on its partitions'
  views meets every port. Flat, the network budgets count from a partition register, which shares only the trunk of
  the tree with the top's port registers. Three attempts in the tile's margins and port buffers did not close it
  (runs/tile_channel_routing.rst, section Flat timing at the network ports), and the items stand in
  signoff/pending.
- The clock trees arrive earlier than the plan's window of 560 to 640 ps (late arrivals 489 to 561 ps flat at SS).
  The plan now states the measured window and why the trees are not built out to the old one (doc/plan.rst,
  Clocking). The bank constraint set keeps its assumed 300 ps at the clock pin, against 227 to 249 ps measured at
  SS and 122 to 144 ps at FF (doc/budget_table.rst, Clock latency).
- Mutant survivors of the mutant runs on the bench with counter snapshots in traffic (signoff 1.6d, `--only
  mutants` on commit c648389): tile 29 of 30 and 18 of 20, bank 30 of 30 and 18 of 20, transaction partition 27 of
  30 and 20 of 20, so both bars are met at every level. The runs of record on 59b1d52, which include the change,
  gave the same figures at every level. No survivor is killed by a test. One is a miss, and the other
  seven are argued equivalent here because the command's proof did not finish for them. On the same commit,
  `--only bench,coverage` passes at every level, with every run passing and coverage at 100% of lines and branches
  (tile 971 and 429, bank 473 and 187, transaction partition 257 and 115):
  - `status_counters.sv:60` (tile, `capture` inverted, so the snapshot register follows the counters in every
    cycle except the capture cycle). This is a miss. The ring run now takes four snapshots in traffic and checks
    that the seven counters hold the counts of one core cycle between the SNAPSHOT write and the read that finds
    it no longer pending. The mutant passes that check with the counts of cycle 24 or 25 of a 42-cycle window,
    where the design gives cycle 11 or 12. The interface specification (Configuration ring) sets no tighter bound
    on the capture, so no test written from it can tell the two apart. On silicon the mutant lets the ring node
    sample a snapshot that changes while it is sampled, and a zero-delay RTL simulation cannot show that.
  - `bank_relay.sv:47` (tile, bit 125, the top bucket bit, of the north-east relay's bank request word inverted).
    Every request of that engine has the same bit inverted, so its buckets are renumbered one to one. The engine
    uses the bucket only as a row address and in equality compares, its clearing sweep writes every row, and no
    event or response carries a bucket, so no port can differ.
  - `lock_bank.sv:454` (tile, `!walk_write_q` stuck at 1 in `pick_second && !walk_write_q`). `pick_second` needs
    `loop_allocate_q`, which is set only by an acquire that takes a free head. A walk starts only at the resolve of
    a release or a cancel, which clears that register, and no request resolves while the walk runs. The register
    is therefore still clear in every cycle in which `walk_write_q` is set.
  - `bank_resolve.sv:162` (bank, `present` stuck at 1 in `present && release_ok`). Without a head of the key the
    engine resolves against an all-zero head, or against the previous request's head just freed with both counts
    at zero, so `release_ok` is 0 whenever `present` is.
  - `bank_way_slice.sv:101` (bank, way 14's `load` stuck at 1 as the enable of `write_head_q`). The register is
    used only for the write and the forward, both gated by `written`. That bit is set only in the cycle after a
    load, when the register holds the same head with or without the mutant.
  - `clock_gate.sv:9` (transaction partition, test enable inverted at the write clock gate of one register file
    of entry bank 2). The clock then runs in every cycle, but the macro writes only with its write enable, which
    is unchanged.
  - `entry_bank.sv:225` (transaction partition, `write_valid` of entry bank 3 stuck at 1). The write register and
    its row always hold the bank's latest write to that row, or zero after a reset, which the clearing sweep has
    also written. Writing them again changes nothing. A read of that row is then forwarded from the last write,
    which holds the same entry.
  - `entry_bank.sv:80` (transaction partition, `issue_choice[1]` of entry bank 3 stuck at 1 in the read enable of
    its first file). This adds only reads of that file in cycles where the entry comes from the other file or from
    a forward, and the read data are then not selected.
- The final-netlist equivalence holds `scan_en` at 0, so shift mode is left to the scan shift simulation, and at
  the top the partitions are compared at their pins only (tools/README.rst).
- The bucket holds 16 heads, not the planned 12, because the first synthesis came out far under the planned cell
  count (doc/plan.rst, Sizes and margins). The tile has 152 macros and about 148,000 synthesized cells.
