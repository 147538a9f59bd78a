# Bowmore-LTM lock-table tile

A hashed lock-table manager tile for an OLTP offload accelerator, in ASAP7 at 1.05 GHz. Two request lanes are hashed
by CRC-32 to four bank lock engines, each of which resolves one request per cycle against a bucket of 16 lock heads
held in register-file macros, with a waiter queue per engine. A transaction partition keeps the state of 1,024
transactions and answers on two response lanes, and a configuration ring at 200 MHz sets the lock policy. The tile
has four copies of one hardened bank partition (`lock_bank`, the east pair mirrored), a hardened transaction
partition (`txn_table`) and a top (`lock_tile`), with 152 macros.

![Tile after placement](doc/layout/lock_tile.png)

The picture shows the tile placed on its four bank partitions and the transaction partition.

The design is **not signed off**. The open items are listed in `signoff/pending` and below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 952 ps, 29 ps setup uncertainty | setup WNS after routing: bank +29.8 ps, transaction partition +23.1 ps; tile +71.9 ps placed, -24.3 ps routed (open) | clean build of 68201b0 and its floorplan fix, runs/clean_build_after_bank_fix.rst |
| Hold, FF | 8 ps uncertainty | +8.2, +8.7 and +8.2 ps (bank, transaction partition, tile after detailed route) | same |
| Requests per cycle, uniform keys | at least 1.98 | 2.000 | bench `+test=workload`, clean CI run of 68201b0 |
| Idle latency, pin to pin | at most 16 cycles | 15 | same |
| Utilization, bank / transaction partition | 62% / 64% | 59.4% / 59.4% placed, 62% / 61% routed | clean build of 68201b0 |
| Channels between partitions | at most 12 um | 11.39 to 11.83 um | same |
| Tile outline | 1.6 : 1 | 458.19 x 286.47 um (1.599 : 1) | same |
| SLVT share per level | at most 25% | 15.5%, 1.2%, 4.1% | `make check-slvt` on that build |
| Clock insertion / skew, flat | 650 ps / 120 ps | 572 ps / 61 ps on an earlier routed tile; not measured on the current layouts, whose tile has no tree | doc/checks.rst |
| Static IR drop | 0.8% per partition, 2.2% at the top | not run | |
| Cells per level (bank, transaction, top own) | 100,000 / 70,000 / 50,000 | 25,118 / 22,791 / 24,507 synthesized | clean build of 68201b0 |
| Sign-off | SIGNOFF PASS at every level | not run whole | |

## Running the checks

The test command is `make ci` (what `.ci/run` runs). It runs the reference model's cases, the floorplan check's
self-test, the sign-off command's lock, design, bench and mutant checks at every level, the flow at full size
(both partitions through routing and GDS, the tile through placement on their routed views), the floorplan check,
the scan shift and reset simulations of the netlists and the SLVT share with their self-tests, the early sign-off of
every placed level and the equivalence of every synthesized netlist to the RTL. It ends with a line of passed and
failed steps, and each step's log is in `build/ci/`.

Other targets:

| Target | Does |
|---|---|
| `make synth`, `make place` | synthesis, floorplan, power grid, scan and placement of every level (`-LEVEL` for one) |
| `make route`, `make gds` | clock tree, routing, fill and GDS of every level |
| `make equivalence` | equivalence of each level's netlist to its RTL |
| `make check-scan check-xprop flat-timing check-clock check-slvt` | the project's own checks (doc/checks.rst) |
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

- No whole sign-off run has been made at any level, so nothing is signed off. The sign-off command's slack,
  electrical, routing and clock groups passed on each routed level (`--only`, runs/first_route.rst).
- Mutants: the bank partition catches 23 of 30 and the transaction partition 25 of 30 (bar 26), listed in
  `signoff/pending`. The tile catches 29 of 30 and 18 of 20 in control logic.
- The bank's request bus misses its input budget by 111 ps in the `u_bank_ne` placement (doc/budget_table.rst,
  before rebudget). The rebudget has not been made.
- The tile's detailed route ends at -24.3 ps of setup on a network input path and its extraction finds 9 open
  nets, so CI builds the tile to placement only (runs/clean_build_after_bank_fix.rst).
- The clock trees arrived 60 to 90 ps before the plan's window of 560 to 640 ps in the first route, though
  insertion and skew met their limits.
- Not run yet: IR drop, DRC, LVS, antenna, coverage, equivalence of the routed netlists in CI, the hand-off views
  and `make signoff`. RTL is not frozen.
- The bucket holds 16 heads, not the planned 12, because the first synthesis came out far under the planned cell
  count (doc/plan.rst, Sizes and margins). The tile has 152 macros and about 141,000 synthesized cells.
