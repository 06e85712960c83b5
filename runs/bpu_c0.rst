Runs C0_B and top_C0_B: spare cells in the partition and the hub
=================================================================

Run C0_B applies ``eco/c0.tcl`` to the routed partition of run G, and run
``top_C0_B`` applies it to the routed B1 top (``top_B1``) with C0_B's partition
views, as the specification's section Revisions C0 and C1 plans them. They
take the revised mix, in which each group's AOI and OAI gates follow the
shapes of the level's synthesized gates; the first C0 (runs C0_A and
``top_C0``, commit ``744e9c7``), with the first mix, was signed off and then
replaced before release, after C1's first three attempts showed that none of
its spares formed two products in one level (``runs/bpu_c1.rst``). Each run
adds spare gates, their tie cells and spare flops, locks every start cell
while they are legalized, and routes the new nets and the clock leaves that
gain a spare flop. The figures below come from the ECO logs, ``make
check-spares-table-c0``, ``make check-spares-c0``, the own checks of both
levels and the sign-off of ``bpu_table_c0`` and ``bpu_c0`` with ``--record``
(``make record RECORD_LEVELS='bpu_table_c0 bpu_c0 bpu_c1'``), in the build
that started from the clean release 1.2 build of ``22e38e3``.

Spares
------

The groups stand where 18 um squares hold the most logic not yet reached,
until every logic cell of the regions with at least 6 logic cells around it is
reached; the remaining groups go to the places that reach the most logic.
From the ECO logs::

   C0_B      spare plan: 12402 logic cells in the logic regions, 0 outside; 29 groups reach all but 0, which have under 6 logic cells in a square of 18 um
   C0_B      spares: 30 groups, 420 cells, 2.45% of 17173 standard cells, 53.4 um2, 0.1271 um2 a cell on average
   C0_B      spares by type: TIELOx1 30, NAND2x1 30, NOR2x1 30, AOI21x1 30, AOI22x1 60, AOI221x1 30, OAI21x1 30, XOR2x1 30, INVx2 60, BUFx2 30, BUFx4 30, SDFHx1 30
   top_C0_B  spare plan: 8194 logic cells in the logic regions, 338 outside; 27 groups reach all but 6, which have under 6 logic cells in a square of 18 um
   top_C0_B  spares: 30 groups, 420 cells, 2.93% of 14329 standard cells, 50.7 um2, 0.1208 um2 a cell on average
   top_C0_B  spares by type: TIELOx1 30, NAND2x1 60, NOR2x1 30, AOI22x1 30, AOI221x1 30, OAI22x1 30, XOR2x1 30, INVx2 90, BUFx2 30, BUFx4 30, SDFHx1 30

================================== ===================== =====================
Figure                             Partition (C0_B)      Hub (``top_C0_B``)
================================== ===================== =====================
Groups to reach the logic, extra   29, 1                 27, 3
Spare cells, share                 420, 2.45%            420, 2.93%
Spare area                         53.4 um2              50.7 um2
Worst distance from a logic cell   17.1 um               18.6 um
to a spare of each type
Logic cells apart, outside         0, 0                  6, 338
Spare flops by clock               30 ``clk``            29 ``clk``, 1 ``axi_clk``
Clock leaves with spare flops      23                    18
================================== ===================== =====================

In the hub the groups fall into every region of the plan: 21 in the centre
strip around the checkpoint macros and the register interface's logic at the
hub's east side, three in the north strip over the hub (request and
prediction registers, ``spare_g8``, ``g16``, ``g27``), three in the south strip
(update and credit registers, ``spare_g19``, ``g21``, ``g23``), two by the update
and redirect registers of the hub's south-west (``spare_g11``, ``g17``) and one
by the register interface's pins at the east end of the north strip
(``spare_g26`` at x = 592 um). The six cells apart are
``u_events.inject_q[3]``, ``[4]``, ``update_perr_q[5]`` and three gates,
each with 3 or fewer logic cells around it. The 338 cells outside the regions
are the lookup and operation registers in the strips beside the far
partitions and the gates beside them.

Spare flops take no leaf of a register at either end of a path between the
clocks: 665 such registers stand on 46 leaves of ``top_B1``, so the hub's
spare flops hang on the other 18 leaves, of which one is an ``axi_clk`` leaf
with no crossing register. In the first C0 top two of them,
``spare_g12_flop`` and ``spare_g20_flop``, sat on a branch above the leaves
where functional registers hang too, and saw the clock at 232 ps at the slow
corner against about 300 ps at the leaves. The groups and their flops' leaves
follow from the same rule and the same logic in ``top_C0_B``, whose earliest
register arrival is the same 229.8 ps (``make check-clocks-c0``); a fix that
takes one of those flops must time it with that early clock.

.. image:: bpu_table_c0.png
   :alt: Partition C0_B, spares in red between the bank columns

.. image:: bpu_c0.png
   :alt: The hub of top_C0_B, spares in red around the checkpoint macros

The pictures (``make pictures-c``) mark every spare in red: in the partition
between the two bank columns, in the hub around the checkpoint macros and in
both strips over the hub.

What the ECO changed
--------------------

Sign-off compares each layout with its start (run G's and ``top_B1``'s final
DEFs) and allows changes only to cells named ``spare_``:

================================ ================== ==================
``[frozen]`` figure              ``bpu_table_c0``   ``bpu_c0``
================================ ================== ==================
Cells added                      420                420
Cells removed, resized, moved    0, 0, 0            0, 0, 0
Nets routed again                118                75
Placement, clock tree, logic,    0 changes each     0 changes each
netlist, pins, pin order,
outline
================================ ================== ==================

The ECO's own count of wires that changed::

   C0_B      nets routed again: 30 new, 23 clock leaves with spare flops, 0 other clock nets (), 65 other nets (_00219_, _00246_, ...)
   C0_B      clock arrivals against the start: 1950 of 5232 moved by over 0.05 ps, the most 0.563 ps at u_queue.entry[26][14]$_DFFE_PP_/CLK at slow
   top_C0_B  nets routed again: 30 new, 18 clock leaves with spare flops, 1 other clock nets (clknet_leaf_52_clk_registers), 26 other nets (_00319_, ...)
   top_C0_B  clock arrivals against the start: 3830 of 5808 moved by over 0.05 ps, the most 1.126 ps at u_predict.block_q[175]$_SDFF_PP0_/CLK at slow

The router moved one clock leaf of the hub that gained no sink to make room
for a tie net; no register's arrival moved by more than 1.13 ps, under the
ECO's bound of 2 ps.

Against B1
----------

================================ ============ ============ ============ ============
Figure                           Run G        C0_B         ``top_B1``   ``top_C0_B``
================================ ============ ============ ============ ============
Setup, slow corner               +48.5 ps     +48.3 ps     +46.7 ps     +47.0 ps
Hold, fast corner                +18.0 ps     +18.0 ps     +10.9 ps     +9.7 ps
Placed standard cells            17,173       17,593       14,329       14,749
Utilization                      52.6%        53.7%
SLVT share                       1.6%         1.5%         3.6%         3.5%
Static IR drop                   0.31%        0.33%        1.35%        1.35%
Power, workload, typical corner  24.59 mW     24.12 mW     199.3 mW     196.5 mW
Flat timing, setup and hold                                +46.2, +11.1 +47.5, +9.5
Clock-alignment window                                     66.1 / 32.7  66.1 / 32.7
Scan chains                      2,612        2,612        B1's         B1's
================================ ============ ============ ============ ============

The partition's power comes from the instance that its bench watches, which
is ``u_table1`` for ``bpu_table_c0`` and ``u_table0`` for run G, so the two
figures differ by the tables' activity and not by the spares; both tops take
their partition's figure for all six copies, and ``top_C0_B``'s 2.8 mW less than
``top_B1`` is that difference six times. Measured on ``u_table0`` as run G was
(``make power-table0-c0``, the C0 configuration with the released design file,
``--only power``), C0_B draws 24.63 mW, 0.04 mW more than run G, for the
spares' leakage and their clock pins.

The top's worst hold moved from +10.9 to +9.7 ps at the fast corner, on a
scan link in the update pipeline (``u_update.u2_q[73]`` to ``u1_q[35]``'s
``SI``), since the clock arrivals moved by up to 1.13 ps with the spare flops'
load and the one moved leaf wire. It is met, as is flat timing's +9.5 ps.
Setup is within 0.3 ps of B1's on both levels (``req_valid`` to
``u_predict.s0_addr_q[19]`` at the top, +47.0 ps).

Checks
------

Both levels pass their own checks (``make check-final-table-c0``,
``check-targets-table-c0``, ``check-targets-c0``, ``check-clocks-table-c0``,
``check-clocks-c0``, ``flat-timing-c0``, ``scan-flush-table-c0``,
``scan-flush-c0``, ``xcheck-c0``, ``check-spares-table-c0``,
``check-spares-c0``, ``check-window-c0``)::

   utilization  53.7 %                                   52 +/- 2 points at the final layout                      PASS
   floorplan    0 findings, 30 spare flops left out      bank keep-outs and orientation, scan chain               PASS
   scan flush: 210 spare flops left out
   scan flush: chain 6 passes, 2833 flops, inverting
   scan flush: chain 7 passes, 61 flops, inverting
   window of bpu_c0: axi_clk at most 66.1 ps late and 32.7 ps early
   check window: bpu_c0 allows at least what B1 allows: PASS

The spare check fails on a layout with one spare removed and on one with a
spare input on a functional net (``make check-spares-case``), and the window
check fails on crossing classes 1 ps short of B1's (``make
check-window-c-case``).

The partition's mutants were drawn in ``u_table1``, a tagged table, in place
of ``u_table0``. The same four survive as in run G (26 of 30, and 20 of 20 in
control logic): two in the zero-counter step of a merged write and two in
the fill's held and second-allocation terms (survivors 6, 20, 22 and 27 of
the draw). A tagged table therefore does not reach them either; they need two
operations on one entry in states that the locked bench does not make, and
the bench cannot change while it is locked.
