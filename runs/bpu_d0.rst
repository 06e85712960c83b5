Top of revision D0
==================

.. image:: bpu_d0.png
   :width: 600

D0's top (``bpu_d0``) is built from synthesis at 960 MHz on D0's RTL (d7861d8:
C1's hub with each checkpoint ID's valid and displaced bits behind a gate),
with B1's outline, pins, pin order and bumps, the checkpoint macros placed as
B1's, and six copies of the D0 partition (runs/bpu_table_d0.rst). The flow is
the 1,080 MHz grade's at 960 MHz with the B0 constraints. Its fifth layout
(``top_D0_5``) gave SIGNOFF PASS and went into release 1.5. Two later
changes of the RTL were each laid out once from synthesis, ``top_D0_6`` and
``top_D0_7`` (below), and ``top_D0_7`` gives SIGNOFF PASS, recorded with
``--record``. Commands::

    make views-table-d0 final-d0 picture-d0
    make report-d0 STAGE=4_cts                       # and 3_place, 5_1_grt, 6_final
    make check-window-d0-cts check-window-d0 window-paths-d0 check-pin-list-d0
    signoff run signoff/bpu_d0.toml --record

Floorplan and clock
-------------------

``flow/bpu/macros.tcl`` places the partitions from their LEF width with the
released 5.4 um channels, so the six 79.434 um partitions, each 5.9 um
narrower than B1's, stand nearer the hub, with channels of 5.24 to 5.67 um
once snapped to the 0.432 um grid, and the row runs from x = 19.872 to
582.282 um.
The pins are B1's (335 of 335 equal in layer and rectangle,
``make check-pins-d0``), and ``handoff/pins_D0.rst`` equals
``handoff/pins_B1.rst`` pin for pin (``make check-pin-list-d0``).

The clock trunk is the released one (``flow/bpu_d0/clock_trunk.tcl``) with a
repeater every 200 um or less in place of 250 um. The narrower partitions end
the trunk 12 um further east, under 500 um long, and at 250 um it kept two
repeaters in place of B1's three, so that the westernmost branches took
148.4 ps of slew at their first buffer (C1: 102.7 ps) in ``top_D0_4``.

The hub's trees are balanced to the partition's port registers, 115.1 ps
behind its clock pin with the pin driven at the branch's slew
(``make table-insertion-d0``: 103 registers at the ``lk_``, ``uq_`` and
``res_`` ports, 112.0 to 118.9 ps), against the grade's 102 ps. The clock
balance and trim (``flow/bpu_d0/clock_balance.tcl``, ``clock_trim.tcl``)
take their means from ungated registers only, so the 384 registers behind the
64 checkpoint gates, a gate's delay later, do not move the ``axi_clk`` tree
off the crossing registers. The hub's ``clk`` chain keeps each gate's
registers together::

    scan chain 6 (clk): 2833 flops, 64 clock gates' registers kept together
    scan chain 7 (axi_clk): 61 flops, 0 clock gates' registers kept together

Clock-alignment window
----------------------

The chip aligns ``axi_clk`` to ``clk`` as for B1, so D0 must accept
``axi_clk`` up to 66.1 ps late and 32.7 ps early, with 3 ps to spare on the
clock-tree database. A late ``axi_clk`` takes its margin from the setup of
paths into ``clk`` and the hold of paths into ``axi_clk``; an early one from
the other two checks. The flow's repairs give each of the four its own
uncertainty (``flow/bpu_d0/route.mk``), 74 ps late and 41 ps early by the
SDC's own terms; the sign-off constraints keep 8 and 31 ps.

============ ======================= ===================== =====================
Run          Crossing targets        Window, clock tree    Result
============ ======================= ===================== =====================
top_D0_2     72 ps hold both ways    60.7 late, 87.6 early Fails the late side
top_D0_3     Four targets            86.4 late, 53.3 early Passes
top_D0_4     Four targets            85.3 late, 52.2 early Passes
top_D0_5     Four targets            84.7 late, 55.1 early Passes
============ ======================= ===================== =====================

In ``top_D0_2`` the hold repair of the ``axi_clk`` to ``clk`` paths delayed
them so far that their setup, the late side's other term, fell to 60.7 ps.
On the routed ``top_D0_5`` the window is 113.0 ps late and 68.9 ps early
(``make check-window-d0``), and no ``clk`` endpoint reached from ``axi_clk``
has less than 66.1 ps of setup, nor any ``axi_clk`` endpoint reached from
``clk`` less than 66.1 ps of hold, at either corner in the window's timer::

    window of bpu_d0_cts: axi_clk at most 84.7 ps late and 55.1 ps early
    check window: bpu_d0_cts allows what B1 allows with 3 ps to spare: PASS
    window of bpu_d0: axi_clk at most 113.0 ps late and 68.9 ps early
    window paths at the slow corner: 0 clk endpoints reached from axi_clk below 66.1 ps
    window hold paths at the fast corner: 0 axi_clk endpoints reached from clk with hold below 66.1 ps

The targets cost the crossing paths setup slack they do not need: at the
final layout the classes ``axi_to_core`` and ``core_to_axi`` keep 307.8 and
142.1 ps of setup at the slow corner (flow estimate), and the design's worst
paths lie elsewhere. The hold buffers stand at 995 at global route.

Runs
----

``top_D0_1`` was laid out on the partition's first views and lost when a
second flow started on the same folder after the views changed; its window
was 121.7 ps late and 101.0 ps early at the end. ``top_D0_3`` passed every
sign-off check but the record, and failed the spare check: C0's 30 groups
were 3.00% of its 13,981 standard cells (the plan allows 3%), and one logic
cell stood 20.5 um from its nearest spare ``AOI22x1``. The ECO now takes the
largest number of groups within 3% of a level's cells (29 here), and the
partition's views changed with its own spares (26 groups), so ``top_D0_4`` is
a new layout from the floorplan on, with 29 groups. It gave SIGNOFF PASS
(setup +101.9 ps, hold +10.6 ps, 178.16 mW, insertion 301.0 ps, window 116.4
and 70.6 ps), and the own clock check showed the trunk's slew above;
``top_D0_5`` is the layout again with the trunk's third repeater, and its
14,177 standard cells take 30 spare groups within 3%.

Layout of top_D0_5
------------------

=============== ======= ========= ============== ============== =============
Stage           Cells   Hold      Setup, slow    Hold, fast     Clock, slow
                        buffers   (flow)         (flow)         corner mean
=============== ======= ========= ============== ============== =============
Placed          12,771  0         +102.5 ps      -5.6 ps        ideal
Clock tree      13,523  636       +81.6 ps       +6.8 ps        337.1 ps
Global route    13,884  995       +81.5 ps       +10.3 ps       335.6 ps
Final           14,274  995       +90.3 ps       +9.9 ps        286.5 ps
=============== ======= ========= ============== ============== =============

Slack from ``make report-d0`` by path class. Until routing the clock wires
are estimated on M5; the extracted tree is about 49 ps faster. Global
routing ended without overflow and detailed routing without violations. The
spare ECO adds 30 groups (420 cells, 2.96%) and routes 30 new nets and the 19
clock leaves that take a spare flop; no clock arrival moves by more than
0.48 ps::

    spare groups within 3% of 14177 standard cells: 30
    spare plan: 7987 logic cells in the logic regions, 157 outside; 28 groups reach all but 1, which have under 6 logic cells in a square of 18 um
    registers at the ends of paths between clocks: 670, on 39 clock nets
    spares: 30 groups, 420 cells, 2.96% of 14177 standard cells, 50.7 um2, 0.1208 um2 a cell on average

Sign-off
--------

::

    SIGNOFF PASS bpu_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass setup/func/SS: 0.093525 ns (at least 0), req_valid to u_predict.s0_addr_q[0]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.009784 ns (at least 0), u_redirect.valid_q$_SDFF_PP0_/QN to u_ckpt.ghr_q[55]$_SDFF_PP0_/SI
    pass port_skew/func/SS/clk: 0.0048967 ns (at most 0.052084), u_predict.s0_addr_q[28]$_SDFFE_PP0P_/CLK at 0.2842, mean 0.2891; 0 of 247 port registers over
    pass drop/VDD: 1.3356 % (at most 2), 9.35 mV at u_ckpt.g_bank[2].u_bank.u_regfile (311.764, 44.16)
    pass power_mw: 178.21 (at most 180)
    pass levels bpu_table: build/signoff/bpu_table_d0/report.json says PASS

============================= ============ ============ ============
Figure                        B1           C1           D0
============================= ============ ============ ============
Setup, slow corner            +46.7 ps     +17.2 ps     +93.5 ps
Hold, fast corner             +10.9 ps     +9.7 ps      +9.8 ps
Clock, slow corner mean       301.8 ps     303.4 ps     289.1 ps
``power_mw``, basis           198.34 mW    198.66 mW    178.21 mW
Static drop                   1.35%        1.35%        1.34%
Mutants                       30/30        30/30        30/30, 20/20
Coverage, lines and branches  99.72, 99.65 99.72, 99.65 99.72, 99.65
Synthesized hub cells         10,818       B1's         10,129
============================= ============ ============ ============

B1's and C1's clock means are their check-clocks figures (C1's tree is C0's).
The clock insertion at the slow corner, 289.1 ps by the sign-off and 286.5 ps
by the flow, stays under the plan's 350 ps, and ``axi_clk`` reaches its
registers at 293.1 ps. The two uncovered lines are C1's
(``bpu_clear.sv`` 80 and 81).

Response valids and shift constraints (top_D0_6)
------------------------------------------------

Two faults of ``top_D0_5`` and its sign-off were mended together and laid out
once, as ``top_D0_6``.

In a register-interface reset ``bvalid_q`` and ``rvalid_q`` were cleared only
by the synchronized reset, so a response that waited with its ready low stayed
presented after the first two ``axi_clk`` edges that sampled ``axi_aresetn``
low, against AXI's rule that a slave drive ``RVALID`` and ``BVALID`` low during
reset. The D0 patch now clears both at the first such edge from the pin
itself (``c89e753``), D0's model does the same, and D0's bench checks both
valids low from that edge in every run and holds eight resets across waiting
responses in ``reset_axi``. On the RTL as it stood::

    BENCH FAIL test=reset_axi cycle=739 time=770000: axi_rvalid high after axi_clk edge a + 0 of a register interface reset
    BENCH FAIL test=reset_both cycle=1519 time=1583000: axi_rvalid high after axi_clk edge a + 0 of a register interface reset

On the mended RTL all twelve runs pass, with 4 reads and 4 writes cut in
``reset_axi``. The crossing check takes the pin into the two valid registers
as a listed scheme with its reason; with the reset scheme alone it fails on
them (``stage 1 of 2 (u_axi.bvalid_q) must feed one flip-flop of its own clock
and nothing else``).

The shift constraints that the sign-off read held ``scan_en`` at the port, and
the timer passes no clock through a gate whose test enable is held at 1, so in
shift 388 register and macro clock pins of the hub, its 384 checkpoint valid
and displaced registers among them, had no arrival and no check.
``constraints/bpu_shift_d0.sdc`` holds the scan flops' ``SE`` pins instead and
gives ``scan_en`` an input delay, which the gates now see; without that delay
the sign-off's constrained check failed (``1 inputs have no set_input_delay:
scan_en`` and 78 unconstrained gate ``SE`` endpoints). The hand-off delivers
the new file; its one timing model serves both modes and is judged one-sided
at ``scan_en`` in shift, where it gives up to 31.6 ps less hold slack than the
layout.

The flow, its settings and the spare ECO are ``top_D0_5``'s; only the hub's
RTL changed. ``make record RECORD_LEVELS='bpu_table_d0 bpu_d0'`` at
``c37b5dc``::

    SIGNOFF PASS bpu_d0: 31 passed; not applicable: antenna, rebuilt, record
    pass setup/func/SS: 0.11111 ns (at least 0), req_valid to u_predict.s0_addr_q[12]$_SDFFE_PP0P_/D
    pass hold/func/FF: 0.011082 ns (at least 0), u_core_reset.reset_n_q$_DFF_P_/QN to u_history.snapshot_q[43]$_SDFFE_PP0P_/SI
    pass hold/shift/FF: 0.011082 ns (at least 0), u_core_reset.reset_n_q$_DFF_P_/QN to u_history.snapshot_q[43]$_SDFFE_PP0P_/SI
    pass drop/VDD: 1.333 % (at most 2), 9.33 mV at u_ckpt.g_bank[2].u_bank.u_regfile (311.764, 44.16)
    pass faults: 5 of 5, 1,214 s

The sign-off now plants the project's five faults on D0's copy, each caught by
D0's bench: ``clear_leaves_dirty`` in ``review2`` ("a lookup of table 5 hit
slots 0x01 after the clear"), and ``c1_b1_rule``, ``c1_displaced_next``,
``b1_hit_unmasked`` and ``b1_operation_unmasked`` in the sign-off's bench.

=============================== ================== ==================
Figure                          ``top_D0_5``       ``top_D0_6``
=============================== ================== ==================
Synthesized hub cells           10,129             10,049
Standard cells, spares aside    14,177             14,132
Spares                          30 groups, 2.96%   30 groups, 2.97%
Setup, slow corner              +93.5 ps           +111.1 ps
Hold, fast corner               +9.8 ps            +11.1 ps
Clock pins without an arrival   388                0
in shift (``check-clocks``)
Flat timing, setup and hold     +42.1, +9.9 ps     +42.1, +11.4 ps
Clock insertion, slow corner    302.4 ps           304.9 ps
(``check-clocks-d0``)
Window, clock tree              84.7 late, 55.1    84.4 late, 52.1
                                early              early
Window, end                     113.0 late, 68.9   132.4 late, 54.7
                                early              early
``power_mw``, basis             178.21 mW          178.17 mW
Static drop                     1.34%              1.33%
Mutants, all and control        30/30, 20/20       30/30, 20/20
Coverage, lines and branches    99.72, 99.65       99.72, 99.65
Planted faults                  none               5 of 5 caught
=============================== ================== ==================

The window still contains B1's (66.1 ps late, 32.7 ps early) with 3 ps to
spare on the clock tree (``check-window-d0-cts``), and no ``clk`` endpoint
behind its late side has less than 66.1 ps (``window-paths-d0``). The
outline, pins and pin order are B1's (``frozen``, ``check-pin-list-d0``).

On the power basis (``make power-table`` and ``make power-split-d0`` on
``top_D0_6``) the six tables keep their figures (21.329 to 19.288 mW), the top
draws 178.171 mW and the hub's part 50.197 mW, against 178.215 and 50.241 mW for
``top_D0_5``. The hub's clock tree draws 1.612 mW (1.676), ``u_ckpt`` 0.423 mW
and ``u_axi`` 0.038 mW.

Readys in a core reset (top_D0_7)
---------------------------------

In the cycle that ends at edge ``a + 2`` of a core reset (``rst_n`` first
sampled low at ``a``), ``req_ready`` and ``upd_ready`` of ``top_D0_6`` could
still be high: both are registers (the clear unit's ready register and the
update credit) that take the synchronized reset at that edge, so a request
or update offered in that cycle was taken at the edge at which the hub takes
its reset, and lost, while ``STATUS[0]`` already read 1. The D0 patch gates
both readys with the synchronized core reset, the synchronizer's second
stage (``164b5e2``), and D0's model does the same. D0's bench checks in
every run that both readys are low in the cycles that end at ``a + 2`` to
``b + 1`` and that nothing is taken at those edges, and ``reset_core`` holds
eight core resets in a stream with a request and an update offered at every
edge (``b273285``). On the RTL as it stood, with the previous model::

    BENCH FAIL test=reset_core cycle=525 time=547000: req_ready high in the cycle that ends at edge a + 2 of a core reset
    BENCH FAIL test=reset_both cycle=433 time=451000: req_ready high in the cycle that ends at edge a + 2 of a core reset

and with the new model the comparison fails first (``req_ready expected
0x0 got 0x1; upd_ready expected 0x0 got 0x1``). On the mended RTL all
twelve runs pass, and the eight resets lose 8 requests and 8 updates, those
taken at ``a + 1``.

The top was laid out again from synthesis with ``top_D0_6``'s flow and
settings. The spare ECO then stopped on the routed database::

    spare groups within 3% of 13710 standard cells: 29
    spare plan: 7963 logic cells in the logic regions, 146 outside; 33 groups reach all but 1, which have under 6 logic cells in a square of 18 um
    Error: spares.tcl, 212 the reach needs 33 groups, more than the 29 of the plan

The plan's cover, read out group by group, held 27 groups of 15 to 911
logic cells, the register interface's 12 cells by its pins, and five groups
of 1 to 7 cells in slivers just outside earlier squares, one of them 2 um
from a group of 29, all within 18 um of a group's centre. An 18 um square
holds half of the diamond of 18 um around its centre, the reach less 2 um
for legalization, so in the hub the cover now marks that diamond
(``e81369c``). It takes 23 groups to reach the logic and 29 in all, and the
spare check passes on the final layout with the worst logic cell 17.8 um
from a spare of its type. The partition keeps the square: its spare ECO,
run again with the new script, gives the final DEF with release 1.5's
checksum (``make check-released``), and the top, laid out again on the
partition's views written from it, the same final DEF as before.

====================== ======= ========= ============== ============== =============
Stage of ``top_D0_7``  Cells   Hold      Setup, slow    Hold, fast     Clock, slow
                               buffers   (flow)         (flow)         corner mean
====================== ======= ========= ============== ============== =============
Placed                 12,665  0         +58.7 ps       -6.1 ps        ideal
Clock tree             13,161  644       +62.9 ps       +9.3 ps        342.4 ps
Global route           13,417  900       +48.1 ps       +8.3 ps        350.4 ps
Final                  13,794  900       +55.7 ps       +10.5 ps       286.1 ps
====================== ======= ========= ============== ============== =============

Global routing ended without overflow and detailed routing without
violations. The readys' new input is not on a worst path: at the sign-off
the worst path to an output is ``u_redirect.read_q`` to ``req_ready`` with
134.4 ps of setup at the slow corner.
``make record RECORD_LEVELS='bpu_table_d0 bpu_d0'`` at ``b273285`` (35
min)::

    SIGNOFF PASS bpu_table_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bpu_d0: 31 passed; not applicable: antenna, rebuilt, record
    pass setup/func/SS: 0.062611 ns (at least 0), u_update.u1_valid_q$_SDFF_PP0_/QN to u_events.counter_q[63]$_SDFF_PP0_/D
    pass output_setup/func/SS: 0.13442 ns (at least 0), u_redirect.read_q$_SDFF_PP0_/QN to req_ready
    pass hold/func/FF: 0.010601 ns (at least 0), u_ckpt.displaced_saved_q[5]$_SDFF_PP0_/QN to u_ckpt.g_id[55].displaced[5]$_DFF_P_/SI
    pass hold/shift/FF: 0.010601 ns (at least 0), u_ckpt.displaced_saved_q[5]$_SDFF_PP0_/QN to u_ckpt.g_id[55].displaced[5]$_DFF_P_/SI
    pass drop/VDD: 1.3351 % (at most 2), 9.35 mV at u_ckpt.g_bank[2].u_bank.u_regfile (311.764, 44.16)
    pass total: 178.2 mW on the run test=workload, mode func, corner TT
    pass faults: 5 of 5, 1,116 s

=============================== ================== ==================
Figure                          ``top_D0_6``       ``top_D0_7``
=============================== ================== ==================
Synthesized hub cells           10,049             10,085
Standard cells, spares aside    14,132             13,710
Spares                          30 groups, 2.97%   29 groups, 2.96%
Setup, slow corner              +111.1 ps          +62.6 ps
Hold, fast corner               +11.1 ps           +10.6 ps
Flat timing, setup and hold     +42.1, +11.4 ps    +42.1, +10.6 ps
Clock insertion, slow corner    304.9 ps           302.5 ps
(``check-clocks-d0``)
Window, clock tree              84.4 late, 52.1    86.8 late, 52.7
                                early              early
Window, end                     132.4 late, 54.7   118.2 late, 64.3
                                early              early
``power_mw``, basis             178.17 mW          178.20 mW
Static drop                     1.33%              1.34%
Mutants, all and control        30/30, 20/20       30/30, 20/20
Coverage, lines and branches    99.72, 99.65       99.72, 99.65
Planted faults                  5 of 5 caught      5 of 5 caught
=============================== ================== ==================

The window contains B1's with 3 ps to spare on the clock tree
(``check-window-d0-cts``), and no ``clk`` endpoint behind its late side has
less than 66.1 ps at either corner (``window-paths-d0``). The pin list is
B1's (``check-pin-list-d0``). The hand-off's timing model passes against the
layout at every corner and mode but ``scan_en`` in shift, where it gives up
to 38.1 ps less hold slack and is judged one-sided (``make handoff-D0``).
``make workload-d0`` gives 1.000 blocks per cycle and a latency of 6 at
``UQ_DEPTH`` 24 and 40 on the mended RTL. The occupancy proof reads none of
the changed files and was not run again. On the basis ``make power-table``
keeps the six tables' figures (21.329 to 19.288 mW) and ``make power-top-d0``
gives 178.200 mW for the top and 50.227 mW for the hub's part (the top less
six times table 0's 21.329 mW), against 178.171 and 50.197 mW for
``top_D0_6``. By ``make power-split-d0`` the hub's clock tree draws 1.688 mW
(1.612), ``u_ckpt`` 0.421 mW (0.423) and ``u_axi`` 0.036 mW (0.038), and the
spares 0.033 mW.

Power
-----

On the basis (the specification's Power measurement), from ``make
power-table`` and ``make power-split-d0``; the partition's own sign-off run
and the table 0 run agree (21.329 mW):

================================  =======  =======  =======
Figure                                 B1       C1       D0
================================  =======  =======  =======
Table 0                            24.591   24.635   21.329
Table 1                            24.072   24.117   20.837
Table 2                            22.675   22.719   19.560
Table 3                            22.365   22.409   19.280
Table 4                            22.364   22.408   19.281
Table 5                            22.371   22.415   19.288
Sum of the six                    138.438  138.703  119.574
Six times table 0                 147.546  147.811  127.974
Top                               198.339  198.659  178.215
Hub (top less six times table 0)   50.794   50.848   50.241
================================  =======  =======  =======

Against the targets (21.5 mW, 51.0 mW and 180.0 mW) the partition stands
0.171 mW under, the hub's part 0.759 mW and the top 1.785 mW. By unit, against
B1 (mW):

=================================  =======  =======  =======
Unit                                    B1       D0   Change
=================================  =======  =======  =======
Partition ``u_queue``                2.497    0.448   -2.049
Partition clock tree                 1.298    0.590   -0.708
Partition ``u_merge``                1.109    0.541   -0.568
Partition clock gates                0.009    0.053   +0.044
Partition banks                     19.199   19.191   -0.008
Hub clock tree                       1.843    1.676   -0.167
Hub ``u_ckpt``                       0.858    0.424   -0.434
Hub clock gates                      0.100    0.126   +0.026
Checkpoint macros                   43.653   43.681   +0.028
Hub spares                               -    0.034   +0.034
Other hub units                      4.340    4.298   -0.042
=================================  =======  =======  =======

The checkpoint gates save 0.434 mW against the plan's estimate of 0.35 mW.
The SRAMs have typical views only, so every figure is an estimate.
