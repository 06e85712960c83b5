Bench: clear trials and the dirty-register lists
================================================

The partition checker of the project's own bench build (``tb/bpu_tb_checks.sv``,
bound in by ``make bench``) records, at every table clear, which merge
registers of each partition are dirty, both from the reference model
(``clear_dirty_sets`` and ``clear_dirty_tags``) and from the partition
(``partition_clear_dirty``). The clear trials of table 5 in the ``review2``
run read these lists. They compare the two counts, look up every dirty
register's set after the clear, probe each dirty tag, and expect no hit, no
provider and an all-zero table. The lists are arrays of queues, a form that
Verilator was seen to mishandle, so the check was tried on a design with the
fault that it exists for.

Verilator 5.046 and arrays of queues
------------------------------------

A small test shows the fault. A method call on ``q[k]`` with a variable
index works on a temporary queue that is then copied into the element, so
two pushes in a row leave only the second, and a loop over the elements
carries one element's entries into the next::

   D q0 '{'h0} q1 '{'h0, 'h1} q2 '{'h0, 'h1, 'h2}
   E q0 '{'h0, 'h1} q1 '{'h0, 'h1, 'ha, 'hb} q2 '{'h0, 'h1, 'ha, 'hb, 'h14, 'h15}

In the bench the partition's list is emptied on every call, so it comes out
right. The model's lists of table ``n`` collect the dirty registers of
tables 0 to ``n``. That does no harm in ``review2``, where only table 5 is
dirty at each clear, as a copy of the bench that prints the lists shows::

   PROBE clear table 4 model_dirty 0 sets '{} tags '{}
   PROBE clear table 5 model_dirty 7 sets '{'h117, 'h178, 'h163, 'h16c, 'h17b, 'h16f, 'h114} ...
   PROBE trial 0 model sets '{'h117, ...} partition sets '{'h117, ...}

Should another table be dirty at a clear, the count comparison would fail on
a correct design. It would not pass a faulty one. The frozen bench is left as
release 1.0 has it, and this stays a listed weakness.

The planted fault
-----------------

``tests/faults/clear_leaves_dirty.patch`` makes a clear empty the merge
registers but leave their dirty flags set, so that a register still dirty
when the zero writes begin writes its entry over a cleared row. With it the
``review2`` run fails at the trial with nothing queued (threshold 3)::

   FIGURE table5_clear0_dirty_registers 7
   FIGURE table5_clear3_queued 0
   FIGURE table5_clear3_dirty_registers 5
   BENCH FAIL test=review2 cycle=10804 time=11258000: a lookup of table 5 hit slots 0x01 after the clear

At threshold 0 the 24 queued operations give the dirty registers time to
write back before the zero writes, so that trial passes on the fault. A
second fault, a clear that does not empty the registers at all, is caught
earlier by the output comparison with the model (``pred_provider expected
0x1 got 0x0``). The clean design passes all twelve runs of ``make bench``.

The first fault is a ``[[fault]]`` of ``signoff/bpu.toml``, so the sign-off
plants it in a copy of the project at every full run and expects the message
``a lookup of table 5 hit slots``. ``signoff run signoff/bpu.toml --only
faults`` passed it in 158 s with the bench already built and 230 s without.
The catch rests on the one trial at threshold 3, and a change to the
stimulus of ``review2`` could lose it.
