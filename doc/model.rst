Model checking
==============

The lock rules and the bank engine pipeline are checked with two explicit-state Murphi models, run with rumur. The
lock protocol model holds the messages between hosts, engines and the transaction partition, with each engine
resolving one request at a time. The pipeline model holds one bank engine cycle by cycle, with its tables, and
compares every event that it makes with a one-at-a-time reference that runs inside the same model. Both are small on
purpose: two or three transactions, two keys in one bucket and a key in a second bucket, and a few waiter nodes, the
smallest size at which requests collide.

``make model`` builds and runs every configuration. Each run copies the model into ``build/model`` with some
constants set, generates C with rumur (two threads, deadlock detection off, since the models state their own
liveness), compiles it with ``cc -O2 -mcx16`` and runs it pinned to two CPUs under a 300 s time-out. Deadlock is
checked as a liveness property. A run passes only on "No error found" with a state count, and a time-out or a missing
result line fails it. ``make model`` installs the Debian package rumur when it is missing and stops if that fails.

Lock protocol model
-------------------

The model (``model/lock_protocol.m``) holds:

- two transactions, each a host that begins with a timestamp, acquires, commits and releases, or aborts after a died
  response or a wound notice and then restarts with the same number and the same or a new timestamp
- three keys: keys 0 and 1 share one bucket of engine 0 with one head (so the second key can overflow it), and key 2
  sits in engine 1
- per engine a request queue, the lock heads (age bound, holder, holder-valid bit, IS and group counts, waiter queue),
  a pool of four waiter nodes, the grant walk as one step per rule, and an event queue of two
- the transaction partition with one entry per transaction (timestamp, active, wound flag, waits), taking events from
  both engines in any interleaving, so events of different engines reach an entry in a free order
- both policies, with the drain flag under wait-die and the sole named holder and separate wound event under
  wound-wait

A response that the host does not expect is an error: a final response without an outstanding acquire or for another
timestamp, an error response without a pending cancel, a granted upgrade, a late grant or cancelled event that finds
no outstanding wait, or a release of a mode that the engine did not grant.

Its properties:

=============================== ==================================================================================
Property                        Meaning
=============================== ==================================================================================
no incompatible holders         the modes granted on a key, by the engine and as seen by the hosts, are compatible
counts equal the grants         the IS and group counts and the group mode equal the grants outstanding
named holder holds alone        under wound-wait a set holder-valid bit names the only holder, with no waiter
a queued lock is held           a lock with waiters has a holder or a running walk, so no later acquire overtakes
queued waiters are outstanding  every uncancelled waiter belongs to an acquire that has had no final response
one final response              each acquire gets exactly one of granted, died, overflow and cancelled
every waiting acquire ends      once hosts stop starting work, and only release after their acquires end or when
                                they abort, every acquire ends (liveness)
=============================== ==================================================================================

Bank pipeline model
-------------------

The model (``model/bank_pipeline.m``) holds one engine with two buckets of two ways, the line memory with its write
register, a node memory of four nodes, the free map with two prefetched indices, and the stages issue, read, resolve
and write. It has only the stalls and bypasses of Lock-table tile plan, section Bank lock engine:

- a read that lands on the edge that writes its bucket takes the missed head from the way slice, which keeps it
- a request to the bucket in the write register waits one cycle only when the request resolving in the same cycle
  goes to another bucket, and a walk step that would read the node in the write register waits too
- the read stage takes the line from the write register when it holds the same bucket
- resolve takes the previous request's new head when both hit the same way or the same key, and moves to the second
  free way when the previous request took its free way
- the grant walk issues its next node read from the node in the read stage, so it is speculative, and the cancel walk
  does the same
- the write register's line is merged from the previous write register when both hold one bucket

Requests are offered in any cycle or not at all, so requests one, two and three cycles apart are all reached. Three
transactions with timestamps 1 to 3 ask S or X, which lets a lock queue two waiters and a walk grant both. The
reference resolves each request as it is offered. The model checks that every event equals the reference's next
event, that a resolve never uses a read that met a write, that the tables equal the reference (owners, counts, bound,
holder, queue contents and free nodes) whenever the pipeline is empty, and that the pipeline always drains.

Runs
----

Figures from one ``make model`` run on ed2f24a (2026-12-25, two threads on two pinned CPUs, 300 s limit). Run times vary with the load of
the machine, and an earlier run on a busier machine took up to 260 s for the protocol model under wound-wait before
key 2 was cut to X there.

======================= ======================== ========== ======== =========================================
Run                     Constants                States     Time (s) Result
======================= ======================== ========== ======== =========================================
protocol_wait_die       wait-die                 2,044,002  75       no error
protocol_wound_wait     wound-wait, key 2 X only 2,106,282  79       no error
pipeline_wait_die       wait-die                 6,870,860  177      no error
pipeline_wound_wait     wound-wait               6,026,192  168      no error
pipeline_one_way        wait-die, one way        1,678,210  43       no error
======================= ======================== ========== ======== =========================================

The runs that must fail all failed within a second: the walk that obeys the drain flag (invariant "a queued lock is
held"), the strict wound notice (assertion "wound notice for an ended incarnation"), no line wait and no retained
forward (assertion "resolved on a read that missed a write"), the merge without the write register (invariant
"tables equal the reference when the pipeline is empty") and no freed-way correction (assertion "event differs from
one-at-a-time resolution"). The stream witness (assertion "four requests to one bucket issued in four cycles") fails
to show that a stream to one bucket issues every cycle; the same assertion on the earlier wait rule ended with no
error.

What the models leave out
-------------------------

Both models were cut to run inside five minutes. What the cut leaves out:

- The protocol model gives each transaction one outstanding acquire, and a host cancels only while aborting. Several
  waiting acquires of one transaction and voluntary cancels are covered by the reference model's cases only. With two
  transactions no lock queues more than one waiter, so grant order between waiters is checked in the pipeline model.
- Key 0 is asked IS, S and X, key 1 only X, and key 2 S and X under wait-die but only X under wound-wait. IX and SIX
  only appear in the reference model. The count maxima are cut to 1 (IS) and 2 (group).
- The response lanes and their credits are not modelled, each response reaching its host as it is made. The request
  queue holds one request per engine and the event queue two.
- The pipeline model asks only S and X, lets transaction 2 ask only S of key 0, key 1 only X by transaction 0 and key
  2 only X by transaction 1. Release errors and cancels that find nothing are not offered. The event port and its
  credits are not modelled, so the cycle that a wound event takes is not checked.
- A full bucket needs more keys than ways, so it is reached only in the run with one way.

Counterexamples
---------------

Each counterexample below changed a rule or the model, and is kept in ``make model`` as a run that must fail.

Freed way (pipeline, one way). T0 takes S on key 0, releases it in the next cycle, and asks X on key 1, of the same
bucket, in the cycle after. One at a time, the release frees the only head and the acquire takes it. In the pipeline,
the acquire's read found the bucket full, and its correction only knew that the previous request took no way, so it
got overflow. Resolve now also takes the way that the previous request to its bucket left free, when that way is
lower than its own free way or it has none. Testbench case: fill the twelve ways of one bucket, release one, and
acquire a thirteenth key of that bucket in the next cycle, which must be granted.

Stale wound notice (protocol, wound-wait). T0 (timestamp 3) takes S on key 0 as its sole named holder. T1 (timestamp
2) asks X on key 0, waits and wounds T0, and the wait and wound events are still queued for the transaction
partition. T0 commits, releases key 0 (the walk grants T1) and ends. The wound event then matches T0's entry, and a
wound notice reaches a transaction that has ended. Had T0 restarted with the same timestamp, the notice would abort
the new run. A notice carries no timestamp, so the host cannot tell. The model now lets a host take such a notice as a
harmless abort, or ignore it when the number has no run. Testbench case: this sequence with T0's release in the cycle
after T1's acquire, then T0 idle, which must still see exactly one wound notice.

Mutants that the models must catch (the traces printed can differ between runs, because two threads search):

- Walk obeys the drain flag (protocol, wait-die): T0 (1) takes IS on key 0, T1 (2) takes S on key 2, T0 asks X on key
  2 and waits, T1 asks X on key 2 and dies (drain flag set), T1 releases S. A walk that obeys the flag grants nothing,
  and the lock keeps a waiter with no holder.
- No line wait (pipeline): requests to key 0, key 0 and key 2, an idle cycle, then key 1. The last read lands on the
  edge that writes key 0's bucket, and the write behind it, to the other bucket, can reload the way that holds the
  missed head.
- No retained forward (pipeline): X on key 0 in cycle 0, two idle cycles, then S on key 0 in cycle 3. Its read lands
  on the edge that writes the first request, and only the way slice still holds that head.
- Merge without the write register (pipeline): S on key 0, then X on key 1 of the same bucket in the next cycle. The
  second write puts back the stale head of key 0, and key 0 is lost.

Reference model
---------------

``model/ltm_ref.py`` gives the tile's expected responses from Interface alone. It takes the requests of a case file
(JSON: requests with cycle and lane, the policy, the tile number, and optional configuration writes and core resets),
resolves them one at a time per engine in cycle order with lane 0 first, applies every event to the transaction
entries, and prints each response with all its fields (``--words`` prints the response words). Events of different
engines are applied in arrival order, which is one of the orders that Interface allows. Response cycles are not
predicted.

Of the ring registers the model holds only ID (0x04). It reads the design code and the revision from the constants
``ID_DESIGN_CODE`` and ``ID_REVISION`` of the RTL's package, because a metal revision changes the revision there and
the model must then expect the new value. A package that lacks either constant, defines it twice or gives it more
than 8 bits stops the model with an error. Writes to ID are ignored, and no reset changes it.

``tests/test_ltm_ref.py`` runs the cases ``tests/cases/ref_*.json``, which ``tests/cases/gen_ref_cases.py`` writes
with their expected responses, and compares the responses lane by lane. The cases cover the behavioural findings of
the plan review (rows 1, 2, 3, 5, 6, 7, 8 and 9), the second review's cases 1, 2, 3 and 5, the counterexamples
above, and the rules for cancel, lane order and equal timestamps. Three tests break one rule of the model on purpose
and must fail. The ID cases read the register after a write of its complement and after a core reset, expect design
code 0xB7, read a copy of the package with another revision, and give the model three bad packages and a missing
one, each of which must stop it. We also ran the suite against copies of the model with one rule broken at a time:
equal timestamps waiting under wait-die, a tail node never freed, a cancel of the first waiter without a walk,
cancelled waiters granted and lane 1 first each passed the first case set. The cases for cancel, lane order, equal
timestamps and the node pool were added until each of these copies failed, and a copy that lets a second cancel find
the same waiter fails too.

Rules the models decided
------------------------

- A grant walk grants whatever the drain flag holds, because waiters are queued only while the lock is held and a walk
  that waited for the flag would never run.
- A release of a lock with waiters always starts a walk, since the first waiter's mode is in its node. The walk ends
  at once when that waiter is incompatible.
- Requests already issued behind a release or cancel that starts a walk are sent back to the head of the ingress queue
  and issue again after the walk, so the walk finishes before any later request is resolved.
- A read that missed a write of its bucket is good when the write behind it is to the same bucket or there is none,
  so requests to one bucket issue in consecutive cycles. The read is lost only when the write behind it goes to
  another bucket, and that is exactly when the request waits.
- The free map takes freed nodes at the end of the freeing cycle, and the prefetched indices refill from the map of
  that cycle. No outcome differed from one-at-a-time resolution at this size.
- A wait with fewer than two prefetched nodes gets overflow, and then wounds nobody.
- A cancel skips waiters already cancelled, so a second cancel of one acquire gets error.
- An entry that is not active takes the next acquire event as a fresh entry whatever its timestamp, and a wound event
  matches only an active entry.
- A transaction restarted with the same timestamp keeps its wound flag, so its responses show wounded until it takes a
  new timestamp.
