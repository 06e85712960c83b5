Interface
=========

The block has one core clock domain (``clk``) and one register-interface
domain (``axi_clk``). Every port is sampled or driven at the rising edge of
its clock. A transfer on a valid/ready port takes place at a rising edge at
which both valid and ready are high. Every output is driven from a register, except
``req_ready`` and ``upd_ready``, which are an AND of registers.

Top-level ports
---------------

Fetch request (north edge, ``clk``)

================ === ===== =====================================================
Port             Dir Width Meaning
================ === ===== =====================================================
``req_valid``    in  1     A fetch block is offered
``req_ready``    out 1     The block accepts a fetch block at the next edge
``req_addr``     in  42    Block address (byte address bits 46 to 5)
``req_id``       in  6     Fetch-target ID
``req_wrap``     in  1     Wrap bit of the ID
``req_mask``     in  8     Slot mask from the BTB, bit ``s`` set when slot ``s``
                           holds a conditional branch
================ === ===== =====================================================

Prediction (north edge, ``clk``)

================== === ===== ===================================================
Port               Dir Width Meaning
================== === ===== ===================================================
``pred_valid``     out 1     A prediction is presented for one cycle
``pred_id``        out 6     ID of the predicted block
``pred_wrap``      out 1     Its wrap bit
``pred_dir``       out 8     Predicted direction per slot, 0 for unmasked slots
``pred_taken``     out 1     Some slot is predicted taken
``pred_slot``      out 3     First taken slot, 0 when ``pred_taken`` is low
``pred_count``     out 4     Conditional branches up to and including the first
                             taken slot, or all masked slots when none is taken
``pred_provider``  out 24    Provider table of slot ``s`` in bits ``3s+2:3s``
================== === ===== ===================================================

There is no ``pred_ready``: the fetch unit takes every prediction.

Update (west edge in A0, ``clk``)

================== === ===== ===================================================
Port               Dir Width Meaning
================== === ===== ===================================================
``upd_valid``      in  1     A retired block is offered, in program order
``upd_ready``      out 1     The block accepts an update at the next edge
``upd_addr``       in  42    Block address
``upd_id``         in  6     Fetch-target ID given at prediction
``upd_wrap``       in  1     Wrap bit given at prediction
``upd_dir``        in  8     Resolved direction per slot
``upd_mask``       in  8     Slot mask given at prediction
``upd_provider``   in  24    ``pred_provider`` of the prediction
================== === ===== ===================================================

Redirect (west edge, ``clk``)

============== === ===== =======================================================
Port           Dir Width Meaning
============== === ===== =======================================================
``rdr_valid``  in  1     A redirect is taken at this edge; there is no ready
``rdr_id``     in  6     ID of the redirecting block
``rdr_wrap``   in  1     Its wrap bit
``rdr_slot``   in  3     Slot of the resolved branch
``rdr_dir``    in  1     Corrected direction of that slot
============== === ===== =======================================================

Register interface (east edge, ``axi_clk``)

AXI4-Lite slave with an 8-bit address and 32-bit data: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[7:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[7:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]``, ``axi_rresp[1:0]``. ``axi_awprot``, ``axi_arprot`` and
``axi_wstrb`` are not used: every write is a full-word write.

Clocks, resets and test (east edge)

================= === ===== ====================================================
Port              Dir Width Meaning
================= === ===== ====================================================
``clk``           in  1     Core clock, 960 MHz
``axi_clk``       in  1     Register-interface clock, 480 MHz, rising edges
                            aligned with rising edges of ``clk``
``rst_n``         in  1     Core reset, active low, asynchronous assertion
``axi_aresetn``   in  1     Register-interface reset, active low
``scan_en``       in  1     Scan shift enable, 0 in functional mode
``scan_in``       in  8     Scan chain inputs
``scan_out``      out 8     Scan chain outputs
================= === ===== ====================================================

Chains 0 to 5 run through table partitions 0 to 5, chain 6 through the
top's ``clk`` registers and chain 7 through its ``axi_clk`` registers.
Chains invert, because the scan flop has only an inverted output.

Fetch requests and predictions
------------------------------

A request accepted at edge ``t`` gives its prediction at edge ``t + 6``
(``pred_valid`` high for that cycle), unless a redirect flushes it. Requests
are predicted in acceptance order. ``req_ready`` is low only while the core
domain is in reset, during a table clear, and for the two cycles that follow
a registered redirect. At all other times a request is accepted every cycle.

The slot directions come from provider selection. For slot ``s`` the
provider is the highest-numbered table ``j`` whose lookup hit in slot ``s``,
and the direction is bit 2 of that table's 3-bit counter for the slot. Table
0 normally hits in every slot. When no table hits (table 0's lookup was
displaced by the update queue or saw a parity error, and no tagged table
hit), the provider is 0 and the direction is not taken. ``pred_dir`` is the
direction ANDed with ``req_mask``. When control bit ``PRED_EN`` is 0, every
direction is not taken; providers are reported as selected. In revision B1 a
table whose ``TBL_DIS`` bit is set takes no part in provider selection (Table
disable, below).

``pred_slot`` is the lowest slot set in ``pred_dir``. ``pred_count`` is the
number of mask bits at or below ``pred_slot`` when ``pred_taken`` is high,
else the number of mask bits.

While ``pred_valid`` is low the other ``pred_`` outputs carry no prediction
but are still registered from S5 in every cycle. ``pred_id``, ``pred_wrap``
and the mask behind ``pred_count`` are those of the last request accepted
at least six edges before, flushed or not, and the other fields are formed
as for a prediction from the lookup results that reach S5, which hit in no
slot when no lookup was made. A redirect registered at edge ``t`` stops the
lookup of the request accepted at ``t``, but not of those accepted before it.

History
-------

The global history register (GHR) holds 128 bits, bit 0 the newest. A
predicted block shifts ``pred_count`` bits into it: zeros for the
not-taken branches, then a one when a slot was taken. With ``n`` equal to
``pred_count``, the next history is ``(GHR << n) | pred_taken``.

The history seen by a lookup lags. The lookup of a block accepted at edge
``t`` uses the history after every block whose prediction was presented at
or before edge ``t``, and no other. In a stream of one block per cycle the
five blocks accepted just before it are not in its history.

A redirect that passes its checks (below) replaces the history, and the
history then follows the blocks accepted after the redirect.

Updates
-------

An update is accepted when ``upd_valid`` and ``upd_ready`` are high at an
edge. ``upd_ready`` depends on registers only. It is low while the core domain
is in reset or a table clear runs, in the cycle after a redirect is
registered, and while any table partition has no update-queue credit left.

Every update must arrive before its ID has been given to two later fetch
blocks, that is, within 64 predictions of the next prediction that reuses
its ID. The count includes requests that a redirect flushed, and an update
arrives when it is accepted. Updates arrive in program order and only for
blocks that were predicted and not flushed by a redirect. At most 64 blocks
are accepted and not yet retired, so a redirect never names an ID that has
been given out again since its block was predicted.

An update accepted at edge ``t`` reads its checkpoint in the cycle after
``t``. A redirect registered at ``t`` takes the read port first, and so does
each redirect registered while the update still waits, one cycle each. With
``r`` such redirects (``r`` is 0 or more) the read is made in the cycle after
``t + r``, and the update forms its table operations at edge ``t + 3 + r``.

An update is dropped, and counted in ``UPD_DROP``, when its checkpoint is
not valid, when the stored wrap bit differs from ``upd_wrap``, when its
checkpoint read meets a prediction's write of the same ID in one cycle, or
when control bit ``TRAIN_EN`` is 0. An update that is not dropped trains the
tables:

* The executed slots are the masked slots up to and including the first
  slot that ``upd_mask & upd_dir`` has set, or every masked slot when there
  is none.
* Each executed slot trains its provider table (``upd_provider``): the
  counter steps toward the resolved direction and saturates at 0 and 7, the
  useful field steps up when the counter's direction matched the resolved
  one and down otherwise, saturating at 0 and 3.
* The first executed slot whose resolved direction differs from the stored
  predicted direction is mispredicted. When its provider ``p`` is below 5,
  it allocates in table ``p + 1``, unless the block's lookup in table
  ``p + 1`` was displaced by that table's update queue (counted in
  ``DISPLACED``), in which case nothing is allocated.
* In revision B1 a table whose ``TBL_DIS`` bit is set when the update forms
  its operations gets none: its slots are not trained and nothing is
  allocated in it (Table disable, below).
* In revision C1 the allocation passes over disabled tables to the next
  enabled one, and only that table's lookup decides whether it was
  displaced (Allocation past a disabled table, below).

Each table receives at most one operation per update, carrying the set, way
and tag of the entry that the block's lookup used, the slots to train, the
resolved directions and the allocation slot.

Redirects
---------

A redirect registered at edge ``t`` flushes every prediction not yet
presented: no prediction is presented at edges ``t + 1`` to ``t + 6`` from
requests accepted at or before edge ``t``. ``req_ready`` is low in the
cycles that end at edges ``t + 1`` and ``t + 2``. The redirect reads its
block's checkpoint. It is dropped, and counted in ``RDR_DROP``, when the
checkpoint is not valid or its wrap bit differs from ``rdr_wrap``. Otherwise
the history becomes the checkpoint's history (from before the block's own
outcome) shifted by ``k + 1`` bits, where ``k`` is the number of mask bits
below ``rdr_slot``: ``k`` zeros, then ``rdr_dir``. This holds whether or not
the mask had ``rdr_slot``. The new history is in effect for the request
accepted at edge ``t + 3``. A dropped redirect leaves the history as it was.

Where requests meet on one resource
-----------------------------------

==================================== =========================================
Case                                 Outcome
==================================== =========================================
Update and redirect registered at    The redirect reads the checkpoint first;
one edge                             the update reads it one cycle later. The
                                     result is the same in either order.
Update's checkpoint read and a       The update is dropped and counted.
prediction's write of the same ID
in one cycle
Lookup and queued operation on one   The lookup returns the entry with every
entry                                operation applied before the lookup's
                                     bank cycle, and none after it.
Two operations on one entry          Applied in arrival order.
Redirect to an ID that is written    Cannot occur: the redirect flushes the
in the same cycle                    write.
AXI write and core use of a          The core domain sees the new value from
control bit                          the ``clk`` edge after the write's
                                     ``axi_clk`` edge.
AXI write to a counter and a core    The write wins: the counter reads 0.
event in one cycle
AXI read of a counter                Returns the value at the ``axi_clk`` edge
                                     that registers the read data.
Software clear and traffic           Requests and updates are refused until
                                     the clear ends; checkpoints, valid bits
                                     and history are kept.
Write to ``TBL_DIS`` and a           The prediction presented at edge ``p``
prediction in flight (B1)            uses the value held in the cycle that
                                     ends at ``p - 1``.
Write to ``TBL_DIS`` and an update   The update uses the value held in the
in flight (B1)                       cycle that ends at the edge at which it
                                     forms its operations.
Write to ``TBL_DIS`` and an update   The allocation target and the operations
in flight (C1)                       are chosen from the same value, the one
                                     held in the cycle that ends at the edge
                                     at which the update forms its operations.
``TBL_DIS`` and a software clear or  The clear writes every table, disabled or
core reset (B1)                      not. A core reset leaves ``TBL_DIS``
                                     alone. The ``CTRL`` write that starts a
                                     clear also writes ``TBL_DIS``.
==================================== =========================================

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the register interface.
Either may be asserted at any time and alone. Each is synchronized in its
own domain by two flip-flops, and every register takes a synchronous reset
from the synchronizer (in D0 the two AXI response valids take the pin as
well, below). With ``rst_n`` first sampled low at ``clk`` edge ``a``
and first sampled high at edge ``b``, the core domain is in reset in the
cycles that end at edges ``a + 2`` to ``b + 1``. The top's registers in the
core domain take the reset at those edges, and those of the table partitions
one edge later. In D0 ``req_ready`` and ``upd_ready`` are low in those
cycles, and a transfer accepted at edge ``a + 1`` is lost with the others in
flight. In A0 to C1 both readys are still high in the cycle that ends at
``a + 2``, and a transfer accepted at that edge is lost as well. The
register interface takes ``axi_aresetn`` at ``axi_clk`` edges in the same
way, and its ready outputs are low from the cycle that ends at ``a + 3``. No
transfer is offered to them in the cycle that ends at ``a + 2``, since a
master drives ``ARVALID``, ``AWVALID`` and ``WVALID`` low during reset (AMBA
AXI and ACE Protocol Specification, Reset). In D0, ``axi_bvalid``
and ``axi_rvalid`` are low from the first ``axi_clk`` edge that samples
``axi_aresetn`` low to the end of the reset. In A0 to C1 they fall two
``axi_clk`` edges later, with the rest of the interface, so a response that
is waiting is still presented in the first two ``axi_clk`` cycles of the
reset.

=============== ================== =============================================
Reset           Minimum low time   What it does
=============== ================== =============================================
``rst_n``       8 ``clk`` cycles   Empties the prediction, update and redirect
                                   pipelines, the update queues and merge
                                   registers, clears the history, the valid
                                   bits, the event counters and the parity
                                   logs, and restores every credit. When it
                                   ends, the tables and checkpoints are
                                   cleared (table clear below), then
                                   ``req_ready`` and ``upd_ready`` rise.
``axi_aresetn`` 8 ``clk`` cycles   Ends any register transfer without a
                (4 ``axi_clk``)    response, and restores ``CTRL`` and
                                   ``PINJ`` and the GHR snapshot to their reset
                                   values. Prediction and training go on; in
                                   B1 with every table enabled (Table
                                   disable, below).
=============== ================== =============================================

No port accepts a transfer while the logic behind it is in reset, but for the
two readys of A0 to C1 at edge ``a + 2`` of a core reset (above).
``req_ready`` and ``upd_ready`` stay low until the clear after a core reset
ends, and the AXI ready outputs until the register-interface reset ends. A register
access to a core-domain register (``STATUS`` aside) while the core domain is
in reset completes with ``SLVERR``, reads 0 and has no effect. Inputs in the
first cycle after a reset ends are refused in the same way, since the readys
are low then.

Table clear
-----------

A table clear writes zero to all 1024 entries of every table (256 cycles, the
four banks of a table in parallel). After a core reset it also writes zero to
all 64 checkpoint words. A software clear (``CTRL.CLEAR``) stops requests and
updates, waits until no prediction or update is in flight, discards every
queued operation and merge register, and clears the tables; it leaves the
checkpoints, their valid bits and the history alone. ``req_ready`` and
``upd_ready`` are low for the whole clear.

Registers
---------

Word addresses, 32 bits each. An address with bit 1 or bit 0 set is
unmapped. Writes to a read-only register and to an unmapped address complete
with ``SLVERR`` and have no effect. Reads of an unmapped address return 0 with
``SLVERR``. Bits that the table does not name read 0.

======== ============ ==== ==================================================
Address  Name         Type Fields
======== ============ ==== ==================================================
0x00     CTRL         rw   [0] ``PRED_EN`` (reset 1), [1] ``TRAIN_EN``
                           (reset 1), [2] ``CLEAR``: write 1 to start a
                           table clear, reads 1 while one runs, [3] ``SNAP``:
                           write 1 to copy the GHR into ``GHR0`` to ``GHR3``,
                           reads 0, [8:4] ``TBL_DIS`` (B1, C0 and C1,
                           reset 0): bit ``3 + j`` disables table ``j``. In
                           A0 and B0 bits 8:4 read 0 and writes to them are
                           ignored.
0x04     STATUS       ro   [0] core domain in reset, [1] table clear running,
                           [2] redirect recovery running
0x08     PINJ         rw   [2:0] table, [31] armed. Arming sends the
                           table's partition a request to store inverted
                           parity bits in its next table write, and
                           ``PINJ[31]`` clears when the request is sent
0x10     PERR0        ro   Table 0 parity errors: [31:16] on lookups,
0x14..   PERR1..PERR5      [15:0] on update reads, saturating; tables 1 to 5
                           at 0x14 to 0x24
0x30     PRED_COUNT   rw   Predictions presented
0x34     UPD_COUNT    rw   Updates accepted
0x38     UPD_DROP     rw   Updates dropped
0x3C     RDR_COUNT    rw   Redirects registered
0x40     RDR_DROP     rw   Redirects dropped
0x44     QFULL_CYCLES rw   Cycles in which some partition had no credit
0x48     DISPLACED    rw   Lookups displaced by an update queue, summed
                           over tables
0x50     GHR0         ro   Snapshot bits 31:0
0x54     GHR1         ro   Snapshot bits 63:32
0x58     GHR2         ro   Snapshot bits 95:64
0x5C     GHR3         ro   Snapshot bits 127:96
======== ============ ==== ==================================================

The counters are 32 bits and wrap. Any write to a counter sets it to 0.
``PERRn`` reset to 0 with the core domain. The snapshot resets to 0 with the
register interface. The snapshot is taken at the ``clk`` edge after the
``axi_clk`` edge that writes ``SNAP``, and holds the GHR as registered at
that edge. ``CLEAR`` and ``SNAP`` written while the core domain is in reset
have no effect. A ``CLEAR`` written while a clear runs, the one after a core
reset included, has no effect. A ``PINJ`` table number above 5 sends no
request and leaves ``PINJ[31]`` set.

A read takes its data as it stands in the ``clk`` cycle that ends at the
``axi_clk`` edge that takes its address. ``STATUS[0]`` is set in the cycles
in which the core domain is in reset (Resets). ``STATUS[1]`` and ``CTRL[2]``
are set from the cycle that ends at ``w + 2`` for a ``CLEAR`` written at
``axi_clk`` edge ``w``, and from the cycle that ends at ``a + 3`` for a core
reset (Resets). They clear at the edge at which ``req_ready`` rises after a
``CLEAR``, or would rise if a redirect did not hold it low, and one edge
earlier after a core reset. ``STATUS[2]`` is set in the cycles that end at ``t + 1``
to ``t + 3`` after a redirect registered at ``t``.

Each counter takes its event from a register in the core domain and counts
it at the next edge: a prediction one edge after it is presented, an update
two edges after it is accepted, and one edge later for each redirect
registered while it waits for the checkpoint read port (a redirect
registered at the update's own edge ``t`` and another at ``t + 1`` delay
the count from ``t + 2`` to ``t + 4``), a dropped update two edges after it is counted as accepted, a
redirect at ``t + 1``, a dropped redirect at ``t + 3``, and a cycle in which
some partition had no credit at the edge that ends it. Displaced lookups
and parity errors count two edges after the partition registers them. A
counter write takes effect at the ``clk`` edge after the write's
``axi_clk`` edge.

Register transfers are handled one at a time. A write takes its address
and data once both have been offered, and answers one cycle later; a read
answers one cycle after its address. ``axi_awready`` and ``axi_wready`` rise
together, for one cycle, when both valids are high and no response is
waiting.

Table disable (revision B1)
---------------------------

Revision B1 adds ``TBL_DIS``, ``CTRL[8:4]``, so that software can switch off a
tagged table that misbehaves. Bit ``3 + j`` belongs to table ``j`` (1 to 5).
Table 0, the untagged base, has no bit. The bits reset to 0 with the register
interface, read back as written, and are written by every write to ``CTRL``
together with ``PRED_EN`` and ``TRAIN_EN``, including a write that sets
``CLEAR`` or ``SNAP``, so software that starts a clear or a snapshot must
write the current bits with it. A core reset leaves them alone.

A disabled table provides no prediction and gets no new operation. Its lookups
are still made, with the same rules for displacement by the update queue
and for parity errors, which ``DISPLACED`` and ``PERRn`` count as before, but
provider selection treats every slot of the table as a miss. When no enabled
table hits a slot, its provider is 0 and its direction not taken. Updates
form no operation for a disabled table, neither training nor allocation, and
the table's queue credit comes back as for any table without an operation,
so a disabled table never holds ``upd_ready`` low. Such an update is not
dropped, and ``UPD_DROP`` does not count it. Operations formed before the
table was disabled are applied in order. Entries are not cleared, so
re-enabling a table brings back its entries as they stand. Throughput stays
one block per cycle and the latency six cycles with any set of tables
disabled.

In B1 and C0 allocation keeps its rule: a slot mispredicted with provider
``p`` allocates in table ``p + 1`` only. When table ``p + 1`` is disabled nothing is
allocated, and no other table takes the entry. With table ``j`` disabled,
a slot whose provider is below ``j`` can no longer move above ``j``. Tables
above ``j`` keep their entries, still provide and train, and a slot
mispredicted with a provider above ``j`` allocates as usual.

A write to ``CTRL`` takes effect in the core domain at the ``clk`` edge after
the ``axi_clk`` edge of the write, as for the other control bits. With that
``axi_clk`` edge at ``w``, the core domain holds the new value in the cycle
that ends at edge ``w + 1`` and in the cycles after it.

================================ ===============================================
Request                          Value of ``TBL_DIS`` that it uses
================================ ===============================================
Prediction presented at edge     The value held in the cycle that ends at
``p`` (request accepted at       ``p - 1``, when provider selection (S5) is
``p - 6``)                       registered. Predictions presented at
                                 ``w + 2`` and later use the new value.
Update accepted at edge ``t``    The value held in the cycle that ends at
with ``r`` redirects delaying    ``t + 3 + r``, when its operations are
its checkpoint read (Updates)    formed. Updates with
                                 ``t + 3 + r >= w + 1`` use the new value.
================================ ===============================================

The lookup of a block is made whatever ``TBL_DIS`` holds, so the way that it
stores for each table in the checkpoint is always chosen from a read of the
set, or marked displaced. A block looked up while table ``j`` was disabled
and updated after ``j`` is enabled again may therefore allocate in ``j`` by
the usual rule: when it mispredicts with provider ``j - 1``, its lookup in
``j`` was not displaced, and ``j`` is enabled when the update forms its
operations. Such a block never has ``j`` as a provider, because its
prediction ignored ``j``.

A register-interface reset alone sets ``TBL_DIS`` to 0, with ``PRED_EN`` and
``TRAIN_EN`` at 1, at ``axi_clk`` edge ``a + 2``, where ``a`` is the first
``axi_clk`` edge at which ``axi_aresetn`` is sampled low. That edge takes the
place of ``w`` above, so every table is enabled in the core domain from the
next ``clk`` edge, while prediction and training go on. Software must write
``TBL_DIS`` again once the reset has ended.

Allocation past a disabled table (revision C1)
----------------------------------------------

Revisions C0 and C1 are drop-in parts for B1. C0 has B1's function exactly.
C1 changes one rule, the choice of the table in which a misprediction
allocates, and everything else, ``TBL_DIS`` included, is as in B1.

In C1 the first mispredicted executed slot, with provider ``p`` (0 when the
base provided or no table hit), allocates in table ``q``, the lowest-numbered
table above ``p`` whose ``TBL_DIS`` bit is clear. Nothing is allocated when
the block's lookup in table ``q`` was displaced by that table's update queue,
or when every table above ``p`` is disabled, which includes ``p`` equal
to 5; a provider field of 6 or 7 allocates nothing either. Only the lookup in
``q`` decides: a displaced lookup in a disabled table that was passed over
does not stop the allocation. Whether table ``p`` itself is disabled does not
matter. With no table disabled,
``q`` is ``p + 1`` and C1 allocates exactly as B1 does.

The ``TBL_DIS`` value that chooses ``q`` is the one that the update uses for
its operations (Table disable, above), held in the cycle that ends at the
edge ``t + 3 + r`` at which the operations are formed, so ``q`` is never a
disabled table. The allocation is made in the set and way that the block's
lookup in ``q`` used, with the tag formed for ``q``, as for any allocation,
and takes the same single operation for ``q`` that carries the training of
any executed slot whose provider is ``q``.

================================== =============================================
``p``, ``TBL_DIS`` at the update   Outcome in C1
================================== =============================================
Table ``p + 1`` enabled            Allocates in ``p + 1`` unless its lookup was
                                   displaced, as in B1
``p + 1`` disabled, ``p + 2``      Allocates in ``p + 2`` unless its lookup was
enabled                            displaced. A displaced lookup in ``p + 1``
                                   does not matter
``p + 1`` to ``q - 1`` disabled,   Allocates in ``q`` unless the lookup in ``q``
``q`` enabled                      was displaced
Every table above ``p`` disabled,  Nothing is allocated
or ``p`` is 5
``TBL_DIS`` written while the      The value at the forming edge decides:
update waits                       updates with ``t + 3 + r`` at or after
                                   ``w + 1`` use the new value (Table disable,
                                   above)
================================== =============================================

A block whose short history mispredicts with tables 1 to 4 disabled
allocates in table 5, whose index and tag fold all 128 bits of history. Such
entries are found again only when the whole long history repeats, so C1
trades allocations that B1 drops for entries that are less often reused.

Table partition ports
---------------------

These are the ports of ``bpu_table``, which the top joins to its own logic.
Every output is registered.

=================== === ===== ================================================
Port                Dir Width Meaning
=================== === ===== ================================================
``clk``             in  1     Core clock
``rst_n``           in  1     Synchronized core reset, synchronous
``cfg_untagged``    in  1     Strap: no tag compare (table 0)
``lk_valid``        in  1     Lookup
``lk_set``          in  9     Set
``lk_tag``          in  12    Tag; bit 0 selects the way when untagged
``res_hit``         out 8     Per-slot hit, two edges after the lookup
``res_ctr``         out 24    Per-slot counter of the hitting way
``res_way``         out 1     Way that matched, else the suggested victim
``res_perr``        out 1     A way read by the lookup had a parity error
``res_displaced``   out 1     The lookup was displaced by the update queue
``res_ready``       out 1     Out of reset and not clearing
``uq_valid``        in  1     Update operation
``uq_set``          in  9     Set
``uq_way``          in  1     Way
``uq_tag``          in  12    Tag
``uq_train``        in  8     Slots to train
``uq_dir``          in  8     Resolved directions
``uq_alloc``        in  1     Allocate
``uq_alloc_slot``   in  3     Slot to allocate
``uq_clear``        in  1     Start a software clear
``uq_perr_inject``  in  1     The next table write stores inverted parity
``uq_credit``       out 1     One operation left the queue
``uq_perr``         out 1     An update read had a parity error
``scan_en``         in  1     Scan shift enable
``scan_in``         in  1     Scan chain input
``scan_out``        out 1     Scan chain output
=================== === ===== ================================================
