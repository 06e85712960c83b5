Quarteira-BPU specification
===========================

Quarteira-BPU is the conditional-branch direction predictor of a server
core's front end. Each cycle it takes one 32-byte fetch block, predicts the
direction of each of its eight branch slots from six history tables, and
keeps the speculative global history. A redirect restores the history from
the block's checkpoint, and retired blocks train the tables in program
order. It is built in ASAP7 at 960 MHz as a top level (``bpu``) that holds
six copies of one hardened table partition (``bpu_table``) and the top's own
logic, called the hub. The ports, registers and results are given in
the Interface document.

Levels and clocks
-----------------

============== ===========================================================
Name           Contents
============== ===========================================================
``bpu``        Top level: hub logic, four checkpoint macros
               (``fakeregfile_64x64``), instances ``u_table0`` to
               ``u_table5``
``bpu_table``  Table partition: lookup, update merge queue, four
               ``fakeram_256x64`` banks
``clk``        1.041667 ns (960 MHz) in mode ``func``, 10 ns in ``shift``
``axi_clk``    2.083333 ns (480 MHz) in ``func``, 10 ns in ``shift``
============== ===========================================================

The core clock is fixed at 3:10 of the 3.2 GHz DDR5-6400 memory clock and
the register clock is derived from the same source, so the two are
synchronous at a ratio of 2:1. Paths between them are timed as ordinary
synchronous paths and there is no synchronizer between them. In mode
``shift`` (``scan_en`` = 1) both clocks run at 100 MHz.

Tables
------

Table ``j`` uses ``L(j)`` bits of global history: 0, 8, 16, 32, 64 and 128
for tables 0 to 5. Each table has 512 sets of two ways, one entry per 64-bit
word, in four banks of 256 words. Table 0 is untagged (``cfg_untagged`` tied
high): its two ways form one direct-mapped table of 1024 entries and every
lookup hits.

Entry layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 11:0
     - Tag
   * - 14+6s to 12+6s
     - Slot ``s`` counter, 0 to 7, taken when its bit 2 is set
   * - 16+6s to 15+6s
     - Slot ``s`` useful field
   * - 17+6s
     - Slot ``s`` valid
   * - 60
     - Even parity of bits 29:0
   * - 61
     - Even parity of bits 59:30
   * - 63:62
     - Zero

The all-zero word is a legal entry: tag 0, every slot invalid, counters 0.

Index, tag and banks
~~~~~~~~~~~~~~~~~~~~

``A`` is the 42-bit block address. The folds of table ``j`` (1 to 5) are
taken from the first ``L(j)`` history bits, zero above them: the index fold
``FI(j)`` is the XOR of the 9-bit chunks ``GHR[9k+8:9k]``, and the tag fold
``FT(j)`` the XOR of the 12-bit chunks ``GHR[12k+11:12k]``.

================== ==========================================================
Value              Definition
================== ==========================================================
Table 0 entry      ``E = A[9:0] ^ A[19:10] ^ A[29:20] ^ A[39:30] ^ A[41:40]``
Table 0 set, way   ``set = E[8:0]``, ``way = E[9] ^ E[0]``; the way is sent
                   as tag bit 0 and the rest of the tag is 0
Table j set        ``A[8:0] ^ A[17:9] ^ A[26:18] ^ FI(j)``
Table j tag        ``A[11:0] ^ A[23:12] ^ A[35:24] ^ FT(j)``
Bank of (set, way) ``{pair, way}`` with ``pair`` the XOR of all nine set
                   bits; the word within the bank is ``set[7:0]``
================== ==========================================================

The pair is the parity of the set, so sets ``2k`` and ``2k + 1`` always use
different pairs, and a loop over consecutive sets puts about half of its
lookups in each pair.

Lookup
~~~~~~

A lookup reads both ways of its set, one from each bank of the set's pair.
A way matches when its tag equals the lookup's tag and its parity is good.
The matching way is way 0 when both match. Slot ``s`` hits when a way
matches and the slot's valid bit is set in it; the counter is that way's.
``res_way`` is the matching way. With no match it suggests a victim. A way
is free when none of its valid slots has a nonzero useful field. When
exactly one way is free it is the victim, and otherwise the victim is
the default way ``set[0] ^ tag[1]``. In a loop over consecutive blocks with
unchanged history, ``set[0]`` and ``tag[1]`` follow address bits 0 and 1, so
that cold sets spread their allocations over both ways and both banks of the
pair. (With ``tag[0]`` in place of ``tag[1]``, address bit 0 cancels and a
whole loop allocates into one way.)

With ``cfg_untagged`` high the way is ``lk_tag[0]``, the tag and the valid
bits are ignored, and every slot hits unless that way has a parity error.
A parity error in a way read by a lookup raises ``res_perr``, and that way
neither matches nor hits. A way with a parity error counts as a free victim.
Untagged lookups still read both banks of the pair.

A displaced lookup, and a lookup during a clear, has no bank read: no slot
hits, ``res_perr`` is low, ``res_way`` is the default way ``set[0] ^
tag[1]`` (``tag[0]`` when untagged) and ``res_ctr`` is 0. ``res_ctr`` of a slot that does not hit
is the chosen way's counter, or 0 without a read; the top does not use it.

Operations
~~~~~~~~~~

An operation names one entry (set, way) and carries a tag, a train mask,
resolved directions and an optional allocation slot. It is applied to the
entry in two steps.

1. Train. For each slot in the train mask: in a tagged table only when the
   entry's tag equals the operation's and the slot is valid. The counter
   steps toward the resolved direction, saturating at 0 and 7. The useful
   field steps up when bit 2 of the old counter equals the resolved
   direction, else down, saturating at 0 and 3.
2. Allocate, in a tagged table only. When the entry's tag equals the
   operation's, an invalid allocation slot becomes valid with counter 4 when
   the direction is taken, else 3, and useful 0; a valid one is left alone.
   When the tag differs and no valid slot has a nonzero useful field, the
   entry is replaced: the new tag, only the allocation slot valid, set up as
   above, every other field zero. Otherwise each valid slot's useful field
   steps down.

An operation's read that meets a parity error takes the entry as all zero,
raises ``uq_perr``, and goes on; the merge register is then dirty, so fresh
parity is written back. A clean merge register that still holds the entry
is used without a read, so an error in the bank's copy of that entry is seen
by lookups but not by operations until the register is replaced.

Parity injection uses the partition input ``uq_perr_inject``: a pulse arms a
flag, every bank write of the partition in the next cycle that writes the
table stores inverted parity bits, and the flag then clears. The pulse is
registered at the partition's edge like the other inputs, and the flag is
set one edge later. The hub sends the pulse for the table that ``PINJ``
names, once per arming, and ``PINJ[31]`` clears at the next ``axi_clk``
edge. The hub registers the pulse at the first ``clk`` edge after the
``axi_clk`` edge that writes ``PINJ``. An arming made while the core domain
is in reset waits, with ``PINJ[31]`` set, and is sent at the first edge at
which the hub is out of reset (``b + 2`` in the notation of Interface,
Resets), so it meets the clear after the reset. Only ``axi_aresetn`` or a
later ``PINJ`` write cancels an arming.

Prediction pipeline
-------------------

Edge ``k`` is the ``k``-th rising edge after the request is accepted at edge
0. Each stage registers at its edge.

===== ========= ==============================================================
Stage Where     Work before the edge
===== ========= ==============================================================
S0    hub       Request registered under the north pins
S1    hub       Set and tag of every table from the address and the fold
                registers; prefix counts of the mask
S2    partition Lookup registered at the partition's north edge
S3    partition Bank arbitration; the bank registers the address and reads
S4    partition Way match, per-slot hit and counter, parity; results
                registered at the north edge
S5    hub       Provider selection; slot directions, providers, ways
                registered
S6    hub       Taken position, branch count, history and fold update;
                ``pred_*`` registered, checkpoint written
===== ========= ==============================================================

The latency from acceptance to registered result is six cycles, against a
limit of seven.

History loop
~~~~~~~~~~~~

The loop closes in one cycle inside the hub: from the S5 slot-direction
registers through the first-taken priority, the selection of the prefix
count, the history shift and the fold update, back into the GHR and the
fold registers. The prefix counts (mask bits at or below each slot) are
computed in S1 and carried in registers, so the loop selects a count rather
than adding one. S1 reads the fold registers, which gives the lag stated in
the Interface document.

Checkpoints
-----------

Each prediction writes one 256-bit checkpoint word at its ID, at edge 6,
across the four two-port ``fakeregfile_64x64`` macros. A valid bit per ID, in
flip-flops, is set by the write and cleared by core reset only. Five displaced
bits per ID, also in flip-flops, are written with the word: bit ``j - 1`` is
set when the block's lookup in table ``j`` (1 to 5) raised ``res_displaced``.
They are read with the checkpoint word and have no reset.

========== =============================================================
Bits       Field
========== =============================================================
127:0      GHR before the block's own outcome
232:128    Folds used by the lookup, table 1 first: ``FI`` (9 bits) then
           ``FT`` (12 bits) for each of tables 1 to 5
237:233    Way of tables 1 to 5, from ``res_way``
245:238    Slot mask
253:246    Predicted directions (``pred_dir``)
254        Wrap bit
255        Zero
========== =============================================================

The read port serves redirects and updates, a redirect first. The read
address is presented from the redirect or update input register in the cycle
after it is registered. A read that meets a write of the same word has no
defined data, so an update in that case is dropped.

Redirect recovery
-----------------

A redirect registered at edge ``t`` clears the valid bits of S0 to S5 at
edge ``t + 1``, so nothing from before it reaches S6, the history or the
checkpoints. The checkpoint is read at edge ``t + 1`` and registered at
``t + 2``; the valid bit and wrap check, the ``k`` zero shift and the fold
recomputation follow, and the GHR and folds are written at ``t + 3``.
``req_ready`` is low from edge ``t`` until edge ``t + 2``.

Update path
-----------

========= ===================================================================
Edge      Work
========= ===================================================================
u0        Update registered in the update input register
u1        Checkpoint read (one cycle later if a redirect holds the port)
u2        Checkpoint word and valid, wrap and collision checks registered
u3        Operations formed: set and tag recomputed from ``upd_addr`` and
          the stored folds, way from the checkpoint, train and allocation
          masks from the mask, directions, providers and displaced bits;
          ``TRAIN_EN`` applied; ``uq_*`` registered
u4        Operation registered at the partition's south edge
u5        Operation written into the update queue
========= ===================================================================

The update input register doubles as the one-entry skid buffer: while a
registered redirect holds the read port, the update waits there, and
``upd_ready`` is low for that cycle. Each redirect registered while the
update waits delays it by one more cycle.

An allocation into table ``j`` is dropped when the block's displaced bit of
table ``j`` is set. A displaced lookup read no bank, so its way is the default
way and not a victim chosen from the set. Allocating there could write a tag
that the set's other way already holds, and both ways would then hold one
tag, with the second hidden behind way 0 for every match. The operation
still goes out when it trains a slot of that table.

Credits
~~~~~~~

The hub keeps one credit counter per partition, ``UQ_CREDITS`` =
``UQ_DEPTH + 4`` after reset. Accepting an update takes one credit from every
counter. At u3 each table that gets no operation returns its credit, and each
``uq_credit`` pulse returns one. ``upd_ready`` is high only when every counter
is above zero. The counter takes the credit of a table without an operation
at u4, and the hub registers each ``uq_credit`` pulse once before the counter
takes it.

A credit is held by the counter, by an operation between acceptance and the
queue (five edges), by a queued operation, or by a returning pulse (two
edges). With only ``UQ_DEPTH`` credits the queue could not fill, because near
full the head leaves at least once in any two cycles (below), so that at
least four credits are always in flight or on their way back, and the top
four entries would never be written. The four extra credits make every entry
reachable. The queue never holds more than ``UQ_DEPTH`` operations: it
receives an operation while full only in a cycle in which the head leaves,
and the entry that the head frees takes the new operation. Under sustained
pressure the queue does run full, since the head then leaves in every
second cycle and exactly four credits are outside it. A formal proof on the
partition and the hub's credit counter shows the bound (Model checking,
Queue occupancy proof), and a directed testbench run fills the queue.

Update merge queue
------------------

Each partition queues operations in a FIFO of ``UQ_DEPTH`` entries and
applies them through eight merge registers. ``UQ_DEPTH`` is 40. Depths of
24 to 40 are accepted, and the depth sets the size: at the first synthesis the
partition had 8,784, 10,407 and 11,686 cells at depths 24, 32 and 40, with
1,624, 1,968 and 2,312 registers, all far below the estimate of 22,000, so
the depth that comes nearest is the largest. A merge
register holds one entry: valid, set, way, data, dirty and a fill-pending
flag. Each bank does one read or one write per cycle.

Each bank does one access per cycle. In order of precedence it serves the
lookup's read or the in-place write that takes its place, a fill read for the
head (rules 4 to 6), or a write-back.

Each cycle the head operation is handled by the first rule that applies:

1. A merge register holds its entry and is not waiting for a fill: the
   operation is applied to the register, which becomes dirty if the entry
   changed, and the operation leaves the queue.
2. A merge register holds its entry and waits for a fill: the fill's data
   arrives in this cycle, the operation is applied after the fill's own
   operation, and the operation leaves the queue.
3. No merge register is free (invalid, or valid, clean and not waiting):
   the head waits.
4. The lookup in S3 this cycle is for the same set: a free merge register
   is taken, filled from the lookup's read of the head's way, and the
   operation leaves the queue into the fill stage.
5. The head's bank is not in the pair of the lookup in S3: a free merge
   register is taken, the bank is read, and the operation leaves into the
   fill stage.
6. The queue is near full: the head proceeds as in rule 5, with the
   lookup displaced.
7. Otherwise the head waits.

While the queue is near full, the lookup is displaced whenever its pair
holds the bank that the head reads under rule 6, or the bank of a
dirty register that is not waiting for a fill, unless rule 4 applies. A
displaced lookup has no bank read, raises ``res_displaced`` and hits in no
slot. The queue is near full when it holds at least ``UQ_DEPTH - 14``
operations at the start of the cycle; the partition's input register is not
counted. The lowest-numbered free register is taken.

In the fill stage the read data arrives, the operation is applied, and the
result is written into the merge register at the next edge. A fill read
always returns in the cycle after the register is taken, so a register waits
for its fill for exactly one cycle. When the head names the same entry in
that cycle (rule 2), it is applied to the fill's result in the same cycle, so
two operations on one entry in consecutive cycles cost no wait. The register
is dirty only if one of the operations changed the entry, or the read met a
parity error, since a write that changes nothing is skipped. Two operations
that cancel still leave it dirty.

When a dirty register's set is looked up, the register is written into its
bank in place of the lookup's read of that way, the lookup takes the
register's data, and the register becomes clean unless an operation changes
it in the same cycle. A displaced lookup makes no in-place write. Every bank
that is not read by the lookup, read for a fill, or written in place, writes
back one dirty register of its own that is not waiting for a fill, the
lowest-numbered first, so up to four registers are written back in a cycle.
A written-back register is clean, and free, from the next edge, unless an
operation changes it in the same cycle, which leaves it dirty.

Below the near-full mark an operation can wait without bound while lookups
keep its bank busy. That delays training only, and the mark bounds the
queue.

Operations on one entry are therefore applied one per cycle, in arrival
order, and a lookup sees exactly those applied before its bank cycle.

Drain rate
~~~~~~~~~~

An operation touches one entry in one bank. It needs a read, unless a merge
register holds the entry or the lookup of its set supplies it, and a write
only when the entry changes. A lookup in every cycle keeps its own pair busy
and leaves the other pair, two bank cycles, to the queue. The pair is the
parity of the nine set bits, so the sets ``2k`` and ``2k + 1`` are always in
different pairs, while other neighbouring sets (1 and 2, for example) can
share one. A loop over consecutive sets therefore puts about half of its
lookups in each pair. In trained tables most operations find saturated
fields and skip the write, so each costs one bank cycle. In cold tables each
costs two, the queue grows below near full because the head waits under
rule 7, and from near full on the lookup gives way to the head's read and to
the write-backs of its pair.

The queue receives at most one operation per cycle and the head leaves at
most one. While every update carries an operation for a table, a cycle near
full in which the head waits is therefore never made up, and the queue
climbs by one entry. Near full, the head waits only under rule 3, when all
eight registers are dirty or wait for a fill. Only one register is taken
per cycle, so at most one waits for a fill, and every bank that holds a dirty
register writes one back in that cycle: the lookup is displaced when its pair
holds one, and otherwise the other pair is free. A register is therefore free
in the next cycle, and the head leaves. Such a wait occurs when a run of
operations falls in one bank, because that bank writes back one register per
cycle and a fill read of the same bank goes first. When a partition's
credits run out, ``upd_ready`` is low for one cycle per further wait, which
``QFULL_CYCLES`` counts. The fourteen entries between the near-full mark and
the storage absorb the waits of rule 3. The queue falls back only in a cycle
in which no operation arrives, so a table that receives an operation from
every update keeps each wait, and over a long run its credits can still run
out.

The table gives the reference model's drain at depths 24, 32 and 40 (three
figures in a cell, or one where they agree). Each case runs 20,000 cycles
after the reset clear, with a request in every cycle and the update of each
prediction presented 16 or 40 cycles after it (lag), at most 48 blocks
waiting. Random blocks resolve at random, and a loop of ``N`` consecutive
blocks from address ``0x1000`` resolves as its mask. The loop of 48 blocks in
one pair takes, from ``0x1000`` up, the first 48 blocks whose table 0 set has
even parity, so that every table 0 lookup and operation uses bank pair 0.
Blocks per cycle includes the six cycles before the first prediction.
Displaced lookups are summed over the six tables, and the largest queue is
taken over them. The table comes from the following run from the top of the
repository, with ``D`` set to each depth and ``L`` to each lag::

   verilator --binary --timing -Wno-fatal +define+BPU_UQ_DEPTH=D \
       --top-module bpu_ref_drain model/bpu_ref_pkg.sv model/bpu_ref_drain.sv
   obj_dir/Vbpu_ref_drain +lag=L

The run prints a second line for each case. It counts the head's decisions
under rule 2 and its waits under rules 3 and 7 over all tables (those near
full in parentheses), the requests held back because 48 blocks waited, the
updates refused, and the allocations dropped for a displaced lookup.

================================ ====== ================ ================= ===================== =============
Traffic                          Lag    Blocks per cycle Queue-full cycles Displaced per cycle   Largest queue
================================ ====== ================ ================= ===================== =============
Loop of 1 or 2, mask 01 or ff    16, 40 1.000            0                 0.000                 1
Random, mask 01                  16     1.000            0                 0.799 / 0.784 / 0.785 19 / 27 / 36
Random, mask 01                  40     1.000            0                 0.799 / 0.786 / 0.780 19 / 27 / 34
Random, mask ff                  16     1.000            2 / 5 / 4         1.093 / 1.089 / 1.085 21 / 31 / 38
Random, mask ff                  40     1.000            5 / 4 / 5         1.116 / 1.092 / 1.082 23 / 30 / 39
Loop of 128, mask 01             16     1.000            0                 0.149 / 0.159 / 0.176 10 / 18 / 26
Loop of 128, mask 01             40     1.000            0                 0.178 / 0.017 / 0.148 10 / 18 / 26
Loop of 128, mask ff             16     1.000            0                 0.092 / 0.107 / 0.069 10 / 18 / 26
Loop of 128, mask ff             40     1.000            0                 0.154 / 0.013 / 0.201 10 / 18 / 26
Loop of 512, mask 01             16     1.000            0                 0.234 / 0.239 / 0.236 10 / 18 / 26
Loop of 512, mask 01             40     1.000            0                 0.246 / 0.162 / 0.240 11 / 18 / 26
Loop of 512, mask ff             16     1.000            0                 0.217 / 0.241 / 0.238 10 / 18 / 26
Loop of 512, mask ff             40     1.000            0                 0.242 / 0.171 / 0.206 10 / 18 / 26
Loop of 48 in one pair, mask 01  16     1.000            0                 0.613 / 0.425 / 0.878 10 / 19 / 27
Loop of 48 in one pair, mask 01  40     1.000            0                 0.897 / 0.849 / 0.504 11 / 19 / 27
Loop of 48 in one pair, mask ff  16     1.000            0                 0.606 / 0.351 / 0.892 11 / 19 / 27
Loop of 48 in one pair, mask ff  40     1.000            0                 0.885 / 0.647 / 0.533 10 / 19 / 28
================================ ====== ================ ================= ===================== =============

No update was dropped and no request was held back in any case, so every
case predicts one block per cycle at every depth and lag. In the loops the
largest queue is within two entries of the near-full mark, because from
there on the head leaves in almost every cycle. Rule 2 applies a second
operation on an entry to its fill's result without a wait, up to 237 times
per run in the loop of 512 blocks with mask ``ff``, and rule 3 holds the
head near full at most 18 times per run, in the loop of 48 blocks.

Only random blocks with mask ``ff`` run out of credits, in 2 to 5 cycles
per run. Slot 0 always executes and the tagged tables seldom hit
random blocks, so nearly every update carries an operation for table 0, its
queue does not fall back, and the 18 to 26 waits under rule 3 near full in
each run outlast the margin. The refused updates cost no block, because up
to 48 blocks may wait for their update.

In the loop of 48 blocks in one pair, the sets of table 1 differ from those
of table 0 by a constant while the history is unchanged, so they share one
pair as well. Both queues then stay near full, where the head's reads
(rule 6) and the write-backs in that pair displace 0.35 to 0.90 lookups per
cycle, against at most 0.25 in the other loops. This is the price of one
block per cycle in that loop: a displaced lookup gives no direction from its
table, and an allocation in a table whose lookup was displaced is dropped.
The loops of 48 blocks and more drop 90 to 1,500 allocations per run in
this way. Random blocks with mask ``ff`` drop 5,700
to 6,300, mostly in table 1, which receives that many fewer operations.

Table clear
~~~~~~~~~~~

A partition clears after its reset ends and on ``uq_clear``, writing zero
to word ``r`` of all four banks for ``r`` = 0 to 255. In the cycle after it
registers ``uq_clear`` it makes no lookup and moves no queued operation, each
bank that holds a dirty merge register writes one back, and the merge
registers and the fill stage are then empty. From the next cycle it drops one
queued operation a cycle, returning a credit for each, and the writes start
in the cycle after the first of these cycles in which the queue is empty and
no operation arrives.
``res_ready`` is low from reset or ``uq_clear`` until the last write. A
``uq_clear`` during a clear starts it again. The hub
raises ``req_ready`` only when every partition is ready and, after a core
reset, all 64 checkpoint words have been written.
The hub registers each ``res_ready`` once, so ``req_ready`` and
``upd_ready`` rise two edges after the last partition's ``res_ready``.
A software clear registers ``uq_clear`` one edge after the edge at which it
finds S0 to S5, u0 to u2 and the ``uq_*`` registers empty. A request counts
in S0 to S5 from its acceptance until it is predicted, unless a redirect
flushes it, and an update counts in the ``uq_*`` registers only when it formed
an operation.

Clock gating and macros
-----------------------

Each SRAM bank has its own clock gate (``ICGx4``, test enable on
``scan_en``) in its wrapper, enabled in the cycles in which the bank is read
or written. The macro's clock pin is about 25 fF, 28 fF with its wire, which
an ``ICGx1`` would drive with about 400 ps of transition at the slow corner;
``ICGx4`` gives about 105 ps. Each checkpoint macro's read and write clocks
are gated alike.

The kit's simulation model of ``fakeram_256x64`` ORs write data into the
array and its model of ``fakeregfile_64x64`` is single-port, so the project
uses its own behavioral models with the Liberty pins, plain writes, and X on
a read of the word being written in the same cycle.

Power measurement
-----------------

Power is the sign-off's figure (``power_mw``), and every comparison between
revisions is made on one basis:

==================== ==========================================================
Item                 Basis
==================== ==========================================================
Run                  ``+test=workload`` of the testbench, with the revision's
                     own defines: none in A0, ``BPU_B1`` in B1, ``BPU_B1`` and
                     ``BPU_C1`` in C1 and D0
Window               0 to 5,256 ns (``[power] to_ns = 5256``)
Corner and mode      Typical, functional
Partition            Instance ``u_table0``
SRAMs                Stated figure (3 mW a bank, 6 mW a checkpoint macro) plus
                     the energy that the Liberty view charges on each clock
                     pulse, about 2.7 pJ
==================== ==========================================================

Up to 5,256 ns every bench runs the same sustained workload: the table clear
after reset, 600 blocks of warm-up and 4,000 measured blocks at one block per
cycle over a footprint of 1,536 blocks, the drain and the history check. A0's
run ends there. The B1 and C1 benches go on with tables disabled, where B1 and
C1 differ in function, so the window leaves that part out. Run G's partition
gives 24.591 mW under all three benches on this basis.

A partition's figure is table 0's. Table 0 is the untagged base and takes an
operation in 63% of the cycles, so it draws the most of the six, and the top,
which counts one partition figure for every copy, then gives an upper bound:

==================== ============= ============= ============= ===========================
Figure               B1            C1            D0            Note
==================== ============= ============= ============= ===========================
Table 0              24.591 mW     24.635 mW     21.329 mW     The partition's figure
Table 1              24.072 mW     24.117 mW     20.837 mW
Table 2              22.675 mW     22.719 mW     19.560 mW
Tables 3, 4, 5       22.364 to     22.408 to     19.280 to
                     22.371 mW     22.415 mW     19.288 mW
Sum of the six       138.44 mW     138.70 mW     119.57 mW
Six times table 0    147.55 mW     147.81 mW     127.97 mW     8.4 to 9.1 mW above the sum
Top                  198.34 mW     198.66 mW     178.20 mW
Hub part             50.79 mW      50.85 mW      50.23 mW      Top less six times table 0
==================== ============= ============= ============= ===========================

C1's partition is C0's, whose spares add 0.044 mW on table 0. D0's figures
come from its first full pass (``make power-table``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

On the basis B1's top draws 198.34 mW. The SRAMs take 157.9 mW of it, 96.0 mW
as stated figures and 61.9 mW from their Liberty views, and the standard cells
40.5 mW:

========================================== =========== ==========================
Part                                       Power       Note
========================================== =========== ==========================
Partitions, banks' stated figures          72.0 mW     6 x 4 x 3 mW
Partitions, banks' clock pulses            39.2 mW     2.51 pulses a cycle in a
                                                       partition, 2.72 pJ each
Partitions, banks' leakage                 3.1 mW      0.128 mW a bank
Partitions, standard cells                 33.2 mW     6 x 5.53 mW
Checkpoint macros' stated figures          24.0 mW     4 x 6 mW
Checkpoint macros' clock pulses            19.0 mW     0.93 write and 0.91 read
                                                       pulses a cycle each,
                                                       2.69 pJ each
Checkpoint macros' leakage                 0.5 mW
Hub, standard cells                        7.3 mW
Top                                        198.3 mW
========================================== =========== ==========================

In table 0 the banks' clocks pulse in 0.56, 0.58, 0.68 and 0.68 of the cycles,
which is the function's own access rate: every lookup reads both ways of its
pair, since a parity error in either way raises ``res_perr``, untagged too, and
every fill read, in-place write, write-back and clear write is needed. The
partition's 5.53 mW of standard cells is mostly clock: the queue's 1,722
registers draw 2.10 mW although entries 26 to 39 never held an operation in
the window, the merge registers 0.78 mW, the clock tree 1.30 mW and the
remaining logic about 1.3 mW. Most registers of the hub take a new value in
most cycles, at one block per cycle. The study, with every table, is in
runs/power_study.rst.

Resets
------

ASAP7 has no scan flop with an asynchronous reset, so every functional
register takes a synchronous reset from its domain's synchronizer
(``bpu_reset_sync``, two stages). The partitions take the hub's synchronized
core reset and register it once more at their edge. A slave must drive
``RVALID`` and ``BVALID`` low during reset (AMBA AXI and ACE Protocol
Specification, Reset), so in D0 ``bvalid_q`` and ``rvalid_q`` are also cleared
by ``axi_aresetn`` itself at the first ``axi_clk`` edge that samples it low,
two edges before the synchronized reset. The pin can only clear them: a
sample taken as it falls delays the fall by one edge at most, and while it
rises the synchronized reset still holds both low. A0 to C1 clear them with
the synchronized reset alone. In D0 ``req_ready`` and ``upd_ready`` are
also gated by the synchronized core reset, the synchronizer's second stage,
so both are low from the cycle that ends at ``a + 2`` (Interface, Resets),
where the clear unit's ready register and the update credit take the reset
one edge later. A0 to C1 leave the gate out, so both readys can be high in
that cycle. A reset of one domain
alone leaves the other running, as the Interface document states. The minimum low
time of 8 ``clk`` cycles covers the pin-to-synchronizer uncertainty (one
cycle), the two synchronizer stages, the partition's reset register and one
edge for every register to take the reset, with margin for the deepest
handshake, an AXI transfer of two ``axi_clk`` cycles.

Floorplan
---------

The outline is 5:1, long side east-west, between the fetch unit (north)
and decode (south). ASAP7 routes M6 horizontally and M7 vertically, and the
partitions own M1 to M6, so top-level wires cross a partition only north to
south on M7. The top's east-west wiring therefore runs in two strips over the
full length: the north strip holds the lookup and result buses, the south
strip the update operations and credits, both with repeaters.

The six partitions stand in one row between the strips, tables 2, 1 and 0
west of the hub and 3, 4 and 5 east of it, with channels of at most 12 um.
The hub holds all of the top's logic and the four checkpoint macros. Request
and prediction pins sit over the hub in the middle third of the north edge,
update and redirect pins on the west edge, and the AXI, clock, reset and scan
pins on the east edge. The update input registers are placed in the hub's
south-west, where both the A0 pins and the B0 pins (middle third of the south
edge) reach them.

In a partition the four banks stand in two columns flush with its east and
west edges, pins facing inward (the west column mirrored); lookup logic fills
the north half of the middle and the merge queue the south half. Lookup and
result pins are on its north edge, update pins on its south edge, clock,
reset and scan on its east edge.

Utilization is the standard-cell area (cells and taps, no fill) over the
core area less the macros: 52% in each partition at the final layout.

Outlines
~~~~~~~~

The outlines are derived from the first layouts of the RTL at
``UQ_DEPTH`` 40 (partition run E, top run ``top_10``; the records in runs/
give the steps) and fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Size
     - Value
     - Derivation
   * - Partition core less banks
     - 4,670 um2
     - Scan netlist with taps, grown by the 12.3% measured from it to the
       routed layout, at 52%
   * - Partition
     - 85.32 x 89.64 um
     - Core 84.456 x 88.56 um; its height is two banks of 42 um with their
       keep-outs, and the routed layout is at 51.3%
   * - Strips
     - 15.39 um each
     - 278 wires at the busiest point on half of the M4 and M6 tracks
   * - Die
     - 602.1 x 120.42 um, 72,505 um2
     - Height is the partition row and both strips, length five times that
   * - Channels
     - 5.4 um
     - What the row leaves after the hub; under the 12 um limit
   * - Hub
     - 53.46 x 89.64 um
     - The rest of the row; the placed hub needs 53.1 um at 52%

The strips set the die's height, so the die would not shrink with the hub,
and channels at the 12 um limit would leave the hub narrower than its two
checkpoint columns.

Revision D0 keeps the die, the hub and the strips, and its partition takes an
outline of its own, derived in the same way from D0's netlist: 79.434 x
89.64 um, core 78.57 x 88.56 um (Revision D0, Area). The six narrower
partitions stand nearer the hub with the same channels (5.24 to 5.67 um on
the placement grid), their pin sides kept, so the far partitions' results and
the folded indexes run shorter.

Clock tree
~~~~~~~~~~

The clock enters at the east edge. A trunk runs to the centre of the hub as
common path, and a balanced tree from there feeds the hub's registers and
each partition's clock pin, allowing for the partition's own insertion delay
as its timing views give it. Port registers stay within 5% of the period
(52 ps) of the mean arrival, against which the port budgets count. The
insertion delay at the slow corner is kept under about 350 ps, because the
5% derate acts on its uncommon part.

Power
~~~~~

Partitions carry M1 and M2 rails and M5 and M6 straps, with their supply pins
on M6. The top adds M7 straps, and M8 and M9 carry power only. The static
drop budget of 3% per rail is shared as 1% inside a partition and 2% at the
top, with 3 mW per table SRAM at one access per cycle and 6 mW per checkpoint
macro, which is read and written every cycle.

Test
~~~~

Full scan uses ``SDFHx1``; it has only an inverted output, so chains invert.
Flip-flops are swapped after the floorplan and chains are stitched by
location after global placement, one chain per partition and two in the hub
(one per clock), the partitions' chains joined at the top. ``scan_en`` gets a
buffer tree.

Revision B0
-----------

Revision B0 takes the B0 port budgets, 470 ps on the request inputs and 520 ps
on the prediction outputs and ``req_ready``, and moves the update bus to the
middle third of the south edge, because the B0 fetch unit adds a loop-buffer
path and the retire unit moves. It is made by an ECO on the routed A0 top
(run ``top_14``), and the result is run ``top_B0``. The RTL, the flip-flops,
the clock trees with their buffers, gates, placement and connections, the
partition outlines and pins, and every top pin outside the update bus are
frozen, and A0 is rebuilt from its own RTL and scripts unchanged.

The partition is not changed. B0 places the same views of the one partition
layout six times, so its netlist, layout and GDS are A0's, and the
partition's A0 sign-off is also its sign-off for B0. The sign-off of B0
reads that report (its levels check) and fails unless it passes.

The ECO removes repeaters of the update nets and moves the update pins.
Resizing and Vt swaps are allowed but not needed, and no cell on a request,
prediction or redirect path changes.

Pins
~~~~

The update bus has 91 pins: ``upd_valid``, ``upd_ready``, ``upd_addr``,
``upd_id``, ``upd_wrap``, ``upd_dir``, ``upd_mask`` and ``upd_provider``.

=============== ======================= ===== ============= ====================
Pins            Edge                    Layer Pitch         Order
=============== ======================= ===== ============= ====================
``upd_*``       South, centred on the   M5    0.432 um      By name from west to
                update input registers                      east
``rdr_*``       West, as in A0          M4    As in A0      As in A0
=============== ======================= ===== ============= ====================

M5 is the vertical signal layer that the north edge's pins use as well. The
pitch is nine M5 tracks, close to that of the request pins, and each pin is
placed on the M5 track nearest its slot. The order follows the rule of the
other edges, so that ``upd_addr[0]`` is westmost and ``upd_wrap`` eastmost.
The pins are centred on the mean x position of the update input registers
(``u_update.u0_*``), which the floorplan holds in the hub's south-west.

In the rebuilt A0 the 90 registers stand at x = 275.4 to 277.0 um, with a
mean of 275.71 um. The pin centres run from 256.284 to 295.164 um, 38.880 um
from the first to the last, with every gap 0.432 um, inside the middle third
of the edge (200.7 to 401.4 um). The ECO reports the pins as placed and
stops if one of them leaves the middle third.

Update nets
~~~~~~~~~~~

In A0 each update net runs from its west pin along the south strip through a
chain of repeaters to the update input logic in the hub's south-west. The
rebuilt A0 has 286 such repeaters on the 91 nets, two to six on each. B0
keeps the tail of each input chain where it stands and removes every repeater
west of it. The tail is the last repeater before the logic, which becomes the
port's buffer, and on the worst hold path from the port as many repeaters
before it as hold needs. The new pin drives the first repeater of the tail
through a new wire that runs west along the south strip to x = 106 to 204 um,
and the tail's A0 wiring brings the signal back east to the registers.

The new wires are kept on M2 to M5. The partitions' clock trunk runs on M6
along the same strip, and in the first trial, with all layers open, new wires
took the neighbouring M6 tracks over 55 to 128 um. That added 1.7 fF to the
trunk net of partitions 1 and 2 and made their clock 1.9 ps later at the
slow corner.

``upd_ready`` is driven by a gate in the south strip at x = 263 um, and its
chain of six buffers runs west to the A0 pin. After the third buffer it
branches to other logic at x = 109 um, so the three buffers that also drive
that branch stay, and only the three that serve the pin alone are removed.
The pin is then driven from x = 176 um.

The update inputs' minimum input delay is zero and the new pins lie within
about 50 um of the registers. With only the last repeater kept, 18 inputs of
the rebuilt A0 would be predicted under the hold target below. The tail is therefore chosen before any edit, from the A0 timing in both
modes at both corners. Once the port drives a repeater directly, the path
loses the A0 arrival from the port to that repeater's input, so the predicted
slack is the A0 hold slack less that arrival. The shortest tail whose
predicted slack reaches the top flow's hold margin of 10 ps plus 5 ps is
kept, and ``upd_ready`` keeps more buffers by the same rule if its predicted
hold falls under that. The prediction leaves out the new wire and was up to
2.3 ps higher than sign-off in earlier layouts. In the rebuilt A0 the lowest
prediction was 15.0 ps (``upd_addr[13]``), and the worst update hold with
sign-off's parasitics is 15.9 ps (``upd_addr[3]``, predicted at 15.5 ps).
Those figures are from the ECO before pin buffers were added. Each of the 90
update inputs now also gets a ``BUFx6f_ASAP7_75t_R`` beside its pin, so that
the long wire back to the tail is driven inside the block. Without it the
timing model of B0 lumped that wire at the port and read its slack up to
12.6 ps away from the layout's (``upd_addr[41]``). The tail prediction
credits the buffer with 11 ps, and every update input then keeps one
repeater, with ``upd_ready`` keeping three: 93 kept, 193 removed and 90
buffers added in the release build, with the worst update hold at 20.6 ps in
the ECO's session.

After routing, setup and hold of the update paths are repaired only where
they miss, setup below 0 and hold below the 10 ps margin. During the repairs
every net and cell other than the update port nets, the kept repeaters and
their output nets is marked to be left alone, so that no repair can reach
another path. The rebuilt A0 needed no repair.

Wiring
~~~~~~

The ECO destroys the wires of the 91 port nets before routing them again. Of
the 266 nets on the removed repeaters, 175 are deleted with the repeaters and
91 merge into the port nets, and the ECO stops if any of them keeps a wire.
It then compares every net's wire with A0's, reports what was routed again,
and stops if a clock net has moved or if the router's wiring check finds an
open, a dead end or a ring. ASAP7's LEF sets no antenna rule on any layer,
so there is no antenna limit to meet and no diode to count against the
budget.

The south strip is 15.39 um high, with 320 M4 and 240 M6 tracks, and was
sized for 278 wires on half of them. At its busiest cut, at x = 268 um next
to the new pins, B0 has 363 wires across it against 300 in A0.

========= ============ ============
Layer     A0 wires     B0 wires
========= ============ ============
M2        82           103
M4        139          181
M6        79           79
========= ============ ============

West of x = 200 um the strip carries fewer wires than in A0 (65 against 156
at x = 100 um), since the west route is gone. Held below M6, the new wires
crowd M4 near the pins. Global routing first left an overflow of 16 against
its adjusted capacity and, after routing the nets around it again,
2 gcell edges over it by 2 tracks, both with free tracks. Detailed routing
ended with no violation. The 91 update nets and two other nets, each with a
jog moved by under 0.3 um beside a new pin, were routed again, and no clock
net.

Change budget
~~~~~~~~~~~~~

Cells added, removed or moved count against 3% of the A0 top's placed
standard cells (taps, fill and partitions aside), and against 1% of each
partition's. Every A0 cell is locked during the repairs, so that only new and
resized cells can be placed, and the clock nets, clock cells and registers
are marked to be left alone. The ECO counts whole cells, stops with an error
when more than the limit have changed, and ``make eco-b0`` then fails.
Sign-off bounds the same share (``eco_changed_pct``).

=================== ============ =========== ========= =========== =========
Level               A0 cells     Removed     Added     Moved       Share
=================== ============ =========== ========= =========== =========
Top                 14,331       193         90        0           1.97%
Each partition      As in A0     0           0         0           0%
=================== ============ =========== ========= =========== =========

The top's limit is 429 cells (3% of 14,331 is 429.9). No cell is resized.

Timing
~~~~~~

The B0 budgets are met by A0's own data paths. With each layout's sign-off
parasitics, a corner a session as sign-off times them, the worst paths are:

=================================== ============ ============
Worst slack (ps)                    ``top_14``   ``top_B0``
=================================== ============ ============
Request inputs, setup, SS           +46.8        +46.8
Prediction outputs, setup, SS       +159.1       +159.1
Update inputs, setup, SS            +116.9       +89.5
Update inputs, hold, FF             +66.9        +15.9
``upd_ready``, setup, SS            +90.0        +143.1
``upd_ready``, hold, FF             +164.2       +150.7
Whole design, hold, FF              +10.9        +10.9
=================================== ============ ============

The update paths change as intended: the inputs lose setup slack to the wire
back from the tails, and their hold slack comes down to what the tails
leave. Request and prediction paths keep their slack to 0.1 ps.

The port budgets count from the register whose clock arrives nearest the
mean, and each session picks it afresh, so that a comparison of two layouts
can also carry the difference between two registers. The ECO therefore
times A0 and B0 in one session from A0's choice
(``u_predict.s5_folds_q[37]``), in both modes at both corners, with the
router's extraction of each. Request and prediction slack then moves by
0.2 ps at most. What the ECO moves besides the update paths is the
capacitance of the wires around the changed ones:

* No clock net is routed again. In sign-off's extraction the clock nets'
  capacitance changes by 0.43 fF at most (``clk_hub``, with new wires under
  it), and register clock arrivals move by under 1 ps. Sign-off's mean
  arrival moves from 287.4 to 288.1 ps at the slow corner.
* 890 other nets change their extracted capacitance, 56 by over 1 fF, all
  with wire in the south strip beside the removed route. The largest is
  ``rdr_id[4]``, 5.0 fF less, which takes the worst redirect hold from
  +66.5 to +58.5 ps.

``upd_ready``'s budget is the output delay of 440 ps from the reference
register, with a minimum of 0, in functional mode, and 4,000 ps with a
minimum of 0 in shift mode. Its setup path starts at ``u_redirect.valid_q``
and its hold path at ``u_credit.ready_q``. From A0's reference register it
keeps +155.6 ps of setup at the slow corner and +146.4 ps of hold at the
fast corner in functional mode, and the same hold in shift mode, where setup
has over 5.5 ns. Shift mode gives the update inputs the same hold as
functional mode.

Checks
~~~~~~

B0 is signed off with its own constraints and the B0 limits. Sign-off
compares the final layout with the routed A0 top and holds the ports, the
logic, the clock tree, the outline, the pin shapes and the pin order, with
only the update bus excepted. B0's netlist is proved equal to the A0
layout's netlist register by register, scan chains included, and to A0's
synthesized netlist in functional mode. The floorplan targets are checked on
B0 with the update pins held to the middle third of the south edge.

Revision B1
-----------

Revision B1 adds ``TBL_DIS`` (``CTRL[8:4]``), a disable bit for each tagged
table, so that software can switch off a table that misbehaves in the field.
The Interface document gives what is seen at the ports and registers. B1 is
made by a functional ECO on the routed B0 top (run ``top_B0``), and the result
is run ``top_B1``. The partitions do not change: B1 places the same views as
A0 and B0, and the partition's A0 sign-off stands for B1 as well. A0 and B0
are rebuilt unchanged.

The frozen RTL, model and bench stay as they are. B1's changes to them are
patches in ``eco/b1/`` that make applies to a copy under ``build/bpu_b1/src``,
and B1's design file names that copy. The RTL patch touches ``bpu_axi``,
``bpu_predict``, ``bpu_update`` and their connections in ``bpu``.

Logic
~~~~~

=========================== ================================================
Added                       Function
=========================== ================================================
``u_axi.table_disable_q``   Five registers on ``axi_clk``, reset 0 by the
                            register interface's synchronized reset, loaded
                            from ``axi_wdata[8:4]`` by a write to ``CTRL``
                            (the enable of ``PRED_EN`` and ``TRAIN_EN``)
Hit masks                   One AND gate for each of the 40 ``res_hit`` bits
                            of tables 1 to 5, ahead of provider selection
                            (S5)
Operation masks             One AND gate at the input of each
                            ``u_update.uq_valid_q[j]``, tables 1 to 5 (u3)
Read path                   ``CTRL`` bits 8:4 into ``u_axi.rdata_q[8:4]``
=========================== ================================================

Each register's inverted output is the enable of its table, so every mask is
an AND of the signal and that output.

The hit masks sit at S5, where ``PRED_EN`` is applied too, rather than on the
lookup's valid at S1, for two reasons. The lookup of a disabled table is
still made, so the way that a block stores in its checkpoint is always chosen
from a read of the set, or marked displaced, and an allocation after
re-enable never uses a way chosen without a read (Design review, finding 17).
Masking the lookup instead would have needed the disable carried through S2
to S5 beside each lookup, 20 more registers, and a displaced bit set from it.
And the hit paths have slack to spare: in ``top_B0`` the worst setup slack at
the slow corner with sign-off parasitics is +161 ps into
``u_predict.s5_dir_q`` and +244 ps into ``s5_provider_q``, against the
delay of one AND gate.

The operation masks sit at u3, where ``TRAIN_EN`` is applied. A masked table
has no ``uq_valid``, so the existing credit return (a table without an
operation returns its credit at u4) gives the credit back, and the partition
ignores the other ``uq_`` fields without ``uq_valid``. The worst setup slack
into ``uq_valid_q`` is +175 ps in ``top_B0``.

The new registers feed the core domain directly, as ``PRED_EN`` and
``TRAIN_EN`` do. Those are synchronous paths from ``axi_clk`` to ``clk``,
timed over one ``clk`` period, and need no synchronizer (Levels and clocks).

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The five registers stand beside ``u_axi.pred_enable_q`` in the hub, on the
leaf net of the ``axi_clk`` tree that clocks it
(``clknet_leaf_3_axi_clk_registers``, a ``BUFx10`` with 10 sinks in B0), and
join scan chain 7 (the hub's ``axi_clk`` chain) after it. The clock tree's buffers, gates and
their places stay as B0 has them, so the leaf gains five sinks and no buffer.
Chain 7 grows from 56 to 61 registers, so that it inverts from end to end,
where in B0 it did not.

Each result bus reaches provider selection through a chain of repeaters from
its partition, and the selection logic hangs off several of them, from x =
253 to 387 um. A hit mask therefore stands on the bit's net ahead of its
first branch in the hub, so that every load sees the masked bit. The
operation masks stand by their registers. Each register's output runs to
eight hit masks, an operation mask and the read path, up to about 200 um
apart, and gets buffers where slew needs them. ``axi_wdata[8:4]`` were unread
in A0 and B0, and their pins on the east edge, about 270 um from the hub, now
get wires to it, with repeaters where slew or timing needs them.

Limits
~~~~~~

Cells added, removed or moved count against 1% of the B0 top's placed
standard cells (taps, fill and partitions aside), and the partitions do not
change. The plan needs about 95 of the 142 cells that 1% allows: 5
registers, 50 masks, about 15 gates for loading and reading the registers,
and about 25 repeaters and buffers on the new wires. Every B0 cell is locked while the new cells are placed, and repairs
may change only the new and changed nets. Pins, the outline and the clock
tree's cells and places are frozen. The ECO stops with an error when more
than the limit have changed, or when a clock net other than the leaf with the
new sinks is routed again.

Timing of the added gates
~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner an ``AND2x2`` on a hit bit cost the provider paths 54 ps
in the ECO's session, and an ``AND2x6`` 34 ps, so the hit masks are
``AND2x6``. They stand in place of repeaters of up to ``BUFx16f``. Nine hit
bits feed the provider logic from two or three repeater nets, so each such
net gets a mask of its own, 51 in all, and no repeater is removed. The
operation masks are ``AND2x2``, on paths with +175 ps of slack. With each
layout's sign-off parasitics (run ``top_B1``, ``runs/bpu_b1_eco.rst``) the
worst setup slack at the slow corner moves as follows:

=============================== ============ ============
Paths into                      ``top_B0``   ``top_B1``
=============================== ============ ============
``s5_dir_q``, ``s5_provider_q`` +161.3 ps    +125.9 ps
``uq_valid_q``                  +174.9 ps    +143.2 ps
``rdata_q[8:4]``                +208.8 ps    +171.4 ps
Whole design                    +46.8 ps     +46.7 ps
=============================== ============ ============

The worst provider path passes no mask. It loses its slack to the new
enable wires beside it in the north strip, which add about 3.3 fF, and the
worst path through a mask keeps +156.1 ps. The ECO adds 101 cells, 0.71% of
the B0 top's 14,228: 81 by the plan and 20 repeaters from the slew repair on
the write data and enable nets. No setup or hold repair is needed.

Checks
~~~~~~

B1 is signed off with the B0 constraints and the B1 limits, which are B0's.
Sign-off proves the B1 layout's netlist equal to the resynthesized B1 RTL,
and compares the layout with the routed B0 top, holding the ports, the clock
tree apart from the five new sinks, the outline, the pins and their order.
The clock comparison of B1 against B0 allows only the listed new sinks, and
the scan flush runs through every chain of B1's layout.

Speed grade 1,080 MHz
---------------------

The 1,080 MHz grade pairs the core with DDR5-7200. The fixed ratio of 3:10 to
its 3.6 GHz memory clock gives a core clock of 1,080 MHz (925.926 ps), and the
register interface runs at half of it, derived and synchronous. Scan shift
stays at 100 MHz. Both levels are implemented again from synthesis and closed
at the slow corner (SS, 0.63 V, 100 C), with hold checked at the fast corner
as well. Release 1.1 (A0, B0 and B1 at 960 MHz) does not change.

==================== =========================================================
Level                Contents
==================== =========================================================
``bpu_table_1080``   Table partition, six copies. The released partition RTL
                     without change, so its speed comes from synthesis and
                     layout alone. Outline 85.32 x 89.64 um as released
``bpu_1080``         Top level. B1's RTL, with timing patches to the hub only
                     where they are named below. A drop-in part for B1
==================== =========================================================

At its ports ``bpu_1080`` has B1's function and register map cycle for cycle,
a latency of 6 cycles, one block per cycle, and the history loop in one cycle.
Its pins are B1's in name, edge, layer, centre and width, and its outline
(602.1 x 120.42 um) and supply bumps are B1's, so the chip's routing and bumps
serve either part. The partition's pins stay where partition run G has them,
unless a path report of the grade calls for a move.

The hub's RTL is B1's source copy (the patches of ``eco/b1/``). A change for
timing is a patch in ``eco/1080/``, applied after B1's patch to a copy under
``build/bpu_1080/src``. Such a patch moves logic across a register inside the
pipeline, precomputes a value or duplicates a register for fanout, and keeps
every port cycle for cycle. It never changes the latency or the one-cycle
history loop, and the plan below names the path report that calls for it.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The port budgets stay in picoseconds, since the neighbours' delays do not
shrink with the core clock. Only the register interface and scan keep a share
of their period.

=================================== ================== ==========================
Item                                Value              Basis
=================================== ================== ==========================
``clk``                             925.926 ps         3:10 of 3.6 GHz
``axi_clk``                         1,851.852 ps       ``clk`` / 2, rising edges
                                                       aligned at the pins
Scan shift, both clocks             10 ns              As released
Uncertainty                         31 ps setup,       As released
                                    8 ps hold
Request inputs (``req_*``)          470 ps             B0
Prediction outputs (``pred_*``,     520 ps             B0
``req_ready``)
Update and redirect inputs,         440 ps             As released
``upd_ready``
Register interface, each way        833.3 ps           45% of ``axi_clk``
                                                       (937.5 ps at 960 MHz)
Scan ports in shift mode            4,000 ps           40% of 10 ns
``rst_n``, ``axi_aresetn``          925.926 ps         One ``clk`` period from
                                                       the pin, no hold check
Port registers from the mean        46.3 ps            5% of the ``clk`` period
arrival
=================================== ================== ==========================

================================ ================== ==================
Limit                            Partition          Top
================================ ================== ==================
Placed cells, at most            44,000             30,000
Static IR drop, per rail         1%                 2%
SLVT share of cells              35%                35%
Utilization, channels            52%                At most 12 um
Signal layers                    M1 to M6           M1 to M7, M8 and
                                                    M9 for power
SRAM power, at one access a      3.375 mW a bank    6.75 mW a
cycle (3 and 6 mW at 960 MHz)                       checkpoint macro
================================ ================== ==================

Full scan and a clock gate per SRAM bank are kept as released.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition is closed alone against budgets at its pins, counted from its
mean clock arrival. The grade gives the hub 560 ps on the lookup, operation,
reset and scan inputs and on ``uq_credit`` and ``uq_perr``, and 600 ps on the
results, in place of 650 and 700 ps at 960 MHz. ``cfg_untagged`` keeps 100 ps.

The partition keeps what its own port paths need, with a margin, and the hub
gets the rest of the period. Run G timed alone with the grade's constraints
(``make retime-1080``) gives the partition's side of each port group, setup
and uncertainty included. The hub's side comes from the flat timing of the
same run at the slow corner, as the arrival at the first cell inside a
partition (for results, from its last cell) less the reference register's
clock arrival (304.4 ps).

=============== ========= ========= ========== ======================== ========================
Ports           Hub, 960  Hub,      Partition  Partition's path, run G  Hub's side in top_B1,
                MHz       grade     keeps      alone                    worst partition pin
=============== ========= ========= ========== ======================== ========================
Lookup          650 ps    560 ps    366 ps     323 ps (``lk_valid``)    572 ps (table 5)
Operations      650 ps    560 ps    366 ps     345 ps (``uq_valid``)    651 ps (table 5)
Results         700 ps    600 ps    326 ps     260 ps (``res_way``)     711 ps (table 5)
=============== ========= ========= ========== ======================== ========================

``lk_valid`` enables the partition's lookup registers, and ``uq_valid`` loads
43 queue bits through the hold buffers of its input, so those two set the
partition's share. The split leaves 21 ps over the worst input path and 66 ps
over the worst result path. The hub took more than the split gives it on the far
partitions, and those paths still met (index to the partitions +106.7 ps,
operations +60.5 ps, results +22.8 ps), because the partition's side of the
same bits was short. The shares therefore do not add up on the far
partitions, and the budgets bind the partition alone: a partition that spent
its whole 600 ps on the results would take table 5's ``res_hit[7]`` to
-55.6 ps flat while both levels met their own budgets. The top's sign-off reads
each partition by its timing models, not by its budgets, and the flat timing
reads its netlist and parasitics, so the hub is held to what the partition
really leaves, and the flat path classes below are the top's criteria.

Starting point
~~~~~~~~~~~~~~

``make retime-1080`` times the release 1.1 layouts at the grade's period with
the grade's constraints: partition run G alone, and the B1 top (run
``top_B1``) flat with run G's netlist and parasitics in every partition. Each
class is the worst setup slack at the slow corner and the worst hold slack at
the fast corner, in ps.

======================= ======== ======= ===================================================
Top class               Setup,   Hold,   Worst setup path
                        SS       FF
======================= ======== ======= ===================================================
History loop            -65.1    +18.9   ``u_predict.s5_dir_q[0]`` to
                                         ``u_history.g_fold[87]``
Request inputs          -69.5    +17.5   ``req_valid`` to ``u_predict.s0_addr_q[19]``
Update inputs           -32.3    +14.2   ``upd_valid`` to ``u_credit.credit_q[11]``
Event counters          -51.6    +11.1   ``u_credit.credit_q[10]`` to
                                         ``u_events.counter_q[191]``
Results to provider     +22.8    +75.2   ``u_table5`` ``res_hit[7]`` to
                                         ``u_predict.s5_dir_q[7]``
Prediction outputs      +43.3    +68.4   ``u_redirect.read_q`` to ``req_ready``
Operations to tables    +60.5    +47.9   ``u_update.uq_valid_q[2]`` to ``u_table2``
Index to tables         +106.7   +52.2   ``u_predict.lk_tag_q[58]`` to ``u_table5``
Checkpoint reads        +133.0   +171.7
Index hash              +174.6   +21.7   ``u_history.ghr_q[7]`` to
                                         ``u_predict.lk_tag_q[7]``
Credits from tables     +212.2   +62.5
``axi_clk`` to ``clk``  +151.5   +32.7   ``u_axi_reset.reset_n_q`` to
                                         ``u_history.snapshot_q[42]``
``clk`` to ``axi_clk``  +91.9    +66.1   ``u_clear.res_ready_q[4]`` to
                                         ``u_axi.rdata_q[1]``
Whole design            -69.5    +11.1
======================= ======== ======= ===================================================

======================= ======== ======= ===================================================
Partition class         Setup,   Hold,   Worst setup path
                        SS       FF
======================= ======== ======= ===================================================
Bank reads              -69.1    +209.2  ``g_bank[2]`` to ``u_merge.merge_data[332]``
Merge and apply         -69.1    +18.5   As bank reads
Lookup                  -48.7    +19.4   ``g_bank[3]`` to ``u_lookup.res_way``
Bank writes             -45.8    +25.3   ``u_merge.merge_data[206]`` to ``g_bank[0]``
                                         ``wd_in[60]``
Inputs                  -30.7    +20.1   ``cfg_untagged`` to ``u_merge.merge_data[235]``
Queue                   -7.9     +18.3   ``u_queue.entry[0]`` to ``u_queue.entry[16]``
Outputs                 +66.1    +62.0   ``u_lookup.res_way`` to ``res_way``
Whole partition         -69.1    +18.3
======================= ======== ======= ===================================================

The flat sessions take their reference arrival from every register of the
hierarchy and the checkpoint macros' gated clock pins, where the top's sign-off
takes it among the hub's registers, so their port figures differ from the
sign-off's by up to about 15 ps at the fast corner. Port budgets are therefore
judged by the sign-off, and the flat classes judge the paths between
registers. The register interface's inputs keep +50.4 ps at their new budget
(``axi_araddr[6]`` to ``u_axi.rdata_q[6]``). The paths behind the figures
below were read with the timer's path reports in the same setting.

Closing the classes
~~~~~~~~~~~~~~~~~~~

Each class is taken from physical design first: the floorplan and the places
of its registers, macros and partition pins, then threshold voltage, then
sizing, then a skew at a named register group. Both levels are synthesized
at the grade's period, so that the structure of adders, parity and fold
trees and fanout is chosen for it and not only sized after placement. An SLVT
swap keeps the cell's footprint, so it costs leakage and some internal power
but no area. Every SLVT cell counts against the 35% of its level, against
1.6% in partition run G and 3.6% in B1's top. An RTL change is planned only
where the logic itself is too deep. No timing patch is planned at the start.
The three that the grade's own path reports could call for are given with
their classes below, and the request inputs need none.

History loop
^^^^^^^^^^^^

The worst loop path leaves ``u_predict.s5_dir_q[0]`` after 80 ps, takes
250 ps through the first-taken priority and the selection of the count, most
of it in SLVT already, and 156 ps to fan the selection out to the shift
multiplexers through three buffers in series (fanouts 35, 39 and 46). The
multiplexer takes 139 ps and the fold's XOR gates 302 ps, all of it LVT and
RVT, one of the gates a full adder used as a three-input XOR. The paths from
the GHR into the folds miss by 17.5 ps (``ghr_q[5]`` to ``g_fold[89]``), while
those from S5 into the GHR meet by 141.0 ps.

The S5 direction and prefix registers, the priority logic, the GHR and the
fold registers are placed in one region of the hub, with each fold register
beside its XOR tree. Synthesis at the grade's period builds the fold updates
as balanced trees of two-input XOR gates, and the multiplexer and XOR stages
go to SLVT. The count selection drives its loads through a tree of two
levels in place of three buffers in series.

If the loop still misses after that, the fold registers
(``u_history.g_fold``, 74 registers in ``top_B1``) are clocked 60 ps later
than the mean at the slow corner, by a pad on a leaf of their own. That gives 60 ps to every path into them, the misses from
S5 and from the GHR alike. The paths out of the folds are the index hash
into ``u_predict.lk_*``, which keeps +537 ps of its +597.3 ps. The GHR is not
moved. Its inputs meet by 141.0 ps, its own index hash paths have only
+174.6 ps, and moving it with the folds would leave the GHR-to-fold misses
where they are. At the fast corner the pad delays the folds by about 40 ps
(their insertion is 208.8 ps against 306.9 ps at the slow corner). Hold into
their data inputs drops from +59.1 to about +18 ps on the core reset's branch,
from +88.4 to +48 ps from the redirect and from +94.3 to +53 ps from S5, all
above the top's hold margin of 10 ps. Scan links that enter a fold register
from another register (+16.9 ps, ``u_predict.block_q[192]`` to
``g_fold[57]``) would fail, so the folds are stitched as one run of the
hub's ``clk`` chain and the hold repair delays its single entry link. The skew
alone would leave the released data path at -5.1 ps, so the work above must
give the rest and the margin. With the 5% late derate on the pad, which is
uncommon clock path, the gain is about 57 ps and the loop would stay at about
-8.1 ps. The folds arrive at 305 to 308 ps at the slow corner in ``top_B1``,
so the pad would take them over the 350 ps that the clock check allows unless
the grade's tree is at least 21 ps shorter, and the fold leaf must stay under
the S5 branch to keep its clock reconvergence credit. With the SLVT gates ahead
of the fold inputs, hold on the core reset's branch would fall to +13 ps or
less, so its hold delay goes on the reset branch ahead of the gate.

If the loop still misses on the grade's own placed top, the path report of
its history loop class calls for one change: the S5
direction and prefix registers are duplicated, one copy per group of GHR and
fold bits, so that the selection needs no buffer tree. The latency and the
one-cycle loop are unchanged.

Results into provider selection
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The results meet by 22.8 ps. The worst comes from table 5, whose result pins
stand 220 to 240 um from the hub's east edge, as table 2's do from its west
edge. ``res_hit[7]`` crosses the north strip through three repeaters (194 ps),
its hit mask takes 77 ps, and inside the hub three buffers on long wires
(191 ps) lead to the selection gates, which the released layout spreads from
x = 253 to 387 um. Provider selection is placed as one block at
the hub's north edge, where the two result buses enter, and the strip's
repeaters go to SLVT and larger sizes where the report shows them.

The result pins lie near the middle of the partition's north edge (x = 20.8
to 63.6 um of 85.32 um), and all six copies stand in the same orientation.
A move toward one side helps the three tables on that side and costs the other
three as much, so the pins stay unless the grade's report shows the class
failing on one side only. The partition's result registers are port
registers, so they are not clocked earlier.

Index and operations to the partitions
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The folded indexes meet by 106.7 ps. The worst leaves
``u_predict.lk_tag_q[58]`` for table 5 through four ``BUFx2`` repeaters of
about 100 ps each on 10 to 14 fF. Larger repeaters in the north strip give
the margin if the grade's netlist needs it. The operations meet by 60.5 ps.
Neither class needs a skew.

Request inputs
^^^^^^^^^^^^^^

``req_valid`` misses ``u_predict.s0_addr_q[19]`` by 69.5 ps, and the other
address registers by up to 66.4 ps. This is a fanout of the S0 load enable,
not deep logic. After the pin and the accept gate (73 ps) the enable reaches
the 58 S0 registers through three ``BUFx3`` in series (fanouts 18, 20 and 21,
194 ps), passes each register's multiplexer (54 ps) and then four hold buffers
(104 ps) that the released hold repair put at the register's input, where the
address from the pin also passes.

The enable is driven by a tree of two levels placed among the S0 registers
under the north pins, the accept gate and the tree go to SLVT, and the hold
delay of each address input (minimum input delay 0) goes on the address branch
ahead of its multiplexer, where the enable does not pass it. The class keeps
its hold (+17.5 ps at the fast corner), and the cost is a few buffers. The S0
registers are port registers, held within 46.3 ps of the mean arrival, so they
take no skew. No RTL change is planned.

Update and redirect inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^

``upd_valid`` misses the credit counters by 32.3 ps (``u_credit.credit_q[11]``)
and ``u_credit.ready_q`` by 25.3 ps. The input takes 114 ps from the pin
through its pin buffer (``BUFx6f`` on 23.8 fF) and a repeater, the accept gate
drives the six counters through two buffers, and 215 ps of counter logic
follow. ``u_credit`` is placed beside the update input registers, which
stand by the update pins in the middle third of the south edge, the accept is
driven by a buffer per counter, and the counter logic goes to SLVT. Synthesis
at the grade's period sees the 440 ps input delay and can put the accept last.
The redirect inputs meet by 60.3 ps (``rdr_wrap`` through four repeaters from
the west edge). If the update class still misses on the grade's placed top,
its report calls for both next values of each credit counter, with and
without the accepted update, to be formed from the registers and the returned
credits, with the accept selecting between them as the last gate.

Event counters
^^^^^^^^^^^^^^

``QFULL_CYCLES`` (``u_events.counter_q[191]``) misses by 51.6 ps. Its event is
the OR of six zero tests on ``u_credit.credit_q`` (92 ps), and the released
synthesis built its 32-bit increment as a ripple of 28 gates (686 ps), already
in SLVT. ``DISPLACED`` misses by 24.5 ps on the same kind of chain. The logic
is not deep, since a parallel-prefix increment needs five levels, so the fix is
synthesis at the grade's period and not Vt. If the class still misses on the
grade's placed top, its report calls for the carry into bit 8 of these two
counters to come from a flag that is precomputed a cycle ahead from the low
byte, so that the upper 24 bits count on a registered condition and every
counter keeps its values cycle for cycle.

Partition classes
^^^^^^^^^^^^^^^^^

The partition's RTL does not change. Its misses come from a netlist
synthesized for 1,041.667 ps: after the bank's 240 ps to its output, 688 ps of
mostly LVT and RVT logic reach the merge registers (bank reads, merge and
apply), the lookup compares way and parity through two full adders used as
XOR gates, the write parity of bits 29:0 passes three full adders in series
(365 ps) before the bank's 50 ps of setup, and the queue's head compare fans
out to the entry enables. ``cfg_untagged`` reaches the merge logic
unregistered within its 100 ps budget. The top ties it to a constant beside
each partition, so the flat timing has no such path, but the partition's own
sign-off does.

The partition is synthesized at the grade's period, so that these
structures are chosen for it, and SLVT goes on the first stages after the
banks. The banks stay in their columns, the floorplan, grid and scan chain are
run G's, and the pins stay where run G has them. The partition's first layouts
of the grade meet every class in this way (Table partition of the 1,080 MHz
grade).

The bank reads and the bank writes of one bank miss together (-69.1 and
-45.8 ps), so a skew of the banks against the merge registers only moves
slack from one to the other. Clocking a bank earlier, or its merge registers
later, helps its reads and hurts its writes by as much. The banks keep the
clock that the released tree gives them, behind their gates and 3 to 8 ps
after the registers' mean in partition run F, which slightly favours the
writes, and both classes are closed in the data path.

Between ``axi_clk`` and ``clk``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both directions are timed over one ``clk`` period and meet: the register
interface's reset into the GHR snapshot by 151.5 ps, and status and counters
into the read data by 91.9 ps (``u_clear.res_ready_q[4]``) and more. Nothing
is planned on them beyond keeping them above the alignment window below.

Summary of the means and their costs:

.. list-table::
   :header-rows: 1
   :widths: 18 38 22 22

   * - Class
     - Means
     - Hold at the fast corner
     - Power and area
   * - History loop
     - One region, XOR trees, SLVT, a fanout tree, folds 60 ps later
     - About 40 ps into the folds, one scan link repaired
     - SLVT leakage, a pad and a few buffers
   * - Request inputs
     - Enable tree, hold delay ahead of the multiplexers, SLVT
     - Kept (+17.5 ps)
     - A few buffers
   * - Update inputs
     - ``u_credit`` by the update registers, a buffer per counter, SLVT
     - Repaired to the flow's margin
     - Six buffers, SLVT leakage
   * - Event counters
     - Parallel-prefix increment from synthesis
     - None
     - A few more gates per counter
   * - Results, index, operations
     - Provider selection in one block, SLVT and larger repeaters
     - None
     - SLVT leakage
   * - Partition classes
     - Synthesis at the grade's period, SLVT after the banks
     - Repaired to the flow's margin
     - Same outline and utilization
   * - Between the clocks
     - None
     - None
     - None

Skew schedule
~~~~~~~~~~~~~

================================ ================= ===============================
Registers                        Offset, SS        Reason
================================ ================= ===============================
Fold registers                   60 ps later       History loop, against the
(``u_history.g_fold``)                             index hash out of the folds
GHR (``u_history.ghr_q``)        None              Its inputs meet by 141.0 ps
Port registers of both levels    None              Held within 46.3 ps of the
                                                   mean by sign-off
Table banks                      None (as the      Reads and writes miss together
                                 released tree)
Every other register             None
================================ ================= ===============================

The fold offset is a fallback of the history loop, taken only if the
grade's placed top misses it. It was not taken: the grade's top met the loop
from synthesis at its period (below), and every register of the grade is
held to the clock check's window.

Power and IR drop
~~~~~~~~~~~~~~~~~

B1 drew 199.3 mW at 960 MHz on the sustained workload at the typical corner
(release 1.1). It is an estimate, because the SRAMs have typical views only.
The SRAMs count at their stated figures, 3 mW a bank and 6 mW a checkpoint
macro (96 mW), plus the energy that their Liberty views charge on each clock
pulse (62.4 mW), so they draw 158.4 mW, and the standard cells of the
partitions and the hub draw 40.9 mW (Power measurement). Almost all of it is
dynamic and scales with the clock, so the grade draws about 224 mW
(199.3 x 1.125), with the SRAMs' stated figures at 3.375 and 6.75 mW (108 mW).

The SLVT share adds to that. The timer's power report on release 1.1's final
netlists with the kit's typical libraries gives 0.06 mW of leakage for the
standard cells of B1, partitions included, and 1.42 mW with every cell in SLVT, so the 35% ceiling
at both levels adds at most about 0.5 mW. In the same report SLVT cells take
more internal energy per transition: with every cell swapped the cells'
dynamic power under the default activity rose by 12%, so the ceiling could add
about 4% of the standard cells' 46 mW at 1,080 MHz, some 2 mW. The grade is estimated
at 224 to 227 mW.

Static drop scales with the current. At 230 mW the top's 1.35% in B1 becomes
about 1.56% against 2%, and the partition's 0.31% becomes 0.35% against 1%
(the partition's first layout of the grade reads 0.32% at 27.5 mW). The worst
drop stays at the checkpoint macros, whose power scales with the clock like
the rest, so the released grid serves without a change.

Hold, scan and the clock-alignment window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold does not depend on the period, but SLVT swaps shorten early paths and
the fold skew moves them. Both flows keep their hold margins (20 ps in the
partition, 10 ps at the top) in the repairs after the clock tree and after
routing, and the path-class report is read at the fast corner for every class,
as well as at the slow one. At the grade's constraints release 1.1 reads
+18.3 ps (partition) and +11.1 ps (top, a scan link into
``u_events.counter_q[0]``) at the fast corner. The request inputs take their
hold delay on the address branches and the folds pay about 40 ps, as given
above.

Scan shift stays at 100 MHz with the released shift constraints
(``constraints/bpu_shift_b0.sdc`` at the top, ``constraints/bpu_table_shift.sdc``
in the partition). The chains are stitched by location after global placement
as released, with the fold registers as one run, and the scan flush runs
through every chain of the grade's netlists.

``clk`` and ``axi_clk`` come from one source, and the chip keeps their rising
edges aligned at the block's pins. When ``axi_clk`` arrives ``d`` ps after
``clk``, every path from ``axi_clk`` to ``clk`` is launched ``d`` ps later and
every path from ``clk`` to ``axi_clk`` is captured ``d`` ps later. Setup from
``axi_clk`` and hold into it then lose ``d``, and the other two checks gain it.
An early ``axi_clk`` does the reverse. With the released B1 layout at the
grade's period (``make retime-1080``):

=================== =============================== ========= =========
``axi_clk`` at its  Limit                           Slow      Fast
pin                                                 corner    corner
=================== =============================== ========= =========
Late                Setup, ``axi_clk`` to ``clk``   151.5 ps  509.0 ps
Late                Hold, ``clk`` to ``axi_clk``    169.2 ps  66.1 ps
Early               Setup, ``clk`` to ``axi_clk``   91.9 ps   505.2 ps
Early               Hold, ``axi_clk`` to ``clk``    84.7 ps   32.7 ps
=================== =============================== ========= =========

``axi_clk`` may therefore reach its pin at most 66.1 ps after ``clk`` and at
most 32.7 ps before it. Hold at the fast corner sets both sides
(``u_events.counter_q[53]`` to ``u_axi.rdata_q[21]``, and ``u_axi.command_q``
to ``u_events.command_q``), as it did at 960 MHz (66.5 and 32.6 ps in B0).
Setup allows 151.5 and 91.9 ps, less than at 960 MHz by the 115.7 ps that
the period shrinks, while hold does not move with the period. Setup would bind
first only if the grade's layout lost another 85 ps (late) or 59 ps (early) on
those paths. The margins include no derate on latency that the chip adds. The window
of the grade's integration notes is taken from the grade's own layout, as the
smaller of the setup and hold limits on each side at both corners.

Checks
~~~~~~

* Each level passes its sign-off with the grade's limits
  (``signoff/bpu_table_1080.toml``, ``signoff/bpu_1080.toml``): setup at
  925.926 ps at the slow corner and hold at the fast corner in both modes, the
  port budgets above, port registers within 46.3 ps of the mean, the cell
  ceilings, static drop, layers, DRC and LVS.
* The top's outline, pins and pin order equal B1's final layout (its
  ``[frozen]`` table).
* The B1 testbench runs on the grade's RTL and netlists at the grade's period
  against the reference model, with one block per cycle on the sustained
  workload and a latency of 6 cycles, and the grade's netlists are proved equal
  to its RTL. A timing patch, if any, is also proved equal at the ports to B1's
  module that it changes, by induction with the invariant that relates the new
  state to the old (a precomputed carry flag equals the test of the low byte,
  and is written with the counter).
* Flat timing across the hierarchy passes in both modes at both corners, and
  the path-class report of both levels shows every class met at both corners,
  the redirect restore into the GHR and the folds among them.
* The grade's clock-alignment window, from its crossing classes at both
  corners, contains B1's, so that a chip aligned for B1 serves either part.
* The clock checks hold the insertion delay, the port registers and banks to
  their window and the fold registers to their offset, and the floorplan
  targets hold utilization, channels, SLVT share, layers and pin sides.
* The scan flush passes through every chain, the hand-off views' timing models
  agree with the layout within 10 ps, and release 1.1's sources, records,
  netlists and final layouts are unchanged.

Layouts of the grade
~~~~~~~~~~~~~~~~~~~~

Both levels met the grade's period from synthesis at that period, with the
released floorplans, power grids, clock structures, regions and scan
stitching. Neither needed a skew schedule, a region of its own, a repair stage
on the routed database or an RTL patch, and ``eco/1080/`` holds none. The
partition keeps run G's pins: its first layout (run 1080_A) met every class,
but the pin placer had moved 104 of its 111 signal pins with no path calling
for it, so run 1080_B places them from run G's layout. At the top, placing the
port registers beside their pins (run ``top_1080_2``) was judged at global
route and rejected, because the request paths needed one more hold buffer and
the loop lost 66 ps, so the released regions stay (run ``top_1080_3``).

================================= ==================== ====================
Figure                            ``bpu_table_1080``   ``bpu_1080``
                                  (run 1080_B)         (``top_1080_3``)
================================= ==================== ====================
Setup, slow corner                +38.1 ps             +87.5 ps
Hold, fast corner                 +18.4 ps             +10.7 ps
Flat timing, setup and hold                            +44.4 ps, +11.0 ps
SLVT share of cells               4.2%                 5.0%
Utilization, channels             52.6%                5.4 um
Clock insertion, slow corner      126.4 ps (mean)      291.4 ps (mean)
Static drop                       0.32%                1.52%
Power, typical corner, workload   27.5 mW              223.1 mW
================================= ==================== ====================

The figures are those of the sign-off records and of the own checks on the
same layouts. Power and drop are estimates, since the SRAMs have typical views
only. Every class of both levels meets at both corners, and the worst flat
path lies inside a partition. The grade's crossings allow ``axi_clk`` to reach
its pin at most 68.1 ps after ``clk`` and at most 41.7 ps before it (hold at
the fast corner on both sides), which contains B1's 66.1 and 32.7 ps.

Revisions C0 and C1
-------------------

Revision C0 is B1 with spare cells designed into the partition and the hub,
so that a later fix can be made in metal alone. It is a base-layer revision
and a drop-in part for B1: its function, register map and timing at the ports
are B1's cycle for cycle, its top pins are B1's in name, edge, layer, centre
and width, and its outline (602.1 x 120.42 um), pin order and supply bumps are
B1's. The partition keeps run G's outline and pins. Revision C1 is the first
metal-only fix, made on the routed C0 top: every cell, its place and
orientation, and the fill stay as C0 has them, and only metal and vias change.
Releases 1.1 and 1.2 do not change.

==================== =========================================================
Level                Contents
==================== =========================================================
``bpu_table_c0``     Table partition with spares, six copies in both tops.
                     Run G's layout and RTL, module ``bpu_table``
``bpu_c0``           Top level. B1's layout and RTL with spares in the hub
``bpu_c1``           Top level. C0's cells with new wiring for the C1 rule
==================== =========================================================

C1 changes the allocation rule that B1 kept by design (Design review, finding
29): a misprediction with provider ``p`` allocates in the lowest enabled table
above ``p`` (Interface, Allocation past a disabled table). With tables 1 to 4
disabled, every misprediction of the base then allocates in table 5, whose
index and tag fold all 128 bits of history, so short-history branches take
entries that are found again only when their whole long history repeats. C1
accepts that cost for the allocations that B1 drops. In B1 the change would
have cost about 40 gates against the ECO's 1% limit; in C1 it costs only
spares that C0 already holds.

Spare cells
~~~~~~~~~~~

The mix follows the gates that synthesis uses in each level. Counted by
function in the synthesized netlists (``build/bpu_b1/synth/bpu.v``, 7,909
logic gates, and run G's ``bpu_table``, 12,918), with AND and OR gates under
NAND and NOR, the AO and OA gates and majority gates under AOI and OAI, and
full adders under XOR:

============== ========= ===========
Function       Hub       Partition
============== ========= ===========
NAND, AND      17.9%     4.4%
NOR, OR        16.4%     5.2%
AOI, OAI       33.1%     62.5%
XOR            3.5%      3.6%
Inverter       29.1%     24.3%
============== ========= ===========

Ten logic gates a group are shared out by these figures, one XOR first and
the other nine by largest remainder, with at least one of each function.
The AOI and OAI gates of a group are then shared out in the same way, first
between the AO and OA forms by their counts, then within each form by the
number of terms that the gate joins (ORs for AO, ANDs for OA), and then by
how many of those terms are products (sums for OA) rather than single inputs.
Each slot takes the inverting cell of its shape at ``x1`` drive. Where the
library has that shape only at weaker drive (``xp33``, ``xp5``), as for three
products (``AOI222``) and for every OA shape of three terms, the slot takes
the most used shape of as many terms that has an ``x1`` cell, or else of one
term fewer. By gate counts:

============================================ ======== ==========
AO and OA gates by shape                     Hub      Partition
============================================ ======== ==========
AO, two terms with two products (AO22,       921      3,499
AO32, AO33)
AO, two terms with one product (AO21,        211      2,219
AOI21)
AO, three terms with three products          383      902
(AO332, AO222)
AO, three terms with two products (AO221,    169      509
AO331)
AO, three terms with one product (AOI211)    39       0
OA, two terms with two sums (OA22, OA33,     153      136
OAI22)
OA, two terms with one sum (OA21, OAI21)     131      498
OA, three terms (OA332, OA331, OA222,        611      291
OA211)
============================================ ======== ==========

In the hub the three AOI and OAI gates go two to AO (1,723 gates) and one to
OA (895); the AO pair goes one to two terms (1,132) and one to three (591),
which take ``AOI22x1`` and, since ``AOI222`` has no ``x1`` cell,
``AOI221x1``; the OA gate, with no three-term ``x1`` cell, takes
``OAI22x1``. In the partition the five go four to AO (7,129) and one to OA
(925); the four AO gates go three to two terms (5,718) and one to three
(1,411), and the two-term ones two with two products and one with one,
which gives two ``AOI22x1``, an ``AOI21x1`` and an ``AOI221x1``, and the OA
gate takes ``OAI21x1``. The partition's 19 majority gates count under AOI
and OAI above but have no AO or OA shape. A shape counts products and terms,
not the inputs of each product: a fix that needs a wider product forms it
ahead of the spare with a NAND, while the number of products that a spare
sums sets how many levels a fix takes. The AO and OA forms are shared out
first because one does not stand in for the other without an inverter on
every input. The rule was added after C1's first three attempts showed that
no spare of the first mix, chosen without it (``AOI21x1``, ``OAI21x1`` and
``OAI22x1`` in the hub; two ``AOI21x1``, two ``OAI21x1`` and an
``AOI22x1`` in the partition), formed two products in one level (C1, below);
the cells follow from each level's own counts as given here. An
``AOI221x1`` with its ``C`` input left tied serves as a two-product gate, 11
to 20 ps slower than an ``AOI22x1`` at the same load and input slew by the
library's tables. Repair in the routed B1 top and run G used ``BUFx2`` most
(1,642 and 757), then ``BUFx3`` and ``BUFx4``, so each group has a ``BUFx2``
for hold and a ``BUFx4`` for drive. Each group also has one scan flop
(``SDFHx1``, the flop of every register) and one ``TIELOx1``. Spares are RVT,
as most of both levels' logic is, since a metal-only fix cannot swap a
threshold voltage.

============== ============================================= =====================
Level          Group                                         Area
============== ============================================= =====================
Partition      ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,         1.779 um2, 14 cells
               2 ``AOI22x1``, ``AOI221x1``, ``OAI21x1``,
               ``XOR2x1``, 2 ``INVx2``, ``BUFx2``,
               ``BUFx4``, ``SDFHx1``, ``TIELOx1``
Hub            2 ``NAND2x1``, ``NOR2x1``, ``AOI22x1``,       1.691 um2, 14 cells
               ``AOI221x1``, ``OAI22x1``, ``XOR2x1``,
               3 ``INVx2``, ``BUFx2``, ``BUFx4``,
               ``SDFHx1``, ``TIELOx1``
============== ============================================= =====================

The cells that a fix would touch are logic gates and registers, so groups
follow the logic (every standard cell but buffers, inverters, tie cells and
the clock tree). A spare that stands ``d`` um away (Manhattan) from the logic
that a fix changes adds a wire of ``d`` to it and one of ``d`` back. At the
slow corner, with placement parasitics and an ``INVx2`` driving the spare
(``flow/spare_reach.tcl``), that adds:

======== ======== ======== ======== ======== ========
Spare    10 um    20 um    30 um    40 um    60 um
======== ======== ======== ======== ======== ========
NAND2x1  16.6 ps  37.1 ps  58.3 ps  80.6 ps  128.2 ps
AOI21x1  15.7 ps  34.9 ps  54.9 ps  75.7 ps  119.8 ps
AOI22x1  15.8 ps  35.7 ps  56.3 ps  78.0 ps  124.0 ps
AOI221x1 19.7 ps  43.9 ps  68.7 ps  94.3 ps  147.2 ps
XOR2x1   18.7 ps  41.2 ps  63.2 ps  86.0 ps  132.6 ps
INVx2    12.1 ps  27.0 ps  42.9 ps  59.5 ps  95.8 ps
BUFx2    14.7 ps  32.2 ps  49.8 ps  67.6 ps  104.6 ps
======== ======== ======== ======== ======== ========

The reach is 20 um, so that one spare of any type costs at most 43.9 ps
(``AOI221x1``), less than the worst setup slack of either released level
(+46.7 ps in ``top_B1``, +48.5 ps in run G). That bound is tight: the figures
are for a rising edge through the first input, driven by an ``INVx2``, without
the sign-off's 5% derate, which alone takes the ``AOI221x1`` to 46.1 ps, and a
fix driven from an ``x1`` gate pays more. A fix that strings several spares adds the
cost of each, so its own timing decides, as C1's does below. Groups are placed
by covering the logic with squares of 18 um side, whose centres lie within
18 um of every point in them, which leaves 2 um of the reach to legalization.
A group stands at the centre of the square that holds the most logic not yet
reached, until every logic cell is reached that has at least 6 logic cells
(itself included) in the square centred on it. The rest of each level's
groups go to these places by the logic that each one reaches, 4 um apart, so
the share follows the logic density where the reach leaves groups over. The
cells of a group are legalized into free sites with every other cell locked,
so they keep out of the bank and checkpoint keep-outs, the channels and the
regions of the floorplan as the legalizer keeps any cell out of them. Over a
bank column a group can move up to 10 um, and the reach is measured on the
final layout, not at the squares' centres.

The logic regions are the partition's core, where the logic stands beside the
banks, and in the hub the column between the partitions next to it (tables 0
and 3), from the south edge to the north edge, and the east end of the north
strip. The column holds the centre strip around the checkpoint macros, the
port registers under the north pins (requests and predictions), those of the
update bus under the south pins and of the redirects, whose pins lie on the
west edge, in the hub's south-west, and the register interface's logic; the
east end of the north strip holds the register interface's port registers by
its pins. Outside the regions, 338 logic cells of ``top_B1`` stand in the
strips beside the partitions (the lookup and operation registers that the
far partitions' repeater chains carry, and a few gates beside them), up to
about 110 um from a group. Reaching them too would take 46 groups, 4.2% of
the hub's cells, over the 3% bound, so a fix there must take its spares from
the column with spare buffers on the way, and its timing decides.

================================= ================= =================
Share                             Partition         Hub
================================= ================= =================
Groups to reach the logic         29                27
Groups by density                 1                 3
Spare cells                       420               420
Placed standard cells of B1       17,173            14,329
Share                             2.45%             2.93%
Spare area                        53.4 um2          50.7 um2
Utilization                       52.6% to 53.7%    No target
================================= ================= =================

The share lies between 1% and 3% of each level's placed standard cells (taps,
fill and partitions aside). In the partition it is set by the utilization
target of 52% plus or minus 2 points: at the mix's mean area of 0.127 um2 a
cell, 3% (515 cells) would add 1.4 points to run G's 52.6% and leave nothing
to the bound, so the partition takes 2.45%, which leaves 0.3 (53.7% at
``make check-targets-table-c0``). In the hub the reach takes 27 of the 30
groups.

Every input of a group's gates and its flop's ``D``, ``SI`` and ``SE`` are tied
low by the group's ``TIELOx1``, and the outputs are left open. The flop's clock
pin is on the clock leaf net of the nearest functional register, so a fix can
take a register without a change to the clock tree. Leaves that clock a
register at either end of a path between the clocks are left out, so in the
hub 29 spare flops hang on ``clk`` leaves and one on an ``axi_clk`` leaf. Spare flops stay out of
the scan chains, whose lengths stay B1's. A spare flop that a fix takes is not
scanned unless metal joins it to a chain, which changes that chain's length.
Every spare, tie cell and spare flop has a name that begins with ``spare_``
(group ``N``: ``spare_gN_tie``, ``spare_gN_nand2``, ``spare_gN_flop`` and so
on, on the tie net ``spare_gN_lo``), so that every check can find them and one
pattern covers them.

C0 is built by an ECO on the routed databases (``eco/c0.tcl``): run G for the
partition, and ``top_B1`` for the top with C0's partition views. The ECO adds
only spares and their tie cells, and locks every other cell while they are
legalized. It routes the new nets and the clock leaves that gain a spare flop,
and the router may move a neighbouring wire to make room, so B1's cells,
places, clock tree and pins stay as they are, and its wiring but for those
nets. The ECO lists every net routed again and stops when a register's clock
arrival moves by more than 2 ps at either corner. A spare flop takes no clock
leaf that clocks a register at either end of a path between ``clk`` and
``axi_clk`` (665 registers on 46 leaves in ``top_B1``), because its load would
delay that leaf and narrow the clock-alignment window. A new build from synthesis
would re-close both levels and give every path new timing, which a drop-in
part does not need.

C1
~~

C1's RTL is B1's with the patch in ``eco/c1/``, applied after B1's to a copy
under ``build/bpu_c1/src``. The model and bench changes are patches there too,
written from the Interface alone before the RTL patch. The RTL patch changes
the allocation select of ``bpu_update`` at u3 and nothing else, and needs no
register: the target is the lowest enabled table above the provider, from
``TBL_DIS`` (``axi_clk``) and the stored provider and displaced bits, into the
registers of the operations (``clk``), as B1's operation masks are.

The fix is a scripted stage on the routed ``bpu_c0`` database
(``eco/c1.tcl``). In C0 each table's allocation ends in a gate that ANDs the
decode of a misprediction with provider ``p`` (table ``p + 1``'s gate) with
the table's inverted displaced bit, which the register's ``QN`` gives. The fix
feeds that pin ``allocates[p]`` instead: the lowest enabled table above ``p``
exists and its lookup was not displaced. The gate then gives
``chosen_from[p]``, a misprediction with provider ``p`` that allocates
somewhere, and its old output net, with its loads, takes the select's
``allocate[p + 1]``. Given that a target exists, provider ``p``'s target is
table ``j < 5`` when ``j`` is enabled and the tables between are disabled,
and table 5 when the tables between are disabled, so each table's allocation
is an OR of up to five products of a late ``chosen_from`` and an early
enable term, and provider 4's allocation reaches table 5 whole. The select
(``eco/c1_allocate.sv``) is written in the hub's spare types: on each
decode's path an ``AOI22x1`` (or ``AOI221x1``) forms two products and a
``NAND2x1`` or an inverter ends the allocation, so a decode passes two spares;
the enable terms and ``allocates[]`` are formed from ``TBL_DIS`` and the
displaced bits, which stand by u3. Each enable enters through spare buffers of
the fix's own beside its register, 60 um north-east of u3: an ``x4`` buffer,
fed by the register's output, carries it to the gates that form
``allocates[]``, and an ``x2`` buffer fed by the ``x4`` one carries it to the
enable-only terms and the products. The register's output gains one load, and
B1's repeaters, which carry the enables to u3 for C0's logic, keep C0's
loads. The select passes through synthesis to the spare types unchanged (54
cells). Its mapping to free spares is planned as a whole before any wire is
made: a model of each stage (the slow corner's delay tables with the
sign-off's derate, each driver's load of pins and wire, Elmore wire delay, the
input slew) times each candidate mapping from C0's arrivals at the cut to
C0's due times at the allocation nets, and the plan keeps the mapping with the
largest worst margin, then the smallest sum of shortfalls, then the least
wire. The paths from an enable must end 100 ps before their due time, since
the crossing earns no clock reconvergence credit and must keep B1's
clock-alignment window; the decodes' paths may stand 5 ps past it, which flat
timing reads about 7 ps better. The specification's reach table only bounds
the candidates. An ``AOI221x1`` with its ``C`` input left on the tie serves as
an ``AOI22x1``. No gate is replaced; table 4's repeater is passed over and
left with its input tied. The router then wires the fix's nets alone, on M2 to
M6 with the default rules, and the ECO stops if any other net or clock wire
changes or a register's clock arrival moves by more than 2 ps. No cell is
added, removed, moved, resized or swapped in threshold voltage, so timing is
met by the choice of spares, by routing and by the spare buffers.

C1 took five attempts. C0's first mix, with the AOI and OAI forms chosen
without the shape rule above (``AOI21x1``, ``OAI21x1`` and ``OAI22x1`` in the
hub), gave no spare that forms two products in one level, and the select
synthesized to it put four levels of ``x1`` spares on the decodes' paths,
where those paths leave about 155 ps: three attempts on that C0 ended at
-107.5 ps at the sign-off. The revised mix, built into C0 before its release,
took the decodes' paths to two spares, and the fourth attempt missed by
31.4 ps (release 1.3), since it took the enables from B1's repeaters at u3: the
repeater for ``TBL_DIS`` bit 3 drove the fix's seven new loads with a 238 ps
slew, the ``allocates[]`` logic reached the AND gate with the decode, and the
window's late side fell to -46.7 ps. The fifth attempt, with the enables'
own buffers and the planned mapping, meets setup at the sign-off by 17.2 ps
(hold 9.7 ps), flat timing by 5.3 ps, and holds B1's window (66.2 and
32.7 ps); its worst path from an enable has 113.9 ps in the window's timer.
Five crossing registers' clock arrivals move by up to 0.173 ps at the slow
corner, none beyond 0.1 ps at the fast corner (``runs/bpu_c1.rst``).

Checks
~~~~~~

* ``bpu_table_c0`` and ``bpu_c0`` pass their sign-off with the partition's and
  B1's limits, each against its start (run G's and ``top_B1``'s final
  layouts): placement, clock tree, logic, the netlist (every cell's master and
  the drivers of its inputs), pins, pin order and outline, with the spares'
  prefix the only exception.
* ``bpu_c1`` passes its sign-off against C0's final layout, holding the base
  layers (the same cells in the same places, fill included), the clock tree,
  pins, pin order and outline, and its netlist is proved equal to the
  synthesized C1 RTL.
* An own check holds each level's spares to this plan: the share, the mix,
  every logic cell of the regions within 20 um of a spare of each type, the
  ties, and every spare flop clocked from a leaf and outside the chains. It
  lists the cells that stand apart and, after a fix, the spares taken, and
  gives the free spares' reach for the next fix.
* The floorplan and scan check and the scan flush leave out only prefixed
  flops whose ``D``, ``SI`` and ``SE`` are tied, so chain lengths stay B1's.
* The clock-alignment windows of C0 and C1 contain B1's (``axi_clk`` at most
  66.1 ps late and 32.7 ps early), since spare flops hang on leaves of both
  clocks and C1 adds logic from ``TBL_DIS`` into u3.
* Every own check of B1 runs for C0 and C1: targets, clocks with the spare
  sinks, flat timing in both modes at both corners, the scan flush through all
  eight chains, the four-state run and the hand-off models.

Revision D0
-----------

Revision D0 takes power out of the partition at 960 MHz. It is a base-layer
revision and a drop-in part for B1 and C1: C1's function, register map and
timing at the ports cycle for cycle, B1's pins, outline and bumps, and C0's
spares, built from synthesis. Its scan chains are longer (below), which the
chip's test program must take. A trial partition set its targets, which are
locked with the basis, and both levels have been built from D0's RTL to GDS:
the partition (runs/bpu_table_d0.rst) and the top (runs/bpu_d0.rst) each give
SIGNOFF PASS at their first full pass. Figures are on the basis of Power
measurement.

The partition's standard cells draw 5.53 mW of its 24.59 mW, and over 90% of a
register's power is its clock pin, so D0 stops the clock of registers that
hold. The banks' and checkpoint macros' pulses are the function's own and stay.

Items
~~~~~

=============================== ========== ============================================ ===========
Item                            Saving     Reason                                       Taken
=============================== ========== ============================================ ===========
Update queue as a head register 2.05 mW    Entries shifted at every pop, 14 of 40 never Yes
and a ring of 39 gated slots               held an operation
Merge data registers gated      0.56 mW    Written in 0.22 of the cycles at most        Yes
Gated subtrees of the tree      0.77 mW    Follows from the two above                   Yes
Checkpoint valid and displaced  0.35 mW    Each ID written in 0.017 of the cycles       Yes, hub
bits gated per ID               (est.)
Merge set and bank on ``take``  0.12 mW    ``take`` is the arbiter's last output        No
Fill stage on any ``take``      0.04 mW    Same                                         No
Lookup bypass entries           0.13 mW    No hold multiplexer to take the enable from  No
Input registers                 0.03 mW    Enabled in 0.63 and 0.91 of the cycles       No
Bank and checkpoint pulses      none       The function's accesses                      No
Bus toggling                    0.15 mW    Spread over many nets                        No
=============================== ========== ============================================ ===========

Every enable is the hold multiplexer's own select: a slot's write select, a
merge register's fill or merge, and a checkpoint ID's write decode or the core
reset, since ``rst_n`` clears every valid bit. The displaced bits of an ID
share its gate, as the valid bit masks them. A mutant that forces such an
enable on writes the register in cycles in which the RTL holds it, which the
testbench sees, and the mutant check's proof settles one that changes nothing.

Queue
~~~~~

The queue keeps its occupancy register, its near-full flag and its timing at
the ports. The oldest operation stands in a head register, and the others in a
ring of ``UQ_DEPTH - 1`` slots with one-hot read and write pointers. A push into
a non-empty queue writes the slot under the write pointer, and a push into an
empty queue, or with the only operation popped, writes the head. A pop takes
the slot under the read pointer into the head. Each slot is clocked only in the
cycle in which it is written, and its gate's enable comes from registers alone
(the input register's valid bit, the empty flag and the write pointer). The
late ``pop`` now selects the head register's 42 inputs in place of the shift of
1,680 registers. Each slot is a register of its own generate scope, not an
element of an array, so that synthesis infers no memory and the mutant check's
proof can read the slots. The partition has 2,690 registers, 78 more than B1's
(the pointers), in one chain that does not invert, as before.

In the hub each checkpoint ID's valid bit and its five displaced bits stand in
a generate scope of their own behind one gate (``u_ckpt.g_id[i].u_gate``),
enabled by the ID's write decode or the core reset, so the hub has 64 more
gates and 384 gated registers.

Clock gates, scan and the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate is an instance of ``bpu_clock_gate``, which wraps ``ICGx4`` with its
test enable on ``scan_en``. In shift every gate is open, so every register
stays on its chain and the scan flush reaches it, and full scan is kept. The
tree builder sizes each gate by its load (``ICGx1`` to ``ICGx8DC`` in the
partition of run D0_2, most of them SLVT). The locked testbench models only
``ICGx4_ASAP7_75t_R``, so the project's scan flush and four-state run wrap that
model for every other gate of the kit, and the sign-off's gate simulation
takes every gate from Liberty.

A gate and its subtree take about 80 ps at the slow corner. Built as sinks of
one tree, as in the trial, the gates stood a level down and every register was
padded to the gated depth: 144.6 ps mean at sign-off against run G's 120.2 ps,
which the top's hub trees would have to follow. In D0 the 47 gates of register
groups hang on a branch of their own behind one buffer at the clock pin, their
clock pins at about 90 ps, and the register tree is balanced against that
branch (``flow/bpu_table_d0/clock_tree.tcl``). Every register, gated or not,
then stands at 124.5 ps mean at the slow corner, 94.4 ps at the typical and
79.0 ps at the fast corner, with 10.9 ps of skew and the port registers within
5.4 ps of the mean. The top balances its tree to the port registers' mean
behind the clock pin, 115.1 ps with the pin driven at the top's branch slew
(``make table-insertion-d0``).
The bank gates stay sinks of the register tree. The strap ``cfg_untagged``
reaches gated merge registers and is left out of the port registers' rule.

The chain keeps each gate's registers together where the first of them stands
in the chain's order by place, so that it crosses between clocks once a gate;
stitched by place alone, the trial's chain took 1,741 hold buffers, and with
this order 170 (run G: 676). The partition's port registers and the registers
at either end of a path between ``axi_clk`` and ``clk`` (the register
interface, the event and parity counters, the history snapshot) stay
ungated. Spare flops go only on ungated leaves: D0's spare ECO leaves out every
register whose clock passes a gate when it picks a spare flop's leaf, and the
spare check fails on a spare flop behind a gate.

In D0's hub a group reaches all logic within 18 um of its centre, the reach
less legalization's 2 um, and not only the logic in its square, which holds
half of that diamond. With squares alone the cover leaves slivers of the
hub's column just outside a group's square, and each takes a group of its
own, so that the count follows small moves of the placement and can exceed
what 3% of the hub's cells allow (``runs/bpu_d0.rst``). The group still stands at the centre of the square that
holds the most logic not yet reached. The D0 partition and C0 keep the
square of the plan by which their layouts were made. The spare check
measures the reach on the final layout in both levels.

The chains keep their ports and order: the partition's 2,690 registers in one
chain, and the hub's chains B1's 2,833 (chain 6, ``clk``, with each gate's
registers together) and 61 (chain 7, ``axi_clk``). The spare flops stand
outside the chains.

D0's top keeps B1's clock-alignment window (``axi_clk`` at most 66.1 ps late
and 32.7 ps early). Its clock balance and trim take their register means from
ungated registers only, since the gated ones arrive later and would move the
``axi_clk`` tree off the crossing registers, and the partition's insertion for
the top's tree is its port registers' mean. A late ``axi_clk`` takes its
margin from the setup of paths into ``clk`` and the hold of paths into
``axi_clk``, an early one from the other two checks, so the flow repairs each
of the four with an uncertainty of its own, 74 ps for the late side and 41 ps
for the early side by the SDC's own terms; the sign-off constraints keep 8
and 31 ps. A single hold target of 72 ps both ways delayed the paths into
``clk`` until their setup gave only 60.7 ps. The window is checked on the
top's clock-tree database before routing (``check-window-d0-cts``), where it
must contain B1's with 3 ps to spare on each side for the trim after routing,
and again at the end (``check-window-d0``): 86.8 ps late and 52.7 ps early on
the clock tree, 118.2 and 64.3 ps at the end (``top_D0_7``), and no path
behind the late side has less than 66.1 ps (``window-paths-d0``). The top's
registers stand at 289.2 ps mean at the slow corner, under the planned
350 ps. The trunk takes a repeater every 200 um or less, since at 250 um the
shorter row left it one repeater short of B1's. D0's shift constraints, which
its sign-off, its checks and its hand-off read, hold ``scan_en`` at 1 on the
scan flops' ``SE`` pins and not at the port, because a gate whose test enable
is held at 1 passes no edge in the timer. The gates' ``SE`` pins stay free, and
the clock check and the flat timing fail if any register's clock pin has no
arrival in either mode.

Area
~~~~

The drop-in fixes the top's outline, pins, pin order and bumps, not the
partition's, so D0's partition takes an outline derived from its own netlist
by the method of the released one (Floorplan, Outlines). The trial's 2,106 um2
of cells at global route and C0's 51 um2 of spares, at 52%, with the four
banks (2,809 um2) over the released core height of 88.56 um, give a core of
78.57 x 88.56 um (1,455 sites) and a die of 79.434 x 89.64 um (7,120.5 um2).
The banks stay flush with the east and west core edges, and the pin sides are
kept. The first layout on it stands at 49.5% placed and 51.7% at the final
layout (``make check-placed-table-d0``, ``make check-final-table-d0``), inside the floorplan check's 47% to 51% and
52% +/- 2. The outline is fixed at D0's RTL freeze. At the top the six
narrower partitions stand nearer the hub with the released 5.4 um channels,
so the far partitions' results and the folded indexes run 5.9 um shorter for
each partition between them and the hub.

Targets
~~~~~~~

D0 is held to these figures on the basis, each no lower than the trial's
figure plus what the remaining items are estimated to add:

=========================== ============ ========================================= ==========
Figure                      Target       Derivation                                Result
=========================== ============ ========================================= ==========
Partition, ``power_mw``     21.5 mW      Trial 21.23, C0's spares 0.04, and 0.23   21.329 mW
                                         for the spare ECO and a build from the
                                         D0 hub's views
Hub part (top less six      51.0 mW      C1's 50.85; the checkpoint items are not  50.227 mW
partitions)                              counted on
Top, ``power_mw``           180.0 mW     6 x 21.5 + 51.0                           178.200 mW
=========================== ============ ========================================= ==========

In the first pass the queue saves 2.049 mW of the partition, its clock tree
0.708 mW and the merge registers 0.568 mW, and the hub's checkpoint gates
0.434 mW and its clock tree 0.167 mW (``make power-split-d0``).

The basis (run, window, corner, mode, and ``u_table0`` as the partition's
instance) is locked with them. The top counts table 0's figure six times; the
trial's tables draw 21.23, 20.74, 19.46, 19.18, 19.18 and 19.19 mW, so six times
table 0 stands 8.4 mW above their sum, and D0 gives every table's figure
beside its targets.

Checks
~~~~~~

* The C1 testbench, with D0's patches for the response valids and the core
  domain's readys in the model and the bench, passes on D0's RTL and netlists
  cycle for cycle in all twelve runs, ``reset_core``, ``reset_axi`` and
  ``reset_both`` among them. Every run checks both response valids low from
  the first ``axi_clk`` edge that samples ``axi_aresetn`` low, and
  ``req_ready`` and ``upd_ready`` low, with no request or update taken, in
  the cycles that end at ``a + 2`` to ``b + 1`` of a core reset.
  ``reset_axi`` also holds eight register-interface resets across a waiting
  read or write response, and ``reset_core`` eight core resets in a stream
  with a request and an update offered at every edge, on either ``clk``
  phase of an ``axi_clk`` cycle.
* The occupancy proof and the sustained workload run on D0's RTL at
  ``UQ_DEPTH`` 24 and 40 (``make formal-d0``, ``make workload-d0``, commit
  ``4182de3``), since the workload never fills the queue past 26 entries. The
  proof reads the gate cell's model, so each gated register takes its gate's
  enable. Its harness leaves the hub's ``table_disable`` input free in every
  cycle, as the released one does, which covers more than the register can
  do.
* D0's mutants are drawn on the partition and on the top: 27 of 30 and 20 of
  20 in control logic in the partition, with the three survivors that run G's
  draw leaves, and 30 of 30 and 20 of 20 at the top. The draws run in
  ``make signoff`` and ``make release``, not in CI.
* Every own check of C1 runs for D0, and ``enables-table-d0`` and
  ``enables-d0`` fail on a negative enable setup against a gate's own clock
  arrival.

RTL freeze of D0
~~~~~~~~~~~~~~~~

D0's RTL is frozen at commit ``d7861d8``, the last change to
``eco/d0/rtl.patch``, which both levels were placed from, with ``UQ_DEPTH`` 40
and the outlines above. It has passed all twelve testbench runs, coverage
(100% of the partition's lines and branches, 99.72% and 99.65% at the top),
both mutant draws, and the occupancy proof at both accepted depths. A later
change to D0's RTL needs a reason from a sign-off report, a review finding or
a failing test, and is recorded with that reason.

RTL freeze
----------

The RTL is frozen at commit ``f8f6c3f``, the last change to ``rtl/``, with
``UQ_DEPTH`` 40 and the outlines above. It has passed every testbench run
against the reference model, coverage (99.37% of lines, 98.77% of
branches) and the mutant check (29 of 30, and 19 of 20 in control logic),
and both levels have been routed from it. A later change to the RTL needs a
reason from a sign-off report, a review finding or a failing test, and is
recorded with that reason.

The review of the update path after freeze (Design review, findings
16 to 20) changed the RTL in commit ``dc1aa19``, with the outlines kept:

======= ==================================================================
Finding Change
======= ==================================================================
16      Rule 2 applies the head to the fill's result in the same cycle
        (``bpu_table_fill``, ``bpu_table_merge``, ``bpu_table_arbiter``)
17      Displaced bits per ID beside the checkpoint valid bits, and the
        allocation dropped for a displaced lookup (``bpu_ckpt``,
        ``bpu_predict``, ``bpu_update``, ``bpu``)
18      ``UQ_DEPTH + 4`` credits (``bpu_pkg``, ``bpu_credit``)
19      Default way ``set[0] ^ tag[1]`` (``bpu_table_lookup``)
======= ==================================================================

Finding 20 changed the interface only. The partition grew from 14,900 to
15,536 cells at synthesis (partition sign-off, run G) and the hub from 9,420
to 10,953, of which the displaced bits take 1,492.