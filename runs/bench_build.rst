Bench build and the function step
=================================

What stopped CI on 15c3a19, and the change to the bench that mends it. All runs on this machine (15 cores, 47 GB),
2026-12-25.

The failure
-----------

``.ci/run`` on a fresh clone of 15c3a19 ended after 5,381 s with 26 steps passed and ``function`` failed. That
step runs the sign-off command's lock, design, bench, coverage and mutant checks of the three levels side by side
(``make -j 3``). The kernel log of that run holds three out-of-memory kills of C++ compiler processes (15:36,
15:53 and 15:55 UTC), each holding 3.5 to 5.3 GB.

On a second fresh clone of 15c3a19, ``bash scripts/ci_steps.sh function`` ran 37 compiler processes at once; used
memory reached the machine's 47 GB, the kernel killed a compiler again, and the run was stopped by hand. The tile's
function checks alone (``make function-lock_tile``) then took 1,738 s, with 1,449 s for the bench group, and used
at most 22.4 GB (sampled every 5 s).

Cause
-----

The bench compiler copies a task's body into every place that calls it, and each ``initial`` process becomes one
routine of the compiled bench. ``run_test`` held every test, and the power-up process called it twice since the
``+then=`` runs were added, so that process came out as two routines of about 447,000 and 506,000 lines (two C++
files of 33.5 and 37.7 MB). A routine of that size takes the compiler many minutes and several GB, and each of
the bench, coverage and mutant builds of each level compiles it.

The change
----------

Each test now runs in an ``initial`` process of its own, woken by ``run_test``, which the power-up process calls
from one place (tb/lock_tile_tests.svh, tb/lock_tile_tb.sv). The bench's behaviour is unchanged: every run passes
in both simulators, and a run of an unknown test name, first or after ``+then=``, still fails.

===================================== ================ ================
Figure                                15c3a19          b1dc6b3
===================================== ================ ================
largest routine of the compiled bench 506,000 lines    169,000 lines
largest C++ file                      37.7 MB          13.0 MB
tile bench group, one level alone     1,449 s          138 s
function step, three levels           killed (memory)  1,478 s
===================================== ================ ================

``bash scripts/ci_steps.sh function`` on a fresh clone of b1dc6b3 (18:37 to 19:02 UTC), three levels side by side,
passed in 1,478 s, with at most 27.9 GB used (sampled every 5 s) and no out-of-memory kill:

========== ======= ========= ======= ============================
Level      Bench   Coverage  Mutants Mutant draws (all, control)
========== ======= ========= ======= ============================
txn_table  312 s   407 s     433 s   27 of 30, 20 of 20
lock_bank  305 s   416 s     635 s   30 of 30, 19 of 20
lock_tile  311 s   423 s     1,474 s 28 of 30, 18 of 20
========== ======= ========= ======= ============================

The groups of a level run side by side, so each level took about as long as its mutant check. The tile's mutant
build still spends about 20 minutes compiling one group of the bench's files; the survivors other than the one
below are those of the record (README, Open items).

The same run's mutant check caught ``bank_way_slice.sv:109`` (way 14's write-register enable stuck at 1) in the
run ``test=hazards,then=bucket_stream``, through the new case of ``bucket_stream`` that streams every way of one
bucket in pairs: the bank's draws are 30 of 30 and 19 of 20, against 18 of 20 in the record after the
configuration and forwarding fixes.

Afterwards
----------

``.ci/run`` with an empty HOME on a fresh clone of 9c8e749 passed all 27 steps in 3,595 s (19:03 to 20:03 UTC);
its function step took 1,313 s. ``signoff run --only gatesim`` with the present bench on the record's build
passed 24 of 24 runs at each level: lock_bank in 466 s (-j 4, beside that CI run's layout steps), txn_table in
351 s (-j 4) and lock_tile in 281 s (-j 6), the last two side by side.

Whole sign-off runs of the three levels with the present bench on the record's build then gave a PASS
verdict at every level (Sign-off runs, Whole runs with the present bench).
