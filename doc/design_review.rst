Design review
=============

The plan of the lock-table tile was reviewed against the requirements before any design work, by working concrete
cases through it: areas and pin counts against the floorplan, budgets across boundaries and corners, the clock and
power plans, and the hazards of the lock protocol and the engine pipeline. Only faults that could be shown with a
failing case were kept. The plan was then fixed. A second review covered the rules settled after the plan.

Each row names the test or run that covers the finding and gives its result. Testbench runs are given by their
``+test`` name, the Murphi models run under ``make model``, and the reference model's cases are in
``tests/test_ltm_ref.py``.

We ran the reference model's cases, the models and the testbench on commit 715f114 on 2026-12-23, with these
results:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Command
     - Result
   * - Reference model
     - ``python3 -m pytest -q tests``
     - 24 passed
   * - Murphi models
     - ``make model``
     - 5 runs with no error (1.7 to 7.0 million states, 28 to 132 s each), and the 5 runs that must fail failed
       within a second
   * - Testbench
     - the sign-off command's bench group on ``lock_tile`` (``--only bench``)
     - all 12 runs ended with BENCH PASS (16 of 16 items, 636 s), with 2.000 requests a cycle and an idle latency
       of 15 cycles in ``workload``

Layout and sign-off runs were not repeated in this pass. Where a row names one, its result is quoted from the run
record named in the cell, and a row with no such record is marked open. Four rows stand open after this pass:

- 12 and 13, whose floorplan check has no recorded result on the design.
- 14, since the late clock arrivals fall up to about 60 ps before the planned window.
- 28, since no bench run or reference case acquires with timestamp zero.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 1
     - Request A issues in cycle 0, two requests to other buckets follow, and D, to A's bucket, issues in cycle 3.
       D's read lands on the edge that writes A, and neither the loop nor the write register still holds A. D finds
       the lock free and becomes a second X holder. A grant walk started by a release goes wrong the same way.
     - serious
     - Each way slice keeps the head that it last wrote and forwards it to a read that missed that write in the
       macros. A request to the bucket in the write register waits one cycle only when the request resolving in the
       same cycle goes to another bucket, because that write could reload the way. A walk's node read waits while
       the node write register holds its node, which is at most one cycle since a walk has one node write in flight.
       The pipeline model gained a second bucket and idle cycles.
     - ``+test=hazards`` (A, other, other, D, and a release that starts a walk), ``make model``
       (``model/bank_pipeline.m``)
     - ``hazards`` and ``bucket_stream`` passed on the forwarding RTL in the sign-off bench of the record run of
       2026-12-25 (Sign-off runs, Record after the configuration and forwarding fixes). In ``make model`` on ed2f24a (2026-12-25) pipeline_wait_die (6,870,860 states) and
       pipeline_wound_wait (6,026,192 states) ended with no error, pipeline_no_line_wait,
       pipeline_merge_without_write_register and pipeline_no_retained_forward failed as they must, and
       pipeline_stream_every_cycle reached four requests to one bucket issued in four cycles.
   * - 2
     - T1 waits and wounds T6. Their entries sit in different transaction banks, and one event reaches only one
       bank.
     - serious
     - The wound leaves the engine as a second event in the following cycle.
     - ``+test=policy_wound_wait`` (requester and holder in different transaction banks), ``tests/test_ltm_ref.py``
     - ``policy_wound_wait`` passed (bench, 715f114, 2026-12-23). The reference cases passed,
       review02_wound_other_bank among them.
   * - 3
     - T3 has two acquires waiting. With one pending tag per transaction the second tag replaces the first, so one
       acquire is never answered and the other is answered twice.
     - serious
     - The waiter node keeps the request's tag (in place of its timestamp), and a transaction may have several
       acquires outstanding.
     - ``+test=contention`` (two waiting acquires of one transaction), ``make model`` (``model/lock_protocol.m``),
       ``tests/test_ltm_ref.py`` (review03_two_waits_one_txn)
     - ``contention`` passed (bench, 715f114, 2026-12-23). Both protocol runs of ``make model`` ended with no error,
       but the model gives each transaction one outstanding acquire (Model checking, What the models leave out) and
       never reaches this case. The reference case review03_two_waits_one_txn passed.
   * - 4
     - A response lane with a single output register behind its credit has a four-cycle credit loop, so the
       credits allow only half a response per cycle, far below the rate that two requests a cycle need.
     - serious
     - Every credit queue is at least as deep as its round trip (6 entries a response lane).
     - ``+test=workload`` (``bench_requests_per_cycle``), ``+test=backpressure``
     - ``workload`` passed at 2.000 requests a cycle and ``backpressure`` passed (bench, 715f114, 2026-12-23).
   * - 5
     - Under wound-wait T7 and T8 hold S and T1, the oldest, asks for X. No single holder can be named, so T1 dies,
       and dies again for as long as readers overlap.
     - serious
     - None. A 128-bit head can name only one holder. The specification states the departure from the usual rule,
       and wait-die is the reset policy.
     - ``make model`` (freedom from deadlock in both policies), ``+test=policy_wound_wait`` (retries of the oldest
       transaction against shared readers)
     - In ``make model`` protocol_wait_die (2,044,002 states) and protocol_wound_wait (2,106,282 states) ended with no
       error, the liveness rule included. ``policy_wound_wait`` passed (bench, 715f114, 2026-12-23).
   * - 6
     - T2 waits on T9 under wait-die. The policy is switched to wound-wait, the stored bound is read as the
       youngest, and T9 then waits on T2.
     - serious
     - The policy is taken only after a core reset, until the first request is accepted, while no lock can be
       held.
     - ``+test=ring`` (policy written with a waiter queued), ``+test=reset_core``
     - ``ring`` and ``reset_core`` passed (bench, 715f114, 2026-12-23).
   * - 7
     - The macros power up with random bits, so the first acquire can find its bucket full, and a core reset in
       mid-traffic frees nodes that heads still link.
     - serious
     - After every core reset each engine and the transaction partition clear every row (128 cycles) with requests
       stopped. The SRAM model powers up unknown.
     - ``+test=reset_core`` (random start, mid-traffic, access in the first cycle after the sweep),
       ``+test=reset_min``
     - ``reset_core`` and ``reset_min`` passed (bench, 715f114, 2026-12-23).
   * - 8
     - The ring wrote wound-wait and tile 2, then ``rst_n`` pulses alone and the core comes back on reset values.
     - serious
     - The ring node sends every register again when the core leaves reset, and requests stay stopped until the
       configuration has arrived.
     - ``+test=reset_core`` (core reset alone after a configuration write), ``+test=reset_ring``
     - ``reset_core`` and ``reset_ring`` passed (bench, 715f114, 2026-12-23).
   * - 9
     - A lock's first wait takes two nodes (the waiter and its empty tail), but only one free index was prefetched.
     - serious
     - Two free indices are prefetched, and an acquire gets overflow when fewer than two nodes are free.
     - ``+test=contention`` (node pool filled to its last nodes), ``tests/test_ltm_ref.py``
     - ``contention`` passed (bench, 715f114, 2026-12-23). The reference cases passed, review09_node_pool among them.
   * - 10
     - The heads in the outer macro columns lie about 340 um of wire from the resolve logic, about 180 ps at SS,
       inside the one-cycle loop.
     - serious
     - The read stage selects the candidate head into a 128-bit register beside the resolve logic, so the loop
       works on one head.
     - placed timing of the bank at SS, with the loop path reported
     - Not run in this pass. First synthesis and placement (commit 7693670) reports the bank resolve loop
       (``loop_head_q[114]`` to ``loop_head_q[124]``) at +272 ps, with ideal clocks and estimated wires.
   * - 11
     - At about 1.6 W/mm2, with bumps 50 um apart each fed at one point, the top alone dropped about 2.7%.
     - serious
     - Each bump feeds the M9 straps over its whole pad, and the 3% is split as 0.8% per partition and 2.2% at the
       top.
     - ``signoff run`` ir at each level
     - Not run in this pass. The runs of record on 93f1946 (Sign-off runs) gave 0.45% in the bank and 0.31% in the
       transaction partition. At the tile they gave 1.26% on VDD and 1.87% on VSS, but the whole run failed ir on a
       stale pending row, and ir passed in a run of ir and levels alone once the row was removed.
   * - 12
     - Scan flops, hold buffers on the macro inputs and 8 to 24% growth to routing take the bank from 62% to 66 to
       71%.
     - serious
     - The outlines were sized with all three included. Lock-table tile plan, section Sizes, finds the transaction
       partition still above its target on the current estimate.
     - ``scripts/check_floorplan.py`` (utilization of the placed design at each level)
     - Not run in this pass, because no layout was built for it. No run record gives the check's result on the design,
       so this row is open.
   * - 13
     - The outermost macro column faces the core edge, so its 840 signal pins can be reached only from outside the
       core.
     - serious
     - A strip at the outer edge, and columns flush only with the north or south edge.
     - ``scripts/check_floorplan.py`` (pin sides and macro orientation)
     - Not run in this pass, because no layout was built for it. No run record gives the check's result on the design,
       so this row is open.
   * - 14
     - The stated bounds allow a 100 ps pin arrival with a 200 ps tree next to 300 and 300, which is 300 ps of skew.
     - minor
     - Every register's clock arrives in one window of 560 to 640 ps.
     - the flat clock script
     - Not run in this pass. In run D (Project checks) ``check-clock`` passed with 567.3 ps insertion and 64.4 ps skew
       at SS, but the late arrivals run from 503 to 567 ps, up to about 60 ps before the 560 to 640 ps window. In run
       F (release 1.1) it passed with 607.0 ps and 57.4 ps, and the late arrivals run from 549.6 to 607.0 ps: the
       top's and the transaction partition's registers are inside the window, the banks' earliest up to 10.4 ps
       before it. The window is not met at the banks.
   * - 15
     - The macro view charges 1.345 pJ on every clock edge of two clock pins, about 5.6 mW a macro against the
       specification's 1.2 mW.
     - minor
     - The power runs read a copy of the view without that table and count 1.2 mW a macro, and the macro clocks are
       gated.
     - ``signoff run`` ir at each level (its power figures and notes)
     - Not run in this pass. The runs of record on 93f1946 read the view without its clock energy and count 60.52 mW a
       bank and 21.8 mW in the transaction partition (Tile power grid).
   * - 16
     - ``req*_ready`` stays high for about three cycles after ``rst_n`` falls, because the reset passes a
       synchronizer and a register first.
     - minor
     - The specification states the port behaviour against the synchronized reset.
     - ``+test=reset_core``, ``+test=reset_min``
     - ``reset_core`` and ``reset_min`` passed (bench, 715f114, 2026-12-23).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 17
     - Under wait-die T1 (10) takes S and T2 (30) takes S, then T1 releases. T3 (20) asks for X and dies against the
       bound of 10, which outlives its holder, and so it goes for as long as readers overlap. The oldest live
       transaction starves.
     - serious
     - The holder-valid bit, unused by wait-die, becomes a drain flag. It is set when a request dies, and no new
       grant is made until the lock is free and the bound restarts.
     - ``+test=policy_wait_die``, ``make model`` (``model/lock_protocol.m``), ``tests/test_ltm_ref.py``
     - ``policy_wait_die`` passed (bench, 715f114, 2026-12-23). In ``make model`` protocol_wait_die ended with no
       error. The reference cases passed, second01_drain_flag and the run without the drain flag, which must fail,
       among them.
   * - 18
     - T5 is wounded and restarts with the same number and timestamp, so its entry keeps the wound flag. T5 takes K,
       T1 holds J, T5 waits on J, and T1 wounds T5 on K. No notice is sent because the flag was already set, and
       the two transactions deadlock.
     - serious
     - The transaction partition sends a notice for every wound event whose timestamp matches the entry.
     - ``+test=policy_wound_wait``, ``+test=txn_entries``, ``make model`` (``model/lock_protocol.m``)
     - ``policy_wound_wait`` and ``txn_entries`` passed (bench, 715f114, 2026-12-23). In ``make model``
       protocol_wound_wait ended with no error.
   * - 19
     - A release stalls behind a cancel walk in bank 0 and reaches the transaction partition after its transaction
       number was reused with a new timestamp. Its differing timestamp starts a fresh entry and overwrites the new
       transaction's.
     - serious
     - Only an acquire's own event starts a fresh entry. Release, cancel and wound events never start one, and a
       wound event whose timestamp differs from the entry's is ignored.
     - ``+test=txn_entries``, ``tests/test_ltm_ref.py``
     - ``txn_entries`` passed (bench, 715f114, 2026-12-23). The reference cases passed,
       second03_late_events_old_timestamp and the run whose wound ignores the timestamp, which must fail, among them.
   * - 20
     - The network budget of 620 ps each way seemed to leave out the tile's clock insertion delay of about 600 ps,
       which on an output would leave no time at all.
     - serious for integration
     - The ports are constrained against the mean clock arrival at the tile's registers, as sign-off measures them.
       The hand-off constraints and Integration notes, section Network ports, state that the network's registers
       must be clocked at that arrival.
     - ``signoff run`` timing of ``lock_tile`` (port budgets), and the condition in the hand-off
     - Not run in this pass. In the tile's run of record on 93f1946 (Sign-off runs) slack passed 36 of 36 items at
       +24.4 ps setup and +9.3 ps hold, although that run never ended. The condition stands in Integration notes,
       section Network ports. ``make handoff`` was not run.
   * - 21
     - Wound-wait left equal timestamps undefined. T5, the sole S holder, asks for X on the same lock, finds its own
       timestamp as the bound, and can wait for itself.
     - serious
     - A request whose timestamp equals the bound dies in both policies.
     - ``+test=policy_wound_wait``, ``+test=policy_wait_die``, ``make model``, ``tests/test_ltm_ref.py``
     - ``policy_wound_wait`` and ``policy_wait_die`` passed (bench, 715f114, 2026-12-23). Every run of ``make model``
       ended as required. The reference cases passed, second05_upgrade_dies, rule_equal_timestamp_wait_die and the run
       in which an equal timestamp waits, which must fail, among them.

Findings during design
----------------------

Cases found after both reviews, by the models, the benches and the flow runs, and by reading the specification
against the plan. Each changed the specification or the design as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 22
     - S on key 0, its release in the next cycle, then X on key 1 of the same bucket one cycle later, in a one-way
       bucket. The pipeline answered overflow, while one request at a time grants it.
     - serious
     - The resolve stage takes the way that the request just ahead left free. Interface, section Acquire, states
       that a freed head serves the next request at once.
     - ``make model`` (``model/bank_pipeline.m``), ``tests/test_ltm_ref.py``, ``+test=contention``
     - In ``make model`` pipeline_one_way (1,730,660 states) ended with no error, and pipeline_no_freed_way failed as
       it must. The reference case model_freed_way passed, and ``contention`` passed (bench, 715f114, 2026-12-23).
   * - 23
     - Wait-die: T0 holds IS on key 0 and T1 S on key 2. T0 asks X on key 2 and waits, T1 asks X and dies, setting
       the drain flag, and T1 releases. A walk that obeys the drain flag leaves a waiter with no holder for ever.
     - serious
     - The drain flag stops new requests only, never a grant walk (Interface, section Grant walk).
     - ``make model``, ``tests/test_ltm_ref.py``
     - In ``make model`` protocol_wait_die ended with no error, and protocol_walk_obeys_drain failed as it must. The
       reference case model_walk_ignores_drain passed.
   * - 24
     - Wound-wait: T0 (timestamp 3) holds S alone on K, T1 (2) asks X, waits and wounds T0, and T0 releases in the
       next cycle. The notice still reaches T0, possibly after it restarted with the same timestamp.
     - minor
     - None in the design, since a notice carries no timestamp. Interface, section Wound, tells the host to take a
       late notice as an abort of its current run or to ignore it.
     - ``make model`` (``model/lock_protocol.m``)
     - In ``make model`` protocol_wound_wait ended with no error, and protocol_stale_wound_notice failed as it must.
   * - 25
     - A workload of acquires alone gives one response per request, so a run of transaction numbers of one parity
       fills one response lane and stops the engines through the credits.
     - minor
     - Interface, section Latency and rate, states the mix behind the rate: half acquires, half releases.
     - ``+test=workload``
     - ``workload`` passed at 2.000 requests a cycle (bench, 715f114, 2026-12-23).
   * - 26
     - A core reset of 8 cycles is shorter than the two ring cycles that the ring node needs to see it, and may cut
       off a configuration transfer.
     - minor
     - The core asks for the configuration until every register has arrived, so a cut transfer is repeated.
       STATUS bit 2 may miss a short reset, as Interface, section Resets, states.
     - ``+test=reset_min``
     - ``reset_min`` passed (bench, 715f114, 2026-12-23).
   * - 27
     - Late-grant and cancelled events carry no timestamp. If the host reuses a transaction number while an
       acquire of the earlier transaction still waits, its grant is charged to the new transaction.
     - minor
     - Interface, section Events and responses, forbids that reuse.
     - ``+test=txn_entries``
     - ``txn_entries`` passed (bench, 715f114, 2026-12-23).
   * - 28
     - A cleared transaction entry holds timestamp zero, so an acquire with timestamp zero after the sweep was taken
       for the same transaction and the entry stayed inactive.
     - minor
     - An inactive entry takes any acquire event as fresh, and a wound event matches only an active entry.
     - ``+test=txn_entries``, ``tests/test_ltm_ref.py``
     - ``txn_entries`` passed (bench, 715f114, 2026-12-23) and the reference cases passed, but neither the bench nor
       any reference case acquires with timestamp zero, so this case is not exercised. Open.
   * - 29
     - The tile's clock tree was built against a bank timing view written from placement, whose clock pin carried
       the whole unbuffered clock net. The top's registers were clocked about 1.1 ns after the banks' and flat hold
       missed by 603 ps.
     - serious
     - The partition views are written from the routed partitions, and the tile is built on them.
     - ``make flat-timing``, ``make check-clock`` (Project checks)
     - Not run in this pass. Run D (Project checks) gave flat setup of +4.8 ps at SS and hold of +4.2 ps at FF, and
       ``check-clock`` passed there. Run F (release 1.1) gave +14.8 ps and +4.4 ps, and ``check-clock`` passed.
   * - 30
     - ``rsp0_ready`` enabled the 45 pin data registers of its lane. The port's 620 ps counts from the mean clock
       arrival, and the 5% derate acts on the whole insertion of a port path (no common clock path), so about
       220 ps remain at SS while hold at FF needs about 50 ps of path. Hold buffers on the shared ready net left the
       tile's route at -24.3 ps.
     - serious
     - Two output slots a lane with a registered pointer to the one at the pins. Only the pointer and the valid
       bits see ``rspN_ready``, and the data leave through a 2:1 multiplexer.
     - ``+test=backpressure``, ``+test=workload``, the tile's route (runs, Tile route closure)
     - ``backpressure`` and ``workload`` passed (bench, 715f114, 2026-12-23). The route was not run in this pass. Tile
       route closure ended at +12.6 ps setup and +10.3 ps hold with no router marker, and the clean rebuild of 72c181b
       at +18.4 ps and +9.3 ps (Runs). In release 1.1 each lane's pins take their select from six copies of the
       pointer; the tile's sign-off on a clean checkout of a2a8948 passed at +0.6 ps setup and +8.5 ps hold, and
       flat timing at +14.8 ps and +4.4 ps (Sign-off runs, Release 1.1).
   * - 31
     - Two credit assertions in the top's queues, and four in the bank, fired in gate simulation from an all-ones
       or random start, before the reset had passed its synchronizer and registered copies.
     - minor
     - Each of the six is judged once its module's reset has held for five edges in a row, which only a real reset
       reaches. Synthesis leaves the assertions and their counters out.
     - sign-off gate simulation of every level, ``make check-assertions-selftest``
     - In the record run of 2026-12-25 (Sign-off runs, Record after the configuration and forwarding fixes) gate
       simulation passed 24 of 24 items at every level, and ``make check-assertions-selftest`` saw each of the six
       fire on its bad state.

Release 1.2 plan review
-----------------------

The work order of release 1.2 (spare cells, a metal-programmable revision and a metal-only ECO stage) was reviewed
before the work, and its five findings changed the work order as stated (plan review record, section Release 1.2
plan review). Their rows follow, numbered on from the findings above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 32
     - Plain sign-off, the release bars and CI in series take over seven hours at up to 36 GB each, after a build
       and a record of about 100 minutes each, so the release runs do not fit one session.
     - serious
     - The release bars run on the build of the plain run, since ``make signoff SIGNOFF_ARGS=--release`` in the same
       checkout finds every level up to date. The release runs may start from the recorded commit in a session of
       their own.
     - the release procedure in the README (Releases)
     - Not run: release 1.2 was not recorded (row 39).
   * - 33
     - An ECO written through the tile's own final and GDS rules replaces ``build/lock_tile``'s final database, so
       ``[frozen]`` compares the ECO with itself and the record signs off the rehearsal.
     - serious
     - The metal-only ECO stage writes only under ``build/lock_tile_eco``, ``[frozen]`` starts from the candidate's
       final DEF, and the stage's sign-off run has its own output folder.
     - the ECO stage's check that nothing in the source's folder is newer than its start
     - Not in the main line (row 39). On its branch the stage failed, as it must, on a run that wrote into the
       source's folder (runs, Metal-only ECO rehearsal).
   * - 34
     - Bit k of the revision moved from its tie-low to its tie-high: the synthesized netlist and the RTL still hold
       the old tie, so a read of the ID register differs and equivalence fails by construction.
     - serious
     - The revision is one RTL constant that the reference model reads. A metal revision changes it with its metal,
       and its sign-off takes a netlist synthesized from that RTL as ``files.synth``.
     - sign-off's equiv and frozen groups on the ECO's layout
     - Not in the main line (row 39). On its branch, on a tile routed past its gate for the rehearsal alone, equiv
       passed 6 of 6 items and frozen 11 of 11 (runs, Metal-only ECO rehearsal).
   * - 35
     - An ECO on sign-off's parasitics finds none in a clean checkout, and new flow margins give a layout that flat
       timing has not seen.
     - serious
     - The flow now extracts routed wires as sign-off does, in its own build (runs, Tile margin and the extraction
       of long wires), so no stage reads sign-off's files. After new margins the tile is rebuilt, and flat timing
       and the budget table run on that layout before any record.
     - the flow's final timing against sign-off's slack group on one layout
     - The flow's extraction equals sign-off's SPEF past its header. On the 1.1 layout the flow then read the
       worst request input 3.3 ps better than sign-off, against 20.4 ps before.
   * - 36
     - With one group removed from a grid of pitch s, every cell at its site is still within s of four
       neighbours, so a check of reach alone passes.
     - serious
     - The plan states the count, the pitch and the reach of each level apart, and the check compares the count and
       the reach.
     - ``make check-spares-selftest``
     - The bank without its middle group failed on the count (30 of 31; its reach was still 29.7 um) and without its
       south-west quarter on the reach (78.8 um against 32 um) (runs, Spare cells at every level).

Findings during release 1.2
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - 37
     - The router's extractor read the tile's long request wire into ``req0_data[102]`` as a distributed line,
       while sign-off's extractor lumps each straight run with its coupling at the far end: the flow read the path
       at +19.6 ps and sign-off at +0.6 ps.
     - serious
     - Routed wires are extracted by sign-off's open extractor from each stage's DEF, and the tile's ECO margin falls
       from 30 to 10 ps.
     - runs, Tile margin and the extraction of long wires
     - Same SPEF as sign-off's. The tile with spare cells read +10.4 ps setup and +9.9 ps hold in sign-off's slack
       group.
   * - 38
     - The repairs after the clock tree took up to 118 port buffers out of the tile, and the ECO's putting them
       back cost the request inputs 144 ps that it could not repair.
     - serious
     - Each port's own buffer is kept from repair once the clock tree stage has placed it.
     - the tile's ECO log (``eco: 0 port buffers put back``)
     - No buffer put back; the flow's final timing at SS +3.2 ps under its margins, sign-off's slack group
       +10.4 ps.
   * - 39
     - Every tile built with the ID register stopped at its route gate: the top's logic moved to the other side of
       the transaction partition, and the ring's nets overflowed its north-west corner (963 to 1,030 places).
     - serious
     - The cause was the scan order (finding 41). With it mended, fences decide the top's arrangement for global
       placement (plan, Floorplan), and each chain's registers next to its ports come from the south end.
     - runs, Tile placement after the ID register; ``make gds`` and ``make flat-timing``
     - The tile with the ID register routes with no marker: flow +2.5 ps setup and +9.8 ps hold, flat timing
       +26.7 ps at func SS.
   * - 40
     - ``make -j`` ran the partition view session twice at once, since its two outputs were plain targets of one
       rule, and the two runs wrote one SPEF, which the timer refused.
     - minor
     - The view session and the final stage are grouped targets.
     - ``make -j3 gds abstract-lock_bank abstract-txn_table``
     - The bank's views built once each after the change.
   * - 41
     - The scan stage sorted its registers by position along the band and then by band, the wrong way round, so
       every chain ran up and down the whole height of its level. The chains' nets pulled the top's north and south
       registers together in global placement, and the tile's global route carried them.
     - serious
     - The registers are sorted by band and then along the band.
     - the scan stage's log and ``4_scan.chains`` of each level; the global route's wire usage
     - Global route wire of the tile 552,902 units against 2,749,326 on the same fences, and of the bank 729,022
       against 912,055; every level routes with no marker.
   * - 42
     - With the chains by band, a tile chain whose top registers all stood in the north reached its scan ports on
       the south edge across the tile: flat timing read -27.5 ps from the north-west lane to ``scan_out[6]``.
     - serious
     - The top registers are dealt out so that each chain's registers next to its ports come from the south end.
     - ``make flat-timing``
     - +26.7 ps worst at func SS, hold +9.7 ps at FF.
