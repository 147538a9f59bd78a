# Bowmore-LTM lock-table tile

A hashed lock-table manager tile for an OLTP offload accelerator, in ASAP7 at 1.05 GHz. Two request lanes are hashed
by CRC-32 to four bank lock engines, each of which resolves one request per cycle against a bucket of 16 lock heads
held in register-file macros, with a waiter queue per engine. A transaction partition keeps the state of 1,024
transactions and answers on two response lanes, and a configuration ring at 200 MHz sets the lock policy. The tile
has four copies of one hardened bank partition (`lock_bank`, the east pair mirrored), a hardened transaction
partition (`txn_table`) and a top (`lock_tile`), with 152 macros.

![Tile after routing](doc/layout/lock_tile_routed.png)

The picture shows the routed tile as the main line builds it. The partitions are closed on M1 to M6, so the top's wires run only in the
channels and in the central column, and on M7 over the partitions.

The RTL is frozen at commit db02268, with four changes after the freeze: six copies of each response lane's
slot pointer in release 1.1, and for release 1.2 the ID register at ring address 0x04, whose revision comes from
tie-cell pairs in the top, the configuration transfer's written flags and the bank's forwarding of a head written
on the edge of a read (doc/plan.rst, RTL freeze).

## Releases

Releases are named by commit. The repository holds no tags.

Release 1.1 (a2a8948) is the signed-off release. Release 1.2 is recorded but not released: its record
(runs/signoff.csv) comes from a whole sign-off run of every level on the main line's build, and the release runs
(plain `make signoff` from a clean checkout of the recorded commit and the release bars at each level) have not
been run yet; `.ci/run` on a fresh clone of the main line passed (below). Release 1.2 adds:

- The ID register at ring address 0x04, reading the design code 0xB7 over an 8-bit revision (0xB701). Each revision
  bit comes from a pair of tie cells in the top, one tied in, so that a metal-only change sets a new revision; the
  package constant `ID_REVISION` names the connected ties, and the reference model and the bench read it (interface
  specification, Configuration ring; integration notes, Revision). The tie check `make check-revision-ties` and its
  self-test stand in `make signoff` and CI.
- Spare-cell groups at every level on a 28 um grid with a reach of 32 um (plan, Spare cells), with the spare check
  `make check-spares` and its self-test.
- The metal-only ECO stage `make eco-metal` and its sign-off configuration `signoff/lock_tile_eco.toml`, outside the
  release flow, rehearsed on the candidate (runs/eco_metal_rehearsal.rst). The rehearsal's settings
  (`flow/settings/lock_tile_eco.tcl`) name a net and a spare group of the candidate's layout, so they run at commit
  251189f; the layout of the present RTL has other net names, and a new change names its own.
- Routed wires extracted as sign-off extracts them, the tile's upper power mesh ahead of its ECO, and the ports'
  own buffers kept from repair (runs/tile_extraction.rst).
- A write of CONTROL after a ring reset no longer opens a disabled lane. Each configuration transfer marks the
  registers written since the last one, and the core loads only those, or both on its first transfer after a
  core reset (bench run `ring_rewrite`).
- A stream of requests to one bucket issues every cycle. Each way slice forwards the head that its write register
  still holds to a read that missed that write in the macros, and a request waits one cycle only when the write
  behind the one it missed goes to another bucket (bench run `bucket_stream`: 24 responses in 24 cycles, and one
  request a cycle on one bucket from both lanes, against 24 in 44 and 0.50 before). The bank pipeline model has the
  same rule (`make model`).
- The six design assertions of the bank's walk, resolve stage, request queue and free-node map and of the top's
  response ports and switch queues are back in the RTL, each judged once its module's reset has held for five edges
  in a row, so that the random start of a gate simulation does not fire them. `make check-assertions-selftest` forces each one's bad
  state once in the bench and must see it fire; it runs in CI.
- Scan chains ordered by band, as the plan always said: the stage had sorted the registers along the band first,
  so every chain ran up and down its level. Fences fix the top's arrangement for global placement, and each tile
  chain's registers next to its ports stand in the south end of the column. Without these the tile did not route
  with the ID register (runs/tile_placement.rst).
- The tile's flow margins taken again on the new layout, and the budget table of that layout.

`make signoff SIGNOFF_ARGS=--record` on the working build of the main line after those fixes (the layout inputs of
df54733, every level built from its RTL; the target ran from 11:55 to 15:09 UTC on 2026-12-25 and ended with
exit code 0) gave:

| Level | Verdict | Setup / hold | Power | IR drop VDD / VSS | Routed utilization | Mutants |
|---|---|---|---|---|---|---|
| `lock_bank` | SIGNOFF PASS | +16.9 / +6.8 ps | 60.1 mW | 0.40% / 0.48% | 61.7% | 30/30, 18/20 |
| `txn_table` | SIGNOFF PASS | +35.8 / +12.5 ps | 21.6 mW | 0.44% / 0.42% | 63.1% | 27/30, 20/20 |
| `lock_tile` | SIGNOFF PASS | +10.1 / +9.5 ps | 280.4 mW | 1.26% / 1.85% | no target | 28/30, 18/20 |

The project's checks of the same target all passed: scan shift (4, 4 and 9 chains shifted and traced), reset
(every control output known), SLVT share (1.8%, 0.5% and 2.7%), flat timing (setup +9.3 ps at SS in `func`, hold
+8.1 ps at FF in both modes), the bank budget table in every placement, the clock window (insertion 613.5 ps, skew
39.9 ps, flat at SS), the revision ties (16 ties in 8 abutting pairs, revision 0x01) and the spare groups (31, 14
and 44 groups; reach 27.6, 30.4 and 26.2 um against 32 um). The excerpts are in runs/signoff_runs.rst (Record
after the configuration and forwarding fixes), and the builds that led to it in
runs/configuration_and_forwarding.rst.

`.ci/run` on a fresh clone of the record's commit (15c3a19) failed at its `function` step after 5,381 s, with the
other 26 steps passed: the three levels' bench builds, side by side, ran the machine out of memory, and the kernel
killed compiler processes. The bench then ran every test inside its power-up process, called twice since the
`+then=` runs, which compiled into two routines of about half a million lines each. Each test now runs in a
process of its own (b1dc6b3), and the step passes in 1,478 s at 27.9 GB (runs/bench_build.rst). A new case of
`bucket_stream` (dd70eff) streams every way of one bucket in pairs on each engine and catches the bank's mutant
survivor `bank_way_slice.sv:109`. Both changes are to the bench alone, so the record's layouts and figures stand;
the bench, coverage and mutant figures of the present bench are those of CI's function step. The present bench's
gate simulations ran as `signoff run --only gatesim` on the record's build at each level (2026-12-25, 19:32 to
20:11 UTC): 24 of 24 at every level. Whole `signoff run`s of each level with the present bench on the same build,
without `--record`, gave a PASS verdict at every level, the record check included (20:19 to 21:31 UTC; the
project's checks were not run with them; runs/signoff_runs.rst, Whole runs with the present bench).

`.ci/run` with an empty HOME on a fresh clone of 9c8e749 passed all 27 steps in 3,595 s (2026-12-25, 19:03 to
20:03 UTC), the function step in 1,313 s. Its final DEFs of all three levels are byte-identical to those of the
record's build.

The record of the candidate (63f654f, from its build of the layout inputs of bfe2543) is replaced by this one, and
its excerpts stay in runs/signoff_runs.rst (Release 1.2 record). `.ci/run` with an empty HOME on a fresh clone of
251189f, which held that record and the candidate's layout inputs, passed all 26 steps in 2,535 s (2026-12-25,
00:24 to 01:06 UTC).

Release 1.1 is commit a2a8948. From a fresh clone of that commit, `make signoff` built every level from its RTL to
GDS and gave SIGNOFF PASS at every level, the record and the levels check included, and every project check
passed (2026-12-24, 03:47 to 05:29 UTC). The release bars that were then started on that build were ended by a
restart of the machine before any verdict. In a second fresh clone of a2a8948, `make signoff
SIGNOFF_ARGS=--release` built every level again from its RTL and ran `signoff run --release` on each level, then
the project's checks: SIGNOFF PASS at every level with the release bars, and every project check passed
(2026-12-24, 05:58 to 07:37 UTC). Their excerpts are in runs/signoff_runs.rst (Release 1.1).

| Level | Verdict | Setup / hold | Power | Time |
|---|---|---|---|---|
| `lock_bank` | SIGNOFF PASS | +26.8 / +8.4 ps | 60.5 mW | 26 min |
| `txn_table` | SIGNOFF PASS | +49.6 / +13.4 ps | 21.7 mW | 30 min |
| `lock_tile` | SIGNOFF PASS | +0.6 / +8.5 ps | 284.4 mW | 33 min |

The project's checks of the same run:

| Check | Result |
|---|---|
| floorplan of the routed levels (`check-floorplan-routed`) | pass: bank 61.6%, transaction partition 62.6% |
| scan shift (`check-scan`) | pass: 4, 4 and 9 chains shifted and traced |
| reset (`check-xprop`) | pass: every control output known after reset at every level |
| SLVT share (`check-slvt`) | pass: 10.9%, 1.3% and 8.9% |
| flat timing (`flat-timing`) | pass: setup +14.8 ps at SS, hold +4.4 ps at FF, in both modes |
| bank budgets (`budget-table`) | pass: every bus meets its budget in all four placements |
| clock window (`check-clock`) | pass: insertion 607.0 ps and skew 57.4 ps flat at SS |

The figures in runs/signoff.csv at a2a8948 come from `make signoff SIGNOFF_ARGS=--record` on a fresh clone of
eae7f9d (2026-12-24, 01:35 to 03:12 UTC), which gave the same verdicts and figures; a2a8948 adds only that record
and the budget table of that run. The hand-off views were built and read back on the candidate's working build of eae7f9d, and
again on the build of the first clean checkout of a2a8948 with the same figures (runs/handoff_eae7f9d.rst).

What changed since release 1.0 (59b1d52), all of it at the top; the partitions' layouts, the signed-off and
handed-over constraint sets and the bank's rebudget are unchanged:

- Each response lane's pins take their select from six copies of the slot pointer, eight adjacent pins each, so a
  pin's path is register, multiplexer and port buffer (rtl/top/response_port.sv).
- The response lanes' pin slots, valid bits and pointer copies stand in a 12 um band under their pins along the
  south edge; the scan swap now keeps region members, and the relay regions, which had never held their cells,
  are removed (flow/floorplan_lock_tile.tcl, flow/scan.tcl).
- The tile's flow reads margins measured from flat timing, beyond the signed-off constraints
  (constraints/lock_tile.flow_margins.sdc, written by `make flow-margins`), and its ECO keeps 30 ps of setup
  slack with a second repair on extracted wires.
- The route gate leaves to detailed routing the overflow that lies only within the layer adjustment's reserve.
- Flat timing passes in both modes (setup +14.8 ps, hold +4.4 ps, against -24.0 and -4.3 ps) and the bank budget
  table fits in every placement, so signoff/pending is empty. The tile's own sign-off slack is +0.6 ps of setup
  and +8.5 ps of hold (1.0: +8.1 and +6.3 ps). The record of the flat paths, what the 24.0, 4.3 and 2 ps were
  made of and the tries that did not stand is runs/flat_port_closure.rst.

Release 1.0 is commit 59b1d52, and its own clean checkout does not sign off. `make signoff` from it rebuilds the
same layouts and figures, but gives SIGNOFF FAIL at `txn_table` (record: die and core area 10,338 against 10,680
um2 recorded, wire length) and at `lock_tile` (record: power 283.4 mW against 48.4 mW recorded, cell area, wire
length; levels: the transaction partition's FAIL), because runs/signoff.csv at that commit still held an earlier
layout's figures. The record of its layouts was committed after it, in 45c124d, and its release bars were run on
a build that held that record. Release 1.0 also left flat timing and the bank budget table failing.

The test command (`make ci`, run by `.ci/run`) fails at a2a8948 itself: on a fresh clone of e41d46b, whose files
that CI reads are those of a2a8948, `.ci/run` with an empty HOME took 2,316 s and ended with 21 steps passed and
`equivalence-final` failed, since the checker gave no answer on the tile's final netlist (exit 2, no relation
found between the registers). Commit 364a0ff gives the checker the synthesis stages as hints, which only guide
its search (tools/README.rst); the tile then passes in 7 s, and a netlist with one gate changed still fails. That
commit changes nothing that `make signoff` reads. `.ci/run` with an empty HOME on a fresh clone of 364a0ff
(2026-12-24, 09:08 to 09:43 UTC) passed all 22 steps in 2,137 s.

## Targets and results

Figures of the record run of the main line (`make signoff SIGNOFF_ARGS=--record` on the build of df54733,
2026-12-25) unless another run is named. Those of release 1.1 are in its section above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 952 ps, 29 ps setup uncertainty | setup slack: bank +16.9 ps, transaction partition +35.8 ps, tile +10.1 ps; flat across both levels +9.3 ps | record run, flat timing of the same build |
| Hold, FF | 8 ps uncertainty | +6.8, +12.5 and +9.5 ps (bank, transaction partition, tile); flat +8.1 ps | same |
| Shift mode (100 MHz) | both clocks' shift periods | setup and hold in `shift` pass at every level; flat shift setup +5069.6 ps, hold +8.1 ps | same |
| Requests per cycle, uniform keys | at least 1.98 | 2.000 | bench `+test=workload` |
| A stream to one bucket | a request to the bucket just written issues on the next cycle | 24 responses of one engine in 24 cycles; 1.000 requests a cycle on one bucket from both lanes | bench `+test=bucket_stream` |
| Idle latency, pin to pin | at most 16 cycles | 15 | bench `+test=workload` |
| Network port budgets | 620 ps each way from the mean clock arrival | met on the tile's views and flat | record run, flat timing |
| Ring port budgets | 2.0 ns each way | met | record run |
| Bank port budgets in all four placements | worst context fits | every bus in every placement | doc/budget_table.rst, the build of the record run |
| Utilization, routed | bank 62%, transaction partition 64% (within 2 points) | 61.7% and 63.1% | `make check-floorplan-routed`, same build |
| Channels between partitions | at most 12 um | 11.61 to 11.72 um | `make check-floorplan-routed`, same build |
| Routing layers | partitions M1 to M6, top to M7 | partitions closed on M1 to M6 in their abstracts; top wires on M2 to M7 in the channels and on M7 over the partitions | runs/tile_channel_routing.rst |
| Supply layers | M8 and M9 for power | M8 and M9 mesh, bumps on M9 | runs/tile_power.rst |
| Outlines | tile 1.6 : 1; locked die areas | tile 458.298 x 286.470 um (1.600 : 1), bank 177.930 x 137.430 um, transaction partition 79.110 x 130.680 um | record run (goals pass) |
| SLVT share per level | at most 25% | 1.8%, 0.5%, 2.7% | `make check-slvt`, same build |
| Clock insertion / skew, flat | 650 ps / 120 ps | 613.5 ps / 39.9 ps at SS | `make check-clock`, same build |
| Static IR drop | 0.8% per partition, 2.2% at the top | bank 0.40% VDD and 0.48% VSS, transaction partition 0.44% VDD and 0.42% VSS, tile 1.26% VDD and 1.85% VSS | record run |
| Cells and macros per level (bank, transaction, top own) | 100,000 / 70,000 / 50,000 cells | 24,955 / 22,783 / 24,785 synthesized; 36 / 8 / 0 macros (152 in the tile) | record run (synth_cells) |
| Sign-off | SIGNOFF PASS at every level, every project check passing | SIGNOFF PASS at all three levels with the record; every project check passes. The release bars and a clean-checkout run have not been run on this RTL | runs/signoff_runs.rst, Record after the configuration and forwarding fixes |

## Running the checks

The test command is `make ci` (what `.ci/run` runs). It runs the reference model's cases, the floorplan check's
self-test, the design assertions' self-test, the sign-off command's lock, design, bench, coverage and mutant checks
at every level, the flow at full size (every level through detailed routing, fill and GDS, the tile on its
partitions' routed views), the floorplan check, the sign-off command's layout and timing groups with the routing
rules on every routed level, the scan shift and reset simulations of the netlists and the SLVT share with their
self-tests, the revision tie check and the spare check with their self-tests, the early sign-off of every placed
level, and the equivalence of the synthesized and of the final netlists to the RTL with a self-test of the latter.
It ends with a line of passed and failed steps, and each step's log is in `build/ci/`.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `make place` | synthesis, floorplan, power grid, scan and placement of every level (`-LEVEL` for one) |
| `make route`, `make gds` | clock tree, routing, ECO, fill and GDS of every level |
| `make equivalence`, `make equivalence-final` | equivalence of each level's synthesized and final netlist to its RTL |
| `make check-scan check-xprop flat-timing check-clock check-slvt budget-table check-spares check-revision-ties` | the project's own checks (doc/checks.rst) |
| `make signoff` | every level to GDS, the whole sign-off run of each level in turn, and the project's checks |
| `make handoff` | the hand-off views in `build/handoff` from the databases in `build/` as they stand, each read back by the kind of tool that consumes it (doc/integration.rst, Hand-off views) |
| `make handoff-selftest` | each hand-off read-back on one bad view, which it must fail |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |
| `make layout-images` | the pictures in `doc/layout/` |
| `make eco-metal` | a metal-only ECO of the routed tile from `flow/settings/lock_tile_eco.tcl` into `build/lock_tile_eco`, outside the release; the settings in the tree are the rehearsal's, which run at 251189f (runs/eco_metal_rehearsal.rst) |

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

- The tile's equivalence and RTL checks hold the banks' first
  and third scan inputs at 0 besides `scan_en`, since the tile's chains feed them from tile flops where the RTL
  ties them to the tile's ports; the bank's own checks prove that no bank register reads them with `scan_en` at 0
  (signoff/lock_tile.toml, [[inserted]]). Both passed so (equiv 943 of 943 macro inputs, rtl 7,377 of 7,398
  registers proved and the other 21 equal in 64 random runs of 20,000 cycles; run F in runs/signoff_runs.rst). In
  the release runs the tile's RTL check rests 15 of 23,322 compare points, bits of `u_ingress.hash_word`, on
  20,000 random cycles and not on a proof.
- Flat timing and the bank budget table pass on the record build, with margins that only the tile's flow reads
  (`constraints/lock_tile.flow_margins.sdc`, from `make flow-margins`, taken on the candidate's layout of release
  1.2) and two that only its ECO stage reads (`constraints/lock_tile.eco_margins.sdc`: the response ready inputs'
  hold as flat timing reads it, 30 ps below the tile's own reading). Margins taken again on the new layout stopped
  the tile at its route gate (runs/configuration_and_forwarding.rst). The budgets' reference register, the one nearest the mean clock arrival, moves from
  layout to layout, flat and in the tile's own timing: a later change to the top should be followed by `make
  flat-timing budget-table`, and the margins taken again where a port falls short (runs/flat_port_closure.rst).
  The margins hold the relay registers' hold up to 113.8 ps above the views' reading, so that the flow keeps the
  bank's own hold budget at the relays.
- The tile's sign-off setup slack on the record build is +10.1 ps, at `req0_data[74]` into
  `u_ingress.word_seen[74]` (func, SS), and flat timing reads +9.3 ps. The request inputs limit the tile: their
  capture registers are clocked before the budgets' reference register, so each input carries hold buffers to meet
  its minimum input delay of 0, and setup has what is left. On the candidate of release 1.2 the same path read
  +21.7 ps at sign-off, and the flow then read the tile's request inputs 19.2 ps worse than sign-off because it
  took another register as the reference (runs/configuration_and_forwarding.rst has this build's figures). A
  later clock at those registers would give both. Release 1.1 signed off at +0.6 ps on `req0_data[102]`, where
  the router's own extractor had read long wires as distributed lines; the flow now extracts with sign-off's
  extractor and gets the same SPEF (runs/tile_extraction.rst).
- The flow margins count the network inputs from the partitions' clock pins with offsets measured at SS, and the
  flow applies them at FF too, where its final timing can read setup misses that sign-off, on the signed-off
  constraints alone, does not have (-14.6 ps on the tile with spare cells of the main line before release 1.2).
  On the candidate the flow's final reports list no violated endpoint.
- `make handoff` on the record build of the configuration and forwarding fixes (2026-12-25, 20:14 to 20:18 UTC)
  built the hand-off views and read every one back, and `make handoff-selftest` failed each read-back on its bad
  input (runs/handoff_main.rst). The constraint read-back's port slacks came out 9.4 ps lower to 36.1 ps higher
  than under the committed sets. On the candidate's build the same target had stopped at that read-back, with the
  tile's worst output hold 17.5 ps lower than committed, against the fixed 15 ps that the read-back allows for the
  reconvergence credit on the reference register's clock path. That bound is still fixed and not taken from the
  credit that the timer reports on the path. The views were built on the working build, not on a clean checkout,
  and the integration notes still give the figures of release 1.1's hand-off.
- The top's fences are sized from the synthesized cell areas (the floorplan stage's log prints each fence's cells
  and fill, 37 to 49% in the bank lanes). A netlist that grows a lane by much more than a tenth needs its fence
  widened (runs/tile_placement.rst).
- The plan's window for the clock at the registers is 560 to 640 ps. On the record build, flat at SS, the latest
  arrival is 613.5 ps with 39.9 ps of skew across the levels, and the registers' mean arrivals are 545 to 551 ps
  at every level (doc/budget_table.rst, Clock latency). The bank constraint set keeps its assumed 300 ps at the
  clock pin, against 292 to 299 ps flat.
- Mutant survivors of the record run (signoff 1.6d, `make signoff SIGNOFF_ARGS=--record` on the build of
  df54733): tile 28 of 30 and 18 of 20, bank 30 of 30 and 18 of 20, transaction partition 27 of 30 and 20 of 20,
  so both bars are met at every level. They are the survivors of the candidate's record, at the same statements
  (`lock_bank.sv:454` is now line 483, `bank_way_slice.sv:101` line 109). After the record, a new case of the
  bench run `bucket_stream` catches `bank_way_slice.sv:109`. Of the others, `status_counters.sv:60` is a miss, and
  the rest are argued equivalent here because the command's proof did not finish for them. Lines
  are 100% covered at every level. Branches are 100% covered in the transaction partition, and 98.1% in the bank
  (4 of 209 left) and 98.7% at the tile (6 of 468 left): the branches left are the design assertions' reset
  counters' `rst_n ? 3'd0` arms, which only a start with the reset released would reach, and the bench always
  starts in reset:
  - `revision_ties.sv:32` (tile, `low[1]` stuck at 0 in `(ID_REVISION & high) | (~ID_REVISION & low)`). `low[1]`
    is the output of a tie-low cell, so it is 0 in every cycle with or without the mutant, and the revision reads
    the same.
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
  - `lock_bank.sv:483` (tile, `!walk_write_q` stuck at 1 in `pick_second && !walk_write_q`). `pick_second` needs
    `loop_allocate_q`, which is set only by an acquire that takes a free head. A walk starts only at the resolve of
    a release or a cancel, which clears that register, and no request resolves while the walk runs. The register
    is therefore still clear in every cycle in which `walk_write_q` is set.
  - `bank_resolve.sv:162` (bank, `present` stuck at 1 in `present && release_ok`). Without a head of the key the
    engine resolves against an all-zero head, or against the previous request's head just freed with both counts
    at zero, so `release_ok` is 0 whenever `present` is.
  - `bank_way_slice.sv:109` (bank, way 14's `load` stuck at 1 as the enable of `write_head_q`) was a miss, and is
    now caught. The forward of the kept head (`written_last`) reads the register one cycle after `written`, when
    the mutant has loaded it again with the line's next head. The bench run `bucket_stream` now also fills every
    way of one bucket and then streams the keys of ways 2k and 2k+1 in turn (a, b, a, b) on every engine, so each
    way is read through that forward with another way's head written between. A copy of the RTL with the mutant
    fails it on every engine, and the sign-off command's mutant run of CI's function step on a fresh clone of
    b1dc6b3 caught the mutant with it (bank 30 of 30 and 19 of 20).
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
