Integration notes
=================

Quarteira-BPU is delivered as one hard macro, ``bpu``, that sits between the
fetch unit (north) and decode (south) in each core. Each of the chip's 96
cores carries one copy. The block is closed at the slow corner (SS, 0.63 V,
100 C) with the functional clock at 960 MHz and checked for hold at the fast
corner.

Three revisions are delivered. A0 is the layout built from the frozen RTL. B0
is an ECO of the A0 layout for the B0 fetch unit, which needs more time on
the request and prediction ports and takes the update bus on the south edge.
B1 is a functional ECO of the B0 layout that adds a disable bit for each
tagged table. C0, B1 with spare cells, and C1, a metal-only fix of C0, are
described under Revisions C0 and C1 at the end.

Revisions
---------

B0 keeps A0's RTL, registers, clock trees, partition outlines and partition
pins, and every top-level pin except the update bus. Its timing is recovered
in the data path alone, by resizing, threshold swaps and added or moved
cells, at most 3% of the top level's cells and 1% of each partition's.

B1 keeps every pin, budget, clock tree cell and partition of B0. It adds the
``TBL_DIS`` field (``CTRL[8:4]``) and the logic behind it in the hub, 101
cells or 0.71% of the top level's, with no B0 cell moved. For software,
``TBL_DIS`` switches off a tagged table that misbehaves: a disabled table
provides no prediction and is neither trained nor allocated, and its entries
come back as they stand when it is enabled again. Every write to ``CTRL``
writes ``TBL_DIS``, so software that sets ``CLEAR`` or ``SNAP`` must write
the current bits with it, and a register-interface reset enables every table.
The Interface document gives the edges. In A0 and B0 the field reads 0 and
ignores writes. For chip integration B1 changes nothing at the pins, and
``axi_wdata[8:4]``, unread before, now have loads. Scan chain 7 is longer
(Test, below).

=========================== ================================ ================================ ====================
Item                        A0                               B0                               B1
=========================== ================================ ================================ ====================
Request inputs (``req_*``)  400 ps                           470 ps                           As B0
Prediction outputs          420 ps                           520 ps                           As B0
(``pred_*``, ``req_ready``)
``upd_*`` pins              West edge, level with the south  Middle third of the south edge   As B0
                            strip
``CTRL[8:4]``               Reads 0                          Reads 0                          ``TBL_DIS``
Scan chain 7                56 registers                     56 registers                     61 registers
Other pins, clocks, scan    As listed below                  Unchanged                        Unchanged
=========================== ================================ ================================ ====================

Two checks compare the B0 databases with A0's, at the top level and in the
partition, and ``make eco-checks-b1`` runs them on B1 against B0, with the
five ``TBL_DIS`` registers as the only allowed new clock sinks and a limit of
1% at the top. ``make eco-clocks`` lists every cell of the ``clk`` and
``axi_clk`` networks, from the port through every clock net to the sinks,
with its master, place and orientation, and every connection of those nets,
and fails on any difference. ``make eco-size`` counts added, removed, moved
and resized cells and fails when the added, removed and moved cells together
exceed 3% of the top level's cells or 1% of the partition's. Fill, decap and
tap cells are left out of both counts, since the router replaces them around
any change. The six partitions are copies of one layout, so the partition is
compared once. ``make eco-cases`` shows both checks passing A0 against
itself and failing on doctored copies of A0 (one clock buffer moved by a
site, and 3.5% of the top's or 1.5% of the partition's cells moved).

Outline and pins
----------------

The outline is 602.1 by 120.42 um, 5:1 with the long side east-west. It is
fixed at RTL freeze and derived in the specification's floorplan section.

============== ===================================================================
Edge           Pins
============== ===================================================================
North          ``req_*`` and ``pred_*``, within the middle third of the edge
West           ``rdr_*``, and ``upd_*`` in A0
South          ``upd_*`` in B0, within the middle third of the edge
East           ``axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_aresetn``,
               ``scan_*``
============== ===================================================================

In A0 the signal pins are on M5 at the north edge and on M4 at the east and
west edges. The block uses M1 to M7 for signals. M8 and M9 carry power
only. Every pin of a revision, with its edge, layer, position, clock and
budget, is given in the generated pin list of that revision (Pins of bpu,
revision A0, and Pins of bpu, revision B0).

Port budgets
------------

A budget is the input or output delay that the chip's neighbour may take,
counted from the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

==================== ============ ============ ============ ============
Ports                A0 input     A0 output    B0 input     B0 output
==================== ============ ============ ============ ============
``req_*``            400 ps       420 ps       470 ps       520 ps
``pred_*``                        420 ps                    520 ps
``upd_*``, ``rdr_*`` 440 ps       440 ps       440 ps       440 ps
``axi_*``            937.5 ps     937.5 ps     937.5 ps     937.5 ps
==================== ============ ============ ============ ============

The register interface has 45% of the ``axi_clk`` period each way. In scan
shift both clocks run at 100 MHz and every port has 40% of the period
(4,000 ps). ``rst_n`` and ``axi_aresetn`` are bounded to one ``clk`` period
from the pin, with the clock's insertion delay left out, and have no hold
check. ``scan_in`` and ``scan_out`` keep only their hold check in the
functional mode.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` come from one source at a ratio of 2:1, with every
rising edge of ``axi_clk`` aligned with a rising edge of ``clk`` at the
block's pins. Both enter at the east edge. The block times them as
synchronous clocks and has no synchronizer between them, and its timing
models hold no path between the two domains, so the chip must keep the
alignment itself. In the A0 layout of release 1.0 the closest paths between
the domains allow ``axi_clk`` to reach its pin at most 66.4 ps after ``clk``
(hold from ``clk`` to ``axi_clk``) and at most 32.8 ps before it (hold from
``axi_clk`` to ``clk``), both at the fast corner, and 66.5 ps and 32.6 ps in
B0. Those margins include no derate on latency that the chip adds.

The registers see each clock some time after its pin. The timing models
include this insertion delay in their arcs, so a chip that times the block by
its models needs no allowance of its own.

================ ============ ============ =========================================
Clock            Slow corner  Fast corner  Run
================ ============ ============ =========================================
``clk``          284.8 ps     193.8 ps     A0 of release 1.0, mean register
``axi_clk``      287.9 ps     199.9 ps     arrival in ``make handoff-A0``
================ ============ ============ =========================================

``rst_n`` and ``axi_aresetn`` may be asserted at any time and must stay low
for at least 8 ``clk`` cycles.

Hand-off views
--------------

``make handoff`` writes the views of the three revisions to
``build/handoff/A0``, ``build/handoff/B0`` and ``build/handoff/B1``. A0 comes
from the project's own routed top, or from the database that
``HANDOFF_A0_DB`` names. B0 comes from the ECO's routed top
(``HANDOFF_B0_DB``) and its functional constraints (``HANDOFF_B0_FUNC_SDC``),
and keeps A0's partition views unless it names its own. B1 comes from its
ECO's routed top (``HANDOFF_B1_DB``) with B0's constraints and partition
views.

===================== =============================================== ========================================
View                  Files                                           Contents
===================== =============================================== ========================================
Layout                ``bpu.gds``                                     The signed-off GDS, partitions merged
Abstract              ``bpu.lef``                                     Signal pins, M9 supply straps as pins,
                                                                      M1 to M9 blocked
Timing models         ``bpu_slow.lib``, ``bpu_fast.lib``              One cell, ``bpu``, per corner
Netlist               ``bpu.v``                                       Without fill, decap and tap cells
Parasitics            ``bpu_slow.spef``, ``bpu_fast.spef``            Extracted from the routed top
Constraints           ``bpu_func_slow.sdc``, ``bpu_func_fast.sdc``    One file per mode and corner
                      ``bpu_shift_slow.sdc``, ``bpu_shift_fast.sdc``
Partition             ``bpu_table/``                                  Its GDS, LEF, netlist, SPEF, SDC and
                                                                      Liberty at the slow, typical and
                                                                      fast corners
===================== =============================================== ========================================

ASAP7 has one set of extraction rules, so the two SPEF files come from the
same model and differ only in rounding.

Each timing model is written in a session of its own from the routed top,
its parasitics and the functional constraints at that corner. The
constraints are read without their driving cells, whose delay would
otherwise enter every arc, and without case analysis and port exceptions, so
that one model serves both modes. The sign-off derates (5%, and 10% on the
checkpoint macros, which have a typical view only) are in effect while the
model is written, and its arcs include them.

The constraints stand alone and do not need the sign-off command's helper.
Each port delay counts from the clock pin and includes the clock's arrival
at the reference register that sign-off picks near the mean, late for an
input's maximum and an output's minimum and early for the others. Read
against the layout, the inputs give sign-off's port slack, and the outputs
read up to 43.2 ps worse at the slow corner and 25.1 ps at the fast one,
because they lose the credit for the clock path that the launching register
shares with the reference register.

``make handoff`` reads each revision's constraints back against its layout
and against its timing model, each in a fresh session, in both modes and at
both corners, and fails when the model's port slack differs from the
layout's by more than 10 ps (1% of the ``clk`` period) or when the
stand-alone constraints read any port better than sign-off's constraints
do. The resets are not judged in the functional mode, because a model holds
the insertion delay inside its arcs and cannot leave it out of their
one-period bound. There the model reads them 316 to 330 ps better at the
slow corner, and the chip must time them from the pin as stated under Port
budgets.

=============== ================= ================= ===================================
Revision, mode  Model setup       Model hold        Constraints against sign-off's
=============== ================= ================= ===================================
A0 func, slow   -5.0 ps           +4.8 ps           0.0 to -38.4 ps
A0 func, fast   -4.1 ps           +3.6 ps           0.0 to -25.0 ps
A0 shift, slow  -5.0 ps           +4.6 ps           0.0 to -38.4 ps
A0 shift, fast  -4.1 ps           +3.6 ps           0.0 to -25.0 ps
B0 func, slow   -3.7 ps           +3.7 ps           0.0 to -43.2 ps
B0 func, fast   -3.3 ps           +2.9 ps           0.0 to -25.0 ps
B0 shift, slow  -3.7 ps           +3.7 ps           0.0 to -43.2 ps
B0 shift, fast  -3.3 ps           +2.9 ps           0.0 to -25.0 ps
B1 func, slow   -3.7 ps           +3.7 ps           0.0 to -38.1 ps
B1 func, fast   -3.3 ps           +2.9 ps           0.0 to -25.1 ps
B1 shift, slow  -3.7 ps           +3.7 ps           0.0 to -38.1 ps
B1 shift, fast  -3.3 ps           +2.9 ps           0.0 to -25.1 ps
=============== ================= ================= ===================================

The model columns give the largest difference of the model's port slack from
the layout's, and the last column the range of the stand-alone constraints'
port slack less sign-off's. The figures come from ``make handoff`` in the
release 1.1 build of commit ``3fb6427``. No port path of the top passes a
checkpoint macro, so these figures do not rest on the macros' typical-only
views.

Power
-----

Supplies ``VDD`` and ``VSS`` are taken from M9 bumps of 16 um, 20 um apart in
rows that alternate ``VDD`` and ``VSS``, so each rail has a bump every 40 um,
in three rows 40.14 um apart. The abstract gives every M9 strap of the block
as a pin of its supply, since the bumps land on the straps.

The static drop limit of 3% per rail is counted from the bumps and shared
between the levels: 2% at the top level and 1% inside each table partition.
Drop in the package and in the chip's own bump network comes on top of it
and belongs to the chip's budget. In the sign-off runs of the release 1.1
build (commit ``3fb6427``) the top level dropped 1.33% (9.3 mV) in A0 and B0
and 1.35% (9.5 mV) in B1, and a partition 0.31% (2.2 mV). The block drew
198.3 mW in A0 and B0 and 199.3 mW in B1, on the sustained workload at the
typical corner. This power is an estimate, because the SRAMs have typical
views only: each counts at an assumed 3 mW per table bank and 6 mW per
checkpoint macro, plus the energy that its Liberty view charges on each clock
pulse. Of B1's 199.3 mW the SRAMs draw 158.4 mW (96.0 mW stated, 62.4 mW
Liberty) and the standard cells 40.9 mW, 5.5 mW in each partition and 7.7 mW
in the hub. The split on one basis, and the same figures for C1, are in the
specification (Power measurement).

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. The scan flop
has only an inverted output, so a chain of an odd number of registers
inverts from end to end. ``scan_en`` is held at 0 in functional mode and at 1
in shift.

======= ======================= =========== ============ ============== ============ ==============
Chain   Registers               Clock       A0, B0       A0, B0         B1           B1
                                            length       end to end     length       end to end
======= ======================= =========== ============ ============== ============ ==============
0 to 5  Table partitions 0 to 5 ``clk``     2,612        Not inverting  2,612        Not inverting
6       Top level               ``clk``     2,833        Inverting      2,833        Inverting
7       Top level               ``axi_clk`` 56           Not inverting  61           Inverting
======= ======================= =========== ============ ============== ============ ==============

The lengths and inversions are those that the scan flush counts and
simulates through every chain of each revision's final netlist, in the
release 1.1 build (``make scan-flush-top``, ``make scan-flush-b1``). B0 adds
no register. B1 adds the
five ``TBL_DIS`` registers to chain 7, after ``PRED_EN``'s register.

Speed grade 1,080 MHz
---------------------

The 1,080 MHz grade (``bpu_1080``, with six copies of ``bpu_table_1080``)
replaces B1 on a chip whose core runs at 1,080 MHz from a 3.6 GHz memory
clock. Its function and register map are B1's cycle for cycle, with a latency
of 6 cycles and one block per cycle. Its outline, every top pin (name, edge,
layer, centre and width), the pin order and the supply bumps are B1's, so the
chip's routing and bumps serve either part (``handoff/pins_1080.rst`` equals
``handoff/pins_B1.rst`` pin for pin). The scan chains have B1's lengths and
inversions.

=================== ================ ================
Item                B1               1,080 MHz grade
=================== ================ ================
``clk``             1,041.667 ps     925.926 ps
``axi_clk``         2,083.333 ps     1,851.852 ps
Scan shift          10 ns            10 ns
Request inputs      470 ps           470 ps
Prediction outputs  520 ps           520 ps
Update, redirect    440 ps           440 ps
Register interface  937.5 ps         833.3 ps
=================== ================ ================

The port budgets stay in picoseconds, since the neighbouring blocks' delays
do not shrink with the clock. The register interface and scan keep 45% and
40% of their periods.

``axi_clk`` must still reach the block's pin with its rising edges aligned to
those of ``clk``. The grade's crossings allow ``axi_clk`` to arrive at most
68.1 ps after ``clk`` (hold from ``clk`` to ``axi_clk``) and at most 41.7 ps
before it (hold from ``axi_clk`` to ``clk``), both at the fast corner, on the
routed top ``top_1080_3``. Setup at the slow corner allows 172.4 ps late and
179.5 ps early. The window contains B1's (66.1 and 32.7 ps at the same
constraints), which ``make check-window-1080`` checks, so a chip aligned for
B1 needs no new alignment for the grade. The margins include no derate on
latency that the chip adds.

The mean register arrival behind the clock pin is 291.4 ps at the slow corner
and 192.1 ps at the fast corner (``make check-clocks-1080``), and the timing
models include it in their arcs. ``make handoff-1080`` writes the grade's
views to ``build/handoff/1080`` in the layout of the table above, with the
grade's functional constraints and B1's shift constraints. Its models agree
with the layout within 5.4 ps, against a tolerance of 9 ps (1% of the period).

On the sustained workload at the typical corner the grade draws 223.1 mW,
against 199.3 mW for B1 at 960 MHz, with the SRAMs' stated figures at
3.375 mW a bank and 6.75 mW a checkpoint macro (108 mW) and their Liberty
clock energy (68.9 mW) on top, and the standard cells at 46.2 mW. The static drop is
1.52% (top) and 0.32% (partition) against 2% and 1%. Both figures are
estimates, since the SRAMs have typical views only.

Revisions C0 and C1
-------------------

C0 (``bpu_c0``, with six copies of ``bpu_table_c0``) is B1 with spare cells in
the partition and the hub, so that later fixes can be made in metal alone.
C1 (``bpu_c1``) is the first such fix, made on C0's routed layout: it changes
the allocation rule so that a misprediction allocates in the lowest enabled
table above its provider (Interface, Allocation past a disabled table). C1 is
signed off at 960 MHz on its fifth attempt (``runs/bpu_c1.rst``). Both
replace B1 on the chip. Their function is B1's apart from that rule in C1,
their register map is B1's, and their outline, every top pin (name, edge,
layer, centre and width), the pin order and the supply bumps are B1's
(``handoff/pins_C0.rst`` and ``handoff/pins_C1.rst`` equal
``handoff/pins_B1.rst`` pin for pin). C0 and C1 share every cell and base
layer, so a chip can move from C0 to C1, or to a later fix of C0, with new
metal masks alone.

For software, C1 differs from B1 and C0 only where a tagged table is
disabled: an allocation that B1 drops because table ``p + 1`` is disabled
goes to the next enabled table in C1. With no table disabled the two are the
same.

=================== ================ ================ ================
Item                B1               C0               C1
=================== ================ ================ ================
Port budgets        B0's             B1's             B1's
Spare cells         None             420 in each      366 free at the
                                     partition, 420   top, 420 in each
                                     at the top       partition
Scan chains         B1's             B1's             B1's
Clock-alignment     66.1 ps late,    66.1 ps late,    66.2 ps late,
window              32.7 ps early    32.7 ps early    32.7 ps early
=================== ================ ================ ================

The scan chains keep B1's lengths and inversions (Test, above). The spare
flops (30 in each partition and 30 at the top) stand outside the chains, with
``D``, ``SI`` and ``SE`` tied low, and hang on clock leaves beside functional
registers. A later fix that takes a spare flop leaves it unscanned unless its
metal also joins it to a chain, and that changes the chain's length and may
change its inversion, which the fix's notes must then give.

``axi_clk`` must reach the block's pin as for B1. C0's window, from its
crossing classes at 960 MHz on the routed top ``top_C0_B``, allows
``axi_clk`` at most 66.1 ps after ``clk`` and 32.7 ps before it, as B1's
does at the 0.1 ps to which ``make check-window-c0`` compares them; the
spares moved the clock arrivals by up to 1.13 ps. On the first C0 layout
(``top_C0``) the early side was 0.04 ps narrower than B1's at three decimals
(32.694 ps against 32.729 ps), and the finer comparison was not repeated for
``top_C0_B``. C1's window holds B1's:
66.2 ps late and 32.7 ps early (``make check-window-c1``); the fix's paths from
``TBL_DIS`` into u3 have 113.9 ps or more of setup, and its wires moved the
clock arrivals of five crossing registers by up to 0.173 ps at the slow corner
and none by more than 0.1 ps at the fast corner, where the window's limits are
set.

``make handoff`` writes the views of C0 and C1 to ``build/handoff/C0`` and
``build/handoff/C1`` in the layout of the table under Hand-off views, with
B1's constraints and the C0 partition's views, and ``handoff/spares_C1.rst``
lists the spares that C1 leaves free, by type and place, with the clock leaf
of each spare flop, for the next fix. C0's timing models agree with its
layout within 3.7 ps at both corners and in both modes, as B1's do, against
the tolerance of 10 ps.

On the sustained workload at the typical corner C0 draws 196.5 mW against
B1's 199.3 mW. The difference is the partition's figure, which C0 measures on
table 1 (24.12 mW) where B1 used table 0 (24.59 mW); measured on table 0 the
C0 partition draws 24.63 mW, 0.04 mW more than B1's, for its spares' leakage
and clock pins. The static drop is 1.35% at the top and 0.31% in the
partition, as in B1.

Revision D0
-----------

D0 (``bpu_d0``, with six copies of ``bpu_table_d0``) is C1 with clock gates on
the registers that hold, built again from synthesis at 960 MHz. It replaces B1
or C1 on the chip. Its function and register map are C1's cycle for cycle,
with a latency of 6 cycles and one block per cycle, and its port budgets are
B1's. Its outline, every top pin (name, edge, layer, centre and width), the pin
order and the supply bumps are B1's (``handoff/pins_D0.rst`` equals
``handoff/pins_B1.rst`` pin for pin). D0 shares no base layer with C0 or C1,
so it needs a full mask set.

=================== ================ ================ ================
Item                B1               C1               D0
=================== ================ ================ ================
Power, basis        198.34 mW        198.66 mW        178.20 mW
Spare cells         None             420 in each      364 in each
                                     partition, 366   partition, 406
                                     free at the top  at the top
Chains 0 to 5       2,612 registers, B1's             2,690 registers,
                    not inverting                     not inverting
Chain 6 (``clk``)   2,833 registers, B1's             B1's
                    inverting
Chain 7             61 registers,    B1's             B1's
(``axi_clk``)       inverting
Clock-alignment     66.1 ps late,    66.2 ps late,    118.2 ps late,
window              32.7 ps early    32.7 ps early    64.3 ps early
=================== ================ ================ ================

The chains keep their ports, clocks and inversions. Each partition's chain
grows by the queue's 78 pointer registers, and the hub's chains keep B1's
lengths, with the checkpoint IDs' registers in groups by clock gate. In shift
every gate is open. The chip's test program must take the partitions' new
length.

D0's shift constraints (``constraints/bpu_shift_d0.sdc``, and
``constraints/bpu_table_shift_d0.sdc`` for the partition) hold ``scan_en`` at
1 on the scan flops' ``SE`` pins and leave it free at the port and at the
clock gates, since the timer passes no clock through a gate whose test
enable is held at 1. The chip must time D0 in shift with these constraints or
hold ``scan_en`` the same way. With ``scan_en`` held at the port, as B1's shift
constraints do, the timer leaves every register behind a gate untimed without
an error: the 39 queue slots and eight merge data registers of each
partition and the hub's 384 checkpoint valid and displaced registers.

In D0, ``axi_bvalid`` and ``axi_rvalid`` fall at the first ``axi_clk`` edge
that samples ``axi_aresetn`` low, as AXI's reset rule asks of a slave (AMBA
AXI and ACE Protocol Specification, Reset). A0, B0, B1, the 1,080 MHz grade,
C0 and C1 keep the earlier behaviour: a response that waits when the reset
starts is still presented after the first two ``axi_clk`` edges of the reset
and falls at the third, with the rest of the register interface.

In D0, ``req_ready`` and ``upd_ready`` are low in every cycle of a core
reset, from the cycle that ends at edge ``a + 2`` (Interface, Resets), so no
request or update offered in the reset is taken. A0, B0, B1, the 1,080 MHz
grade, C0 and C1 keep both readys high in the cycle that ends at ``a + 2``
when they were high before the reset. A request or update that the core
offers in that cycle is taken at the edge at which the block takes its reset
and is lost. A core that goes on offering transfers as ``rst_n`` falls must
count those as lost with the others in flight.

``axi_clk`` must reach the block's pin as for B1. D0's crossings allow
``axi_clk`` at most 118.2 ps after ``clk`` (hold from ``clk`` to ``axi_clk``)
and at most 64.3 ps before it (hold from ``axi_clk`` to ``clk``), both at the
fast corner, on the routed top ``top_D0_7``; setup at the slow corner allows
257.7 ps late and 153.8 ps early. The window contains B1's, which
``make check-window-d0`` checks, so a chip aligned for B1 needs no new
alignment for D0. The margins include no derate on latency that the chip
adds.

================ ============ ============
Clock            Slow corner  Fast corner
================ ============ ============
``clk``          289.2 ps     195.9 ps
``axi_clk``      287.7 ps     197.3 ps
================ ============ ============

The table gives the mean register arrival behind each clock pin, from
the sign-off of ``top_D0_7``. In the partition every register, gated or not,
stands at 124.5 ps mean at the slow corner and 79.0 ps at the fast corner
with the sign-off's clock driver.

On the basis of the specification's Power measurement (the sustained
workload, typical corner) D0 draws 178.20 mW against C1's 198.66 mW, with
21.33 mW a partition against 24.64 mW (the sign-off of ``top_D0_7`` and D0_2).
Both figures are estimates, since the SRAMs have typical views only. The static
drop is 1.34% at the top and 0.28% in the partition.

``make handoff`` writes D0's views to ``build/handoff/D0`` in the layout of
the table under Hand-off views, with the B0 functional budgets, D0's shift
constraints and the D0 partition's views in ``bpu_table/``. For D0 the top's timing model, parasitics and constraints are
written at the typical corner too (``bpu_typical.lib``, ``bpu_typical.spef``,
``bpu_func_typical.sdc``, ``bpu_shift_typical.sdc``), for the chip's power
estimates. A chip that takes D0 in place of B1 or C1 replaces the GDS, the
abstract, the timing models, the netlist and the parasitics, and keeps its
routing, bumps and functional constraints, since the pins and budgets are
B1's, and takes D0's shift constraints.
The timing models agree with the layout within 2.8 ps at every port, corner
and mode (``make handoff-D0`` on ``top_D0_7``), but for ``scan_en`` in shift.
One model serves both modes, so its ``scan_en`` arcs hold every scan flop's
``SE`` pin, which the shift constraints hold at 1, and it gives up to 38.1 ps
less hold slack there than the layout does.
