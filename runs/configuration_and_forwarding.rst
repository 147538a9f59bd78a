Configuration transfer and bank forwarding
==========================================

Two defects of the release 1.2 candidate (c92ee05) were mended in the RTL, and every level was built again from
it. This record gives the causes, the bench runs that show them, the layout runs that followed and the one miss
of flat timing that they left, with its fix.

Defects and causes
------------------

After a ring reset, a ring write of CONTROL opened a disabled lane. Every configuration transfer carried both
CONTROL and LANE_ENABLE, and the core loaded LANE_ENABLE on every capture, so a transfer started by a CONTROL write
after a ring reset handed the core LANE_ENABLE's reset value (3). The ring node now sends a written flag for each
register with the word, and the core loads a register only when its flag is set, or on its first capture after a
core reset.

A stream of requests to one bucket ran at half rate. The issue register held a request whenever the next head
write went to its bucket, and judged that again every cycle, so the request three behind a write waited once for
each of the three writes of its bucket in flight: the engine issued three requests and then waited three cycles.
A read on the edge that writes its bucket does miss that write in the macros, but each way slice's write
register keeps the head until the way is loaded again. The slices now forward that head, and a request waits a
cycle only when the write behind the colliding one goes to another bucket. The node memory has one write in
flight at most during a walk (the walk's own cancel mark), so its wait already lasts one cycle.

The bench runs ``ring_rewrite`` and ``bucket_stream`` were written from the interface specification and the
requirements, and run in the simulator (``make bench-sim``):

===================================================== ================================ ==========================
Case                                                  c92ee05                          After the change
===================================================== ================================ ==========================
CONTROL = 2 written 150 cycles after a ring reset     ``req1_ready`` high, lane open   lane 1 stays closed
24 IS acquires of one key, one each cycle             24 responses over 45 cycles      24 over 24 cycles
four keys of one bucket on both lanes, 1,000 cycles   500 requests taken (0.500/cycle) 1,000 (1.000/cycle)
three buckets of one engine in turn                   one wait in three                one wait in three
===================================================== ================================ ==========================

The bank pipeline model (``make model``) now has the forwarding rule. Its runs pass, and a model without the wait
or without the kept head fails as it must (Models and checks, Bank pipeline model).

Layout
------

Every level was built from the new RTL, first on the flow of the candidate and last on that of 8eea5a2, which
adds the ECO margins below. Synthesis gave the bank 24,991 cells with 4,796 registers and the tile's top 24,790
cells with 7,413 registers, the same figures with and without the design assertions of 8eea5a2.

======================================= ========== ======== ======== ======= ============================================
Build                                   Level      Stage    WNS      Hold    Note
======================================= ========== ======== ======== ======= ============================================
New RTL, flow margins of the candidate  lock_bank  final    +25.7    +9.5    0 markers
New RTL, flow margins of the candidate  txn_table  final    +35.0    +13.4   0 markers
New RTL, flow margins of the candidate  lock_tile  final    +0.0     -0.2    flow's reading with its margins, 0 markers
Same layout, sign-off layout groups     lock_tile  signoff  +20.7    +8.1    all 12 groups pass
Same layout, flat timing                tile       flat     +25.7    -1.8    rsp1_ready, rsp0_ready at -1.4
Margins taken again                     lock_tile  grt      -0.2     -19.5   stopped at the route gate
ECO margins at the ready inputs         lock_tile  final    -0.5     -0.2    flow's reading with its margins
Same layout, flat timing                tile       flat     +25.7    +2.6    pass
======================================= ========== ======== ======== ======= ============================================

Flat timing now counts the network budgets from a register in the south-east bank (a register file's read clock,
247.9 ps at FF), where the candidate's run counted them from a top register. The response ports' ready registers
are clocked about 50 ps after it, so flat timing read hold at ``rsp1_ready`` and ``rsp0_ready`` 30 ps worse than
the tile on its partitions' views, and missed by 1.8 and 1.4 ps::

    func   FF     hold        -1.8       -3.4         3
    rsp1_ready (in) ... hold11910 hold11911 port_buffer8250 rebuffer7285 remap7735
      u_response_1.slot_valid[1]$_DFFE_PP_/D   slack -1.8 (VIOLATED)

Margins taken again from this layout (``make flow-margins``) lowered every input's minimum delay by 29 to 31 ps
and raised the relay registers' hold margins (median 50 to 62 ps). With them, hold repair after the clock tree
wanted buffers at 795 endpoints, gave back what setup repair could not win again, and the tile stopped at its
route gate with -19.5 ps of hold (``u_relay_se.event_used[2]``, whose scan input shares the relay's margin) and
-16.1 ps at the response ready registers. That margin file was not kept.

The fix keeps the flow's margins of the candidate for every stage and gives the ECO stage alone the flat reading
of the two ready inputs (``constraints/lock_tile.eco_margins.sdc``, read through ECO_MARGINS). The ECO stage
repairs hold only where an endpoint misses: it inserted six hold buffers, routed with no marker, and flat timing
then passed with +2.6 ps of hold at ``rsp0_ready`` and +25.7 ps of setup. The tile's own sign-off slack did not
move (+20.7 and +8.1 ps).

Record run and what it found
----------------------------

The first whole run of ``make signoff SIGNOFF_ARGS=--record`` on that build (8eea5a2 with its ECO margins) was
ended during the transaction partition's run, after the bank's had failed two items::

    FAIL  gatesim      12 of 24 items passed
    FAIL  goals        0 of 1 items passed
            fail die_area_um2: 24468 (at most 24460)
    SIGNOFF FAIL lock_bank (not signed off): 26 passed; failed: gatesim, goals

- Gate simulation of the synthesized bank from a random start (seed 2) fired ``no_extra_credit`` in the top's
  switch queues at 2 ns in every run. The registers that carry the reset start random too, so a module could see
  a false reset for an edge or two and then be judged on random state. Each of the six assertions now arms once
  its module's reset has held for five edges in a row, and the gate simulations of the bank and the transaction
  partition then passed 24 of 24 items each (``--only gatesim``, 11:50 to 12:25 UTC).
- The forwarding registers widened the bank by two sites, to 178.038 um and 24,468 um2, past its locked die area.
  The bank's floorplan now holds the outline to that limit (3,297 sites held to 3,295), which is the frozen
  outline of 177.930 x 137.430 um.

Every level was then built again (df54733), and flat timing passed at +9.3 ps of setup and +8.1 ps of hold
before the record run started.
