Model checking
==============

The training and recovery protocol and the update merge queue were
model-checked before their RTL was written. Two Murphi models in
``model/murphi`` are checked exhaustively by the explicit-state checker
Rumur: ``bpu_messages.m`` covers the messages between the fetch unit, the
back end and the block (predictions, updates, redirects and the reuse of IDs),
and ``bpu_merge.m`` covers the merge-queue pipeline of one table partition,
cycle by cycle. Both are small, at the smallest size at which requests
collide. ``make model`` generates each verifier, compiles it with
``gcc -O2 -mcx16`` and runs it with two threads under ``build/model_check``.
The target fails when a property fails, when a cover point is never reached,
or when a run takes more than five minutes. It is not part of CI.

In both models every register that holds nothing is undefined, and the
checker stops on any read of an undefined value, so no decision can depend
on an idle field.

Results
-------

============== ========= ============= ======== =============================
Model          States    Rules fired   Seconds  Result
============== ========= ============= ======== =============================
bpu_messages   402,239   1,486,647     8        No error, every cover reached
bpu_merge      302,793   5,133,380     67       No error, every cover reached
============== ========= ============= ======== =============================

The times include the liveness proofs, which take about 35 of the merge
model's 67 seconds. Neither model found a fault in the design as specified.
The faults that were planted to show that each check can fail, and the cases
found where the specification was silent, are listed under each model.

Messages model
--------------

What it holds
~~~~~~~~~~~~~

One clock edge is one rule, whose inputs are a fetch request, a redirect and
an update. The model holds the prediction pipeline at its full depth (accept
at edge 0, prediction presented and checkpoint written at edge 6), the
checkpoint array with its valid bits, the GHR, the redirect path (registered
at ``t``, checkpoint read at ``t + 1``, checks at ``t + 2``, restore at
``t + 3``), and the update path (input register as skid buffer, checkpoint
read at u1, checks at u2). The read port serves a redirect first. A
checkpoint read that meets a write of the same ID returns undefined data.

Blocks are numbered in fetch order modulo 16. The low two bits are the ID,
bit 2 is the wrap bit, and bit 3 is seen only by the checks, so a block is
told apart from the block two reuses of its ID away. The GHR is represented
by the number of the newest block whose outcome it holds, and a checkpoint
by the number of the block that wrote it.

Size
~~~~

============================== ==========================================
Parameter                      Value
============================== ==========================================
ID width                       2 bits and the wrap bit
Blocks accepted, not retired   At most 4
Retired blocks awaiting update At most 5
Prediction pipeline            6 stages
============================== ==========================================

With five retired blocks waiting, an update can still be waiting when its
ID comes round a second time, so the reuse bound of :doc:`interface` is
reached.

Checks
~~~~~~

========== ==================================================================
Kind       Property
========== ==================================================================
Ownership  An update that passes its checks reads the checkpoint written by
           its own block, never one written after a reuse of its ID or by a
           flushed block. An update is dropped only when its checkpoint is
           not its own or its read met the reusing write.
Ownership  A redirect for a block that is in flight is never dropped and
           reads its own block's checkpoint.
Data       Each presented prediction finds in the GHR exactly the history of
           its predecessor, so a restored history is the redirecting
           block's, and no flushed block changes it.
Order      Updates are checked in retirement order, none lost or repeated.
Protocol   No prediction is presented for a flushed block or twice for one
           block. No update is accepted while the input register still holds
           one.
Progress   From every state, every waiting update can be checked and every
           block retired (liveness), and no state is stuck.
========== ==================================================================

Cover points confirm that an update is dropped after one reuse of its ID,
that an update's read meets the reusing write, that an update waits behind
a redirect, that redirects arrive on consecutive edges, and that a request
is held back by the reuse bound.

What it leaves out
~~~~~~~~~~~~~~~~~~

The table operations, credits and merge queue (they are the second model's),
so ``upd_ready`` falls only for a redirect. The folds and the history lag,
the directions, the ways and displaced bits, ``k`` and the corrected bit,
which do not change who owns a checkpoint. Core reset, the software clear,
``TRAIN_EN``, ``PRED_EN``, parity and the register interface.

Decisions the specification did not state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. After a redirect the fetch unit gives the next request the ID after the
   redirecting block's, with the wrap bit that its ID pointer gives, as a
   fetch-target queue does. A flushed block's ID is therefore given out again
   at once with the same wrap bit.
2. The fetch unit gives an ID to a new block only after the ID's previous
   block has retired or been flushed, so at most 64 blocks are accepted and
   not retired. Without this bound a redirect for a block still in flight can
   find its ID reused and be dropped, which the interface allows but no back
   end expects.
3. The reuse bound counts every accepted block, flushed ones included. A
   block on the wrong path that is presented before the redirect writes its
   checkpoint like any other.
4. An update arrives when it is accepted at the update port. The model
   shows that this is enough even when redirects on consecutive edges hold
   the read port, because each such redirect flushes the block that would
   reuse the ID before its checkpoint write.
5. A redirect names a block whose prediction has been presented and which
   has not retired. One block can redirect more than once. A block younger
   than an earlier redirect's block is never named, since it was flushed.
6. A read that meets a write of the same word returns the old wrap bit with
   the new word's other fields, the worst mixture that the macros allow,
   and the old valid bit.

The model also confirms that ``upd_ready`` low in the cycle after each
registered redirect is enough for the one-entry skid buffer, also with
redirects on consecutive edges.

Faults planted
~~~~~~~~~~~~~~

Each fault was put into a copy of the model under ``build/model_check`` and
checked. Every counterexample is a short trace that the testbench should
run as a directed case.

======================== ========================================= ==============================
Fault                    Counterexample (steps, states)            Testbench case
======================== ========================================= ==============================
Update ignores the       Block 0 retires, blocks 1 to 4 are        ``reuse``: update of a block
wrap bit                 accepted and block 4 writes ID 0, then    after its ID has been given out
                         the update of block 0 arrives and trains  once more; expect a drop and
                         with block 4's checkpoint (19, 9,717)     ``UPD_DROP`` + 1
Update ignores the       The update of block 0 reads ID 0 at the   ``reuse``: update timed so that
collision                edge at which block 4 writes it, and      its read meets the write of the
                         trains with block 4's folds (27, 53,884)  reusing block
No reuse bound           The update of block 0 waits while ID 0    ``reuse``: updates delayed to the
                         is given to blocks 4 and 8, passes the    bound; the testbench checker
                         wrap check and trains with block 8's      flags one past it
                         checkpoint (34, 72,346)
No update stall after a  An update accepted with a redirect is     ``redirect``: update and redirect
redirect                 overwritten by the next one while it      at one edge, then redirects on
                         waits for the read port (12, 465)         consecutive edges with updates
                                                                   streaming
No flush on a redirect   A block accepted before the redirect is   ``redirect``: redirect with six
                         presented after it (10, 159)              blocks in flight; no prediction
                                                                   at ``t + 1`` to ``t + 6``
======================== ========================================= ==============================

Merge-queue model
-----------------

What it holds
~~~~~~~~~~~~~

One clock edge is one rule. Its inputs are the lookup in S3 (a set, or
none) and an operation from the hub, which needs a credit. The model holds
the queue, the merge registers with valid, set, way, data, dirty and
fill-pending flag, the fill stage, the banks, the ``uq_credit`` register and
the hub's credit counter. Each edge takes the following steps, as the
specification's section on the update merge queue gives them:

* the head is handled by the first of rules 1 to 7 that applies;
* at or above the near-full mark, the lookup is displaced when the head
  reads a bank of its pair (rule 6) or when a dirty register that is not
  waiting for a fill has its bank in that pair, unless rule 4 applies;
* the banks are given out in order of precedence: the lookup's read, or in
  its place the in-place writes of dirty registers of the looked-up set, the
  fill read, then in every other bank a write-back of its lowest-numbered
  dirty register;
* the registers written in place or back become clean, unless rule 1
  changes them at the same edge;
* the fill stage completes, and under rule 2 the head's operation is
  applied to the fill's result at the same edge;
* the credit return is registered.

The model checks that no bank takes two accesses in one cycle and that an
in-place write takes the place of the lookup's read.

An entry is reduced to one counter, and an operation steps it toward taken
or not taken with saturation, so two operations on one entry do not commute
and an operation on a saturated counter changes nothing and skips its
write. A shadow table is updated at the edge at which the model applies an
operation, and every lookup and every merge register is compared with it.
Each operation carries the number of older operations on its entry that are
not yet applied, which must be zero when it is applied.

Size
~~~~

================== ==========================================================
Parameter          Value
================== ==========================================================
Sets               3: set 0 in bank pair 0, sets 1 and 2 in bank pair 1
Ways               2, so 6 entries in 4 banks
Operations         On sets 1 and 2 only; lookups on all three sets
Merge registers    2
Queue              3 entries, near full at 2 (the specification's mark
                   scaled down)
Counter            1 bit
Credits            3
================== ==========================================================

Two sets share bank pair 1, so a lookup can hold the head's bank without
being for the head's set, which rules 6 and 7 need, and two dirty registers
can share one bank. Set 0 takes only lookups, which leave pair 1 idle for
rule 5 and for write-backs.

Two merge registers are enough for every case of the rules: both dirty, both
in one bank, one dirty beside one waiting for a fill, and two write-backs in
one cycle. The eight registers of the design add throughput only, since every
choice among registers is the lowest-numbered one of a kind.

Checks
~~~~~~

========== ==================================================================
Kind       Property
========== ==================================================================
Ownership  At most one merge register holds an entry. The newest copy of
           each entry (a merge register that holds it and has its fill, else
           the bank) equals the shadow, and a clean register equals its bank
           word.
Data       A lookup returns, for each way, exactly the shadow before the
           operations applied at its bank edge. A fill reads the newest copy.
Order      Operations on one entry are applied in arrival order, also when
           rule 2 applies the head after the fill's own operation.
Protocol   No bank takes two accesses in a cycle, an in-place write uses the
           lookup's access, no operation enters a full queue, no fill arrives
           for a register that does not wait for it, the credit counter never
           exceeds the depth, and credits plus queued operations plus returns
           in flight stay equal to the depth.
Progress   With the queue at or above the near-full mark the head never waits
           more than one cycle in a row. From every state the queue can
           drain and every dirty register can be written back (liveness),
           and no state is stuck.
========== ==================================================================

Cover points confirm that every rule fires and that the bank rules meet:
a merge, a merge onto a fill's result (also near full, and with two
operations that cancel, so that the register stays clean), a fill from the
lookup's read and from an idle bank, a head that waits below the near-full
mark, and a lookup displaced for the head's read, for a dirty register,
while the head merges, while it waits for a register, and by a dirty
register of its own set. Others confirm a merge in the cycle of an in-place
write and of a write-back, two write-backs in one cycle, a write-back beside
a fill read and beside a lookup, a full queue, no credit left, both
registers dirty and two dirty registers in one bank.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model was cut down to stay under five minutes. With operations on all
three sets it had explored 2.8 million states after 260 seconds, with 0.75
million still queued, and was stopped at 300 seconds. With one more
operation, taken on way 0 of set 0, it passed with every cover reached
(991,122 states in 257 seconds), which is too near the limit for
``make model``, so that run is not repeated there. The model therefore
leaves out:

* counters wider than one bit, useful fields, tags, allocation and
  replacement, and the parity check, so also the default way and the
  allocations that the hub drops for a displaced lookup;
* operations in bank pair 0, so a write-back in one pair beside a read or
  write-back in the other is checked only in the run with the added
  operation, and at most two write-backs occur in a cycle, both in pair 1
  (the four banks are handled alike, so the cases left out differ only in
  the bank);
* the S2 lookup register and the u3 and u4 operation registers, so
  operations enter the queue at the edge that the hub sends them and only
  the credit return is in flight. The hub therefore starts with as many
  credits as the queue has entries, not ``UQ_DEPTH + 4``, and the model
  does not show that the four extra credits keep operations out of a full
  queue;
* the margin of fourteen entries, so the model does not show that
  ``upd_ready`` stays high;
* six of the eight merge registers, the clear after reset and ``uq_clear``.

Decisions the specification did not state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. A dirty register of the looked-up set displaces the lookup near full
   like any other dirty register of its pair, although the in-place write
   would clean it. This is the plain reading of the rule and the one the
   partition's arbiter implements.
2. "Unless rule 4 applies" is taken to mean that the head reaches rule 4.
   A lookup of the head's set while the head merges under rule 1 or 2, or
   waits under rule 3, is displaced when a dirty register has its bank in
   the pair.
3. A register waiting for a fill is never dirty, because only a clean
   register is taken and the fill sets the flag one edge later. The
   exception for such registers in the displacement and write-back rules
   therefore never applies.
4. A valid, clean register that holds another entry is taken by rules 4 to
   6 without a write.
5. The bank edge of a lookup is the edge at which its address is registered
   in S3. An operation applied at that edge, by rule 1, rule 2 or the fill
   stage, is not seen by the lookup.
6. Under rule 2 the register is dirty when the result of both operations
   differs from the entry read (or the read met a parity error), so two
   operations that cancel leave it clean and skip the write. Dirty when
   either operation changed the entry would also be correct, but it writes
   back an unchanged entry and so changes the bank timing.

Findings
~~~~~~~~

Below the near-full mark the head waits as long as every lookup uses its
bank pair for another set (rule 7), as the specification allows. The
shortest such trace is one operation for set 1, then a lookup of set 2 in
every cycle. Testbench case for ``loops``: one update, then a loop whose
lookups all fall in the update's bank pair, with the update applied when the
loop ends and ``DISPLACED`` unchanged.

At or above the near-full mark the head waits at most one cycle in a row,
and only under rule 3, where the displaced lookup leaves every dirty
register's bank free for its write-back. Rule 2 never holds the head,
since a fill always arrives in the cycle after its register is taken.
A planted limit of zero cycles fails on the rule-3 case (5 steps, 12,853
states): operations on both ways of set 1 leave both registers dirty in
pair 1 as the queue reaches the mark, and the head waits one cycle while
both are written back.

Faults planted
~~~~~~~~~~~~~~

Each fault was put into a copy of the model under ``build/`` and checked
with one thread, which gives the shortest trace. Steps count the edges after
the start state.

======================== ========================================= ==============================
Fault                    Counterexample (steps, states)            Testbench case
======================== ========================================= ==============================
Write-back skipped       A dirty register is marked clean without  ``loops``: two-block loop with
                         its bank write, and the bank keeps the    changing counters, lookups
                         old entry (4, 1,617)                      compared with the reference
                                                                   model
Write-back clears a      A merge that changes the register in its  ``loops``: updates alternating
same-cycle merge         write-back cycle is lost (4, 1,626)       direction on one entry while
                                                                   lookups use the other pair
Head ignores a pending   A second operation on the entry takes     ``loops``: two updates to one
fill                     another merge register (3, 154)           entry on consecutive cycles
Lookup ignores a dirty   A lookup of a set with a dirty register   ``loops``: one-block loop,
register                 returns the bank's old entry (4, 1,626)   prediction after each update
                                                                   against the reference model
No displacement for the  The head waits with the queue at the      ``loops``: 128-block loop with
head's read (rule 6)     mark while lookups of set 2 hold its      updates streaming, queue-full
                         pair (4, 3,299)                           count 0
No displacement for a    Both registers are dirty in pair 1, the   ``loops``: cold tables, loop
dirty register           queue is at the mark, and lookups of set  whose lookups stay in the
                         2 keep the pair busy, so the head waits   updates' bank pair with updates
                         under rule 3 (6, 45,564)                  streaming, queue-full count 0
Rule 2 takes dirty from  A fill that changes the entry, then a     ``loops``: two updates to one
the head alone           head that finds it saturated, leaves the  entry on consecutive cycles,
                         register clean and the bank stale         the second finding it
                         (3, 356)                                  saturated, then a lookup
Rule 2 applied to the    The head is applied to the entry read,    ``loops``: two updates of
read                     and the fill's operation is lost          opposite direction to one entry
                         (3, 347)                                  on consecutive cycles
Unreached cover          A cover point that no state reaches (no   None: it checks ``make model``
                         credit with an empty queue) fails the run
                         after all 302,793 states
======================== ========================================= ==============================

Queue occupancy proof
---------------------

The occupancy bound of the update queue is proven on the RTL itself with
SymbiYosys. Two jobs in ``formal`` read the RTL with Yosys's SystemVerilog
front end, with the SRAM macros and clock-gate cells as black boxes whose
outputs are free in every cycle, and every task runs at the package's depth
of 40. ``make formal`` runs both jobs under ``build/formal`` with at most
four processes. It fails when a proof fails or stays undecided, when a task
runs past 30 minutes, and when a planted fault is not caught by the check it
was planted for. It is not part of CI.

What each job holds
~~~~~~~~~~~~~~~~~~~

The partition job (``queue_drain.sby``) takes ``bpu_table`` alone, with every
input free in every cycle: reset, lookups, operations (also into a full
queue), ``uq_clear``, parity injection and the strap. A checker bound into the
partition (``bpu_queue_drain.sv``) states the properties on which the bound
rests. While the queue is near full, its head is valid and no clear is in
progress (no ``uq_clear`` registered, no dropping and no clear writes), the
head waits only when no merge register is free (rule 3 in Specification,
Update merge queue), and it never waits in two cycles running. A head that
names the entry of a register waiting for its fill (rule 2) therefore never
waits. The checker also states that the queue is popped only with a valid
head.

The whole job (``queue_bound.sby``, harness ``bpu_queue_bound.sv``) joins the
partition of table 1 to the hub's own update path (``bpu_update``), credit
counter (``bpu_credit``) and clear sequencer (``bpu_clear``) as the top level
joins them:

* ``upd_ready`` is the counter's ready with the registered redirect masked
  out. The same redirect holds the update in u0, and each accepted update
  takes a credit.
* The update port, the redirect register, the checkpoint read (valid bit,
  wrap bit, word, and the displaced bits that drop an allocation),
  ``TRAIN_EN``, the start of a software clear, the prediction pipeline's busy
  flag and the lookups are free, so each update may or may not carry an
  operation for the table.
* The other five counters are held at their reset value, and a free input
  stands for any of them at zero. Their ``res_ready`` is taken equal to this
  partition's, since every partition starts a clear at the same edge, and a
  partition that ends its clear later holds the hub as that input does.
* Core reset is low in the first two cycles only. The counter leaves reset
  at ``UQ_CREDITS``, which is asserted, and is then moved to the credit count
  under test (``CREDITS``), one credit per cycle over the next 16 cycles,
  while the hub still refuses updates after reset. ``CREDITS`` is 44 for the
  design as built (Specification, Credits), 40 for the counter of
  ``UQ_DEPTH`` credits that the design had before, and 45 or 48 as bad
  inputs.

A core reset in mid-traffic is covered by the partition job only. The
``lemma`` task of the whole job cuts the arbiter's pop out of the partition,
drives the queue with a free pop instead and assumes ``no_second_wait`` and
``pop_has_head`` for it. It proves the counting on its own, so any partition
that keeps those two properties keeps the bound.

Properties
~~~~~~~~~~

==================== ========= ===================================================
Check                Job       Property
==================== ========= ===================================================
``wait_all_busy``    Partition Near full, with a valid head and no clear, the head
                               waits only when every merge register is valid and
                               dirty or waiting for its fill
``no_second_wait``   Partition Near full, with a valid head and no clear, the head
                               leaves at least once in any two cycles
``pop_has_head``     Partition The queue is popped only with a valid head
``overflow``         Whole     No operation is written while the queue holds
                               ``UQ_DEPTH`` and its head stays
``bound``            Whole     The queue never holds more than ``LIMIT``
                               operations
``credits_held``     Whole     The counter, the update stages u0 to u3, the input
                               register, the queue and the two return registers
                               hold exactly ``CREDITS``
==================== ========= ===================================================

The whole job also asserts the partition's checker.

The four credits above the depth follow from the timing of the loop. A credit
that leaves the queue in cycle ``p`` is in ``uq_credit`` at ``p + 1``, in the
hub's register at ``p + 2`` and in the counter at ``p + 3``, and the update
that takes it reaches the queue at ``p + 9`` at the earliest. Every pop of
the last eight cycles therefore holds a credit outside the queue. Near full
the head leaves at least once in any two cycles, so four such credits are
outside whenever the queue is near its top, and the queue never holds more
than ``CREDITS - 4``. The invariant ``returns_held`` states this with an
eight-bit history of pops. For ``j`` from 3 to 8, the pops of cycles
``t - j`` to ``t - 3`` are at most the counter plus the update stages 0 to
``j - 4`` (stage 4 is the input register).

The other invariants are lemmas for the induction. The partition job has six
on the fill stage. One register waits for a fill at a time, it is valid and
clean, it is the one selected, the fill arrives at the next edge, and a head
that merges into that register under rule 2 meets the fill in the same cycle
(``fill_chained``). The whole job has five on the reset and the adjustment
after it, the two return registers against the pop history, the stage valid
bits, the counter at ready, the one-hot tail, the near-full flag against the
occupancy, the partition out of reset, no return after a wait, and nine on
the clear. These state that no update is accepted or in flight from the time
the sequencer sends ``uq_clear`` until the partition is ready again, and that
the queue is empty while the tables are written.

Results
~~~~~~~

The proofs in ``make formal`` are k-inductions with ``smtbmc z3``, at depth 4
on the partition and 12 on the whole, with the invariants above. The
reachability tasks are bounded model checks with ``abc bmc3`` to depth 320 or
420, each of which must end in a trace. The ``pdr`` tasks of both jobs prove
the same checks with ``abc pdr`` instead, which needs no induction depth. They
were run once on this RTL, outside ``make formal`` and side by side. They
proved the partition job in 3 seconds and the whole job at 44 credits in 18
minutes 52 seconds, so the bound at 44 credits has two proofs.

The times and steps in the tables come from one run of ``make formal``, which
took 8 minutes 40 seconds with four processes (2 minutes 52 seconds for the
partition job and 5 minutes 48 seconds for the whole).

======== ======= ========================================= ============ ======= =================
Task     Credits Check                                     Engine       Seconds Result
======== ======= ========================================= ============ ======= =================
proof            ``wait_all_busy``, ``no_second_wait``,    z3, depth 4  6       Proved
                 ``pop_has_head``
c44      44      ``overflow``, ``bound`` at 40             z3, depth 12 347     Proved
c40      40      ``bound`` at 36                           z3, depth 12 262     Proved
lemma    44      ``overflow``, ``bound`` at 40, pop cut    z3, depth 12 13      Proved
fill44   44      ``bound`` at 39                           bmc3         90      Fails at step 327
fill40   40      ``bound`` at 35                           bmc3         82      Fails at step 319
c45      45      ``overflow``                              bmc3         103     Fails at step 328
======== ======= ========================================= ============ ======= =================

With ``UQ_DEPTH + 4`` credits, as the counter resets, the queue reaches 40
and never receives an operation while full. With one credit more it
overflows, so four extra credits are the most that the queue allows. With
``UQ_DEPTH`` credits the queue never holds more than 36 operations and
reaches 36, so the top four entries would never be written. Rule 2 never
makes the head wait. Near full the head waits only under rule 3, in one of
any two cycles at most, and that wait alone sets the limit of four.

In the trace at 45 credits, updates are accepted from step 261, the first
cycle in which the hub takes updates after the reset clear, and each carries
an operation for table 1. Below the near-full mark the eight merge registers
fill up, and the head waits under rule 3 from step 286 to step 300, the first
cycle near full. From step 301 the head alternates. It takes the register
written back in the cycle before and leaves under rules 4 to 6, then waits
under rule 3 while that register waits for its fill and the other seven are
dirty. The queue climbs one entry in two cycles while the counter falls from
14 to 1, and the last update is accepted at step 326. At step 328 the queue
holds 40, the head waits under rule 3 in the same way, and the operation in
the input register is written, with 2 credits still in the counter. No
operation in the trace merges into a register that waits for its fill.

Faults planted
~~~~~~~~~~~~~~

Each result and one invariant of each group were seen to fail on a bad
input. The faults are tasks of the two jobs, made by a parameter or by cutting
one RTL signal to a free value, and ``make formal`` requires each to fail on
its own check. A signal is cut on the design as read, before any
optimization, because the optimizer merges logic that equals the cut signal
(in the checker too) into one net, which the cut would then also free.

============ ============================================ ==================== ======
Task         Fault                                        Check that fails     Step
============ ============================================ ==================== ======
pending      The arbiter's rule 1 is cut and given back   ``wait_all_busy``    258
             its form from before rule 2 changed, so a
             head that holds a register waiting for its
             fill waits
stall        The arbiter's displacement of the lookup for ``no_second_wait``   266
             a dirty register is free, so the lookup
             keeps the pair that holds every dirty
             register
headless     The arbiter's valid head is free             ``pop_has_head``     1
waits        The limit is no wait at all                  ``no_wait``          265
unfilled     The fill stage's valid register is free      ``fill_started``,    258
                                                          ``fill_chained``
fill44       ``LIMIT`` 39 at 44 credits                   ``bound``            327
fill40       ``LIMIT`` 35 at 40 credits                   ``bound``            319
c45          45 credits                                   ``overflow``         328
c48          48 credits                                   ``overflow``         328
leak         The update path's credit return is free      ``credits_held``     19
ignored      The sequencer's view of the partitions'      ``clearing_idle``    66
             readiness is free
spurious     The partition's ``uq_credit`` is free        ``return_second``    3
============ ============================================ ==================== ======

In the ``pending`` trace the head takes merge register 0 at step 257, with the
queue near full, and names the same entry at step 258. Seven registers are
free, but the restored rule holds the head. In the ``waits`` trace the head
takes one register in each cycle from step 257 to 264, the first seven for
entries of one bank. The head's fill reads and the lookups of the same pair
keep that bank busy in each of those cycles, so none of the seven is written
back. At step 265 they are dirty and the eighth waits for its fill, so the
head waits under rule 3, as ``wait_all_busy`` allows. The check that the
counter leaves reset at ``UQ_CREDITS`` was seen to fail at step 2 in a bounded
run on a copy of the RTL whose counter resets to ``UQ_DEPTH``, which is not a
task. The other invariants were not given faults of their own. An invariant
that could never fail would only weaken the induction, and every result that
the invariants support fails on a bad input above.

What it leaves out
~~~~~~~~~~~~~~~~~~

A core reset after the first is not in the whole job. Only table 1 is
joined to the hub, since the partitions differ only in the strap, which is
free. Depths of 24 and 32 were not run. The proofs say nothing about
throughput, since every input may stall.
