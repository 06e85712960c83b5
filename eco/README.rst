ECO revisions
=============

Revision B0 is the A0 design with the B0 port budgets and the update bus on
the south edge. It is made by an ECO on the routed A0 top and shares A0's
netlist, clock trees and partitions. The specification's section on revision
B0 gives the plan and its budget. The frozen RTL, its testbench and the A0
scripts stay as they are, so make rebuilds A0 unchanged, and B0 needs no RTL
or test change.

Revision B1 adds the table disable bits (``TBL_DIS``, the Interface
document's section on table disable) by a functional ECO on the routed B0
top. Its RTL and test changes are patches in ``b1/``, which make applies to a
copy under ``build/bpu_b1/src``.

Revision C0 is B1 with spare cells, added by an ECO on the routed partition
of run G and on the routed B1 top (the specification's section Revisions C0
and C1). Revision C1 is a metal-only fix on the routed C0 top that lets an
allocation pass over disabled tables. Its RTL and test changes are patches in
``c1/``, which make applies after B1's to a copy under ``build/bpu_c1/src``.

Files
-----

================= ==============================================================
File              Contents
================= ==============================================================
``b0.tcl``        The ECO, run by the router on the routed A0 top
``b0_timing.tcl`` Worst port paths of a layout against the B0 budgets, one
                  corner a session
``b1.tcl``        The B1 ECO, run by the router on the routed B0 top
``b1_timing.tcl`` Worst paths into the registers that B1 changes, and through
                  each cell that it adds, one corner a session
``b1/*.patch``    B1's changes to the RTL and the testbench
``c0.tcl``        The spare ECO, run by the router on run G's partition and on
                  the routed B1 top
``spares.tcl``    C0's spare ECO for later levels (D0), run on the routed partition
                  and top: no spare flop beside a clock gate or on a leaf behind
                  one, at most two on a leaf, and as many groups as 3% of the
                  level's cells allow; ``c0.tcl`` stays as released
``c1.tcl``        The C1 fix, run by the router on the routed C0 top
``c1_allocate.*`` C1's allocation select on the fix's cut and its timing, which
                  synthesis maps to the spare types
``c1/*.patch``    C1's changes to the RTL, the model and the testbench
``d0/*.patch``    D0's changes over C1's: the clock gates and the AXI response
                  valids' reset in the RTL, the valids in the model, and the
                  register-interface reset trials in the testbench
================= ==============================================================

The constraints of B0 are ``constraints/bpu_func_b0.sdc`` and
``constraints/bpu_shift_b0.sdc``, which B1 uses as well. The sign-off
configurations are ``signoff/bpu_b0.toml`` and ``signoff/bpu_b1.toml``. The commands that call the router and the
equivalence checker are in ``tools/``.

Building
--------

======================= ========================================================
Target                  Result
======================= ========================================================
``make eco-b0``         ``build/bpu_b0/orfs/results/asap7/bpu/base/5_route.odb``
                        from the A0 top's ``6_final.odb``, with a log of each
                        update net's repeaters and the change count
``make final-b0``       The same folder's ``6_final`` database, DEF, netlist,
                        SPEF and merged GDS, by the flow's own last steps
``make equiv-b0``       B0's netlist proved equal to the A0 layout's netlist and
                        to A0's synthesized netlist
``make timing-b0``      Request, prediction and update paths of A0 and B0 at the
                        slow and fast corners, from each sign-off run's
                        parasitics
``make eco-b1``         ``build/bpu_b1/orfs/results/asap7/bpu/base/5_route.odb``
                        from B0's ``6_final.odb``, with a line for each added
                        cell and the change count
``make final-b1``       B1's ``6_final`` database, DEF, netlist, SPEF and GDS
``make equiv-b1``       B1's netlist proved equal to the synthesized B1 RTL
``make timing-b1``      The paths that B1 changes in B0 and B1, and each added
                        cell's worst paths, from each sign-off run's parasitics
``make eco-checks-b1``  B1's clock trees and cells against B0's, with the
                        ``TBL_DIS`` registers as the only new clock sinks
======================= ========================================================

``make eco-b1`` runs the ECO again only when the content of the B0 database,
the script or the constraints changes.

``make eco-b0`` needs the routed A0 top and the partition's views, which
``make final-top`` leaves in the build folder. The sign-off of B0 is
``signoff run signoff/bpu_b0.toml``. It reads A0's partition sign-off
(``build/signoff/bpu_table/report.json``) and, for ``make timing-b0``, A0's
top sign-off must have run too.

The ECO
-------

The script reads the routed A0 top, extracts its wires and reads the B0
constraints. For each update port it finds the buffers between the port and
the logic, and decides from the A0 hold timing, over both modes at the fast
corner, how long a tail of that chain to keep in place. It then removes the
fill, moves the update pins, removes the other repeaters with their wires,
puts a buffer at each update input pin, so that the long wire to the tail
is driven inside the block and the timing model's port arcs match the
layout, and routes the changed nets again on M2 to M5. Setup and hold are repaired
only where an update path misses, with every A0 cell locked and every net
and cell outside the update nets held. The script stops if more than 3% of
the top's cells (rounded down) have changed, if a pin leaves the middle
third, or if a clock net was routed again. It fills the rows again and
writes ``5_route.odb`` with its SDC. The flow's final steps take it from
there, as they do for A0.

The ECO on the rebuilt A0 (run ``top_14``) takes under a minute, and the
final steps about 15 seconds, with four threads.

The B1 ECO
----------

The script reads the routed B0 top and finds the cells that the new register
joins by query: ``PRED_EN``'s register gives the clock leaf, the scan enable
net and the place in chain 7, and the nets that write, reset and read
``CTRL`` are found in the D cones of ``PRED_EN`` and of read data bit 0 by
evaluating each candidate's Liberty functions over all values of its inputs.
It adds the five ``TBL_DIS`` registers next to ``PRED_EN`` on its clock leaf
and chain, an inverter at each of the write data pins 4 to 8, an AND gate on
every repeater net that brings a hit of tables 1 to 5 to the provider logic,
an AND gate at the D pin of each table's ``uq_valid_q`` register, and the read
path into read data bits 4 to 8. Only the new cells are legalized, every B0
cell is locked, and the repairs may change only the new and touched nets. The
script routes the touched nets again and stops if a clock net other than the
register's leaf was routed again, if the wiring has a fault, or if more than
1% of the top's cells have changed.

The ECO takes about 10 seconds, and the final steps about 12, with four
threads.

The C0 ECO
----------

The script reads a routed level, counts its logic cells in the logic regions
(``flow/spare_regions.tcl``) and places groups of spares by covering that
logic with 18 um squares, then the rest of the level's groups by the logic
that each place reaches. It creates each group's gates, scan flop and
``TIELOx1`` with names that begin with ``spare_``, ties every input to the
group's tie net, and legalizes them with every other cell locked. Each spare
flop takes the clock leaf of the nearest functional register that no path
between ``clk`` and ``axi_clk`` starts or ends at. The script routes the new
nets and those leaves, lists every other net that the router moved, and stops
if a start cell changed or a register's clock arrival moved by more than
2 ps. ``make eco-table-c0`` and ``make eco-c0`` run it on the partition and
the top, ``make final-table-c0``, ``views-table-c0`` and ``final-c0`` finish
them, and ``make check-spares-table-c0`` and ``check-spares-c0`` hold them to
the plan. Each takes under a minute with eight threads.

The C1 fix
----------

The script reads the routed C0 top and times it with C0's parasitics and the
sign-off's derates. For each tagged table it finds the gate that ANDs the
provider's decode with the table's inverted displaced bit, feeds that pin the
select's ``allocates[p]``, and moves the gate's old output net, with its loads,
onto the select's ``allocate[]``. Each table's enable is taken at its
register's output, which feeds the select's own ``x4`` buffer there. The
select (``c1_allocate.sv``, written in the hub's spare types, 54 cells) passes
synthesis to those types unchanged (``make patch-c1``). The mapping to free
spares is planned before any wire is made: a stage model times each candidate
from C0's arrivals at the cut to C0's due times, and the plan moves and swaps
gates while the worst margin grows, then the sum of shortfalls shrinks, then
the wire; it prints each stage's modelled load, slew, delay and arrival. An
``AOI221x1`` with ``C`` left tied serves as an ``AOI22x1``, and the spare's
inputs leave the tie net for the select's nets. A repeater that carried an old
allocation alone is passed over and left with its input tied. The touched nets
are routed again on M2 to M6, with the registers' outputs and other nets that
only gain a branch keeping their wires; the session times the result with the
sign-off's derates, lists the nets routed again, compares every register's
clock arrival with C0's (listing crossing registers that move by more than
0.1 ps), and stops if any cell was added, moved or resized, if any other net
or clock wire changed, or if a clock arrival moved by more than 2 ps.
``make eco-c1`` and ``make final-c1`` build it, ``make synth-c1`` synthesizes
the C1 RTL that the sign-off proves it against, ``make check-spares-c1`` lists
the spares taken and the reach of those left, and ``make window-paths-c1``
lists the paths behind the clock-alignment window. The fix takes about half a
minute with four threads.

The spare ECO of D0
-------------------

``spares.tcl`` is ``c0.tcl`` with four rules added, for levels after C0.
``c0.tcl`` stays as released, since releases 1.3 and 1.4 hold it to their
checksums. ``make spares-table-d0`` runs it on the routed D0 partition and
``make eco-d0`` on the routed D0 top. The rules, each from a fault that D0's
partition showed (``runs/bpu_table_d0.rst``, Spares) or from the plan's bound:

================================= ==============================================
Rule                              Reason
================================= ==============================================
No spare flop takes the leaf of a Clock gates are sequential cells, so the first
clock gate                        run hung spare flops beside gates, on nets high
                                  in the tree, and the sign-off read 54 ps of
                                  clock skew
No spare flop takes a leaf behind A leaf behind a gate is clocked only while the
a clock gate                      gate is open, so its spare flop could not take
                                  a fix that needs the clock in every cycle, and
                                  the spare check fails on one
At most two spare flops on a leaf With the gated leaves left out, the queue
                                  area's spares all found one ungated leaf, and
                                  six spare flops there moved its registers by
                                  2.65 ps, over the 2 ps at which the ECO stops
As many groups as 3% of the       C0's 30 groups of 14 cells are 3.40% of D0's
level's standard cells allow, at  12,346 partition cells, since the ring removed
most C0's 30                      logic, and 420 of the 13,981 cells of
                                  ``top_D0_3``, just over the plan's 3%
================================= ==============================================

The script prints the count it takes (``spare groups within 3% of N standard
cells``) and writes its DRC report as ``eco_spares_drc.rpt`` in place of
``eco_c0_drc.rpt``. Everything else is C0's. D0_2 takes 26 groups (364 cells,
2.95%) and ``top_D0_6`` 30 (420 cells, 2.97% of 14,132), and no register's
clock arrival moves by more than 0.897 ps in the partition and 0.506 ps at the
top (``runs/bpu_table_d0.rst``, ``runs/bpu_d0.rst``).
