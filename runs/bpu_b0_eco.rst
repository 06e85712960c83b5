Revision B0 by ECO on the routed A0 top
=======================================

Revision B0 (run ``top_B0``) was made from the rebuilt A0 (run ``top_14``:
the update-path review fixes, the SLVT clock tree and the router's crosstalk
repair turned off), with that build's partition views. The ECO moves the 91
update pins to the south edge and removes the repeaters of the old west
route, keeping in place the tail of each chain that hold needs. Commands,
from the project's root::

    make eco-b0 final-b0 equiv-b0 eco-clocks eco-size
    signoff run signoff/bpu_b0.toml -j 4 --out build/signoff/bpu_b0_full
    make timing-b0 B0_TIMING_B0="build/bpu_b0/orfs/results/asap7/bpu/base/6_final.odb build/signoff/bpu_b0_full/parasitics"

A0's sign-off parasitics for ``make timing-b0`` come from the A0 top's own
sign-off run of the same build.

============================== ============ ===================================
Step                           Wall time    Result
============================== ============ ===================================
ECO (``make eco-b0``)          about 10 s   175 repeaters removed, none added,
                                            moved or resized
Final steps and GDS            about 10 s   Database, DEF, netlist, SPEF, GDS
Equivalence (``equiv-b0``)     about 10 s   Both proofs pass
Clock and size checks          about 5 s    Both pass
Sign-off                       23 min       SIGNOFF FAIL; every layout,
                                            timing and logic check passes
Port timing (``timing-b0``)    about 5 s    Table below
============================== ============ ===================================

Trials
------

The ECO as it stood removed 177 repeaters and kept 109. Its new wires ran
west from the pins on M6, on the tracks next to the partitions' clock trunk,
which runs along the south strip at y = 3.3 to 3.5 um. Three of them
(``upd_addr[16]``, ``[11]`` and ``[8]``) ran beside it for 55 to 128 um, and
the trunk net of partitions 1 and 2 (``clk_trunk_net_2``) went from 19.33 to
21.02 fF in the flow's extraction. The ECO's session, timing both layouts
from A0's reference register, read::

    clock arrivals against A0: 5685 of 5798 moved by over 0.05 ps, the most 1.884 ps at u_table1/clk at slow; reference u_predict.s5_folds_q[37]$_SDFF_PP0_/CLK moved 0.590, 0.499 ps (slow, fast)

The update port nets were then held to M2 to M5. The trunk net came to
19.18 fF, no clock net changed by more than 0.34 fF, and the largest move of
a register's clock arrival was 0.8 ps earlier, at a hub register beside the
removed route. Global routing of the port nets then met more crowding on
M4::

    [INFO GRT-0752] Incremental routing of 91 nets left an overflow of 16. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Detailed routing ended with no violation after three passes (3, 1 and 0
violations).

``upd_ready`` had kept only the buffer next to its gate. Its chain of six
branches after the third buffer to a gate at x = 109 um, so the remaining
buffer drove the pin and, 153 um away, that gate, whose two repeaters had
gone. The ECO now keeps every buffer that also drives other logic, which is
three, and removes the three that serve the pin alone: 175 in all.

A copy of the ECO with a hold margin of 40 ps, to force a repair, inserted 93
hold buffers, every one on an update net, and took the worst update hold from
16.1 to 41.3 ps. Request, prediction and redirect slack moved by 0.1 ps at
most, and the whole design's worst hold stayed at 11.1 ps on a scan path
that the repair was not allowed to reach. Legalizing and routing the new
buffers moved a clock leaf net (``clknet_leaf_36_clk_registers``), which
stops the ECO. The copy only reported it, so that the timing could be read.

The ECO's own checks were seen to fail on bad input, each in a copy of the
script run on the rebuilt A0:

======================================== =======================================
Copy of the ECO                          Stop
======================================== =======================================
Pin pitch 3.0 um                         Pins from 140.7 to 410.7 um, outside
                                         the middle third
Limit at 1% of the cells                 175 changed against a limit of 143
``clk_trunk_net_2``'s wire destroyed     The router moved clock nets:
before routing                           ``clk_trunk_net_2``
A wire made on ``upd_addr[0]`` after the ``upd_addr[0]`` of a removed repeater
repeaters are removed                    keeps its net or its wire
A 2 um M4 stub added to ``upd_addr[0]``  Wiring faults: 1 in B0, 0 in A0
after routing
======================================== =======================================

Final run
---------

From the ECO's log::

    update ports 91, repeaters to remove 175, kept 111
    update pins: 91, centres from 256.284 to 295.164 um (38.880 um apart at the ends), every 0.432 to 0.432 um, on M5; middle third 200.700 to 401.400 um
    nets of the removed repeaters: 266, 175 deleted, 91 kept as update port nets with no wire
    update paths after routing: setup 91.5 ps, hold 16.1 ps
    nets routed again: 91 update, 0 clock, 2 other (_08313_, _09252_)
    wiring faults (opens, dead ends, rings): 0 in B0, 0 in A0; antenna faults 0, on 0 layers with antenna rules
    clock arrivals against A0: 3532 of 5798 moved by over 0.05 ps, the most -0.815 ps at u_update.uq_tag_q[7]$_SDFF_PP0_/CLK at slow; reference u_predict.s5_folds_q[37]$_SDFF_PP0_/CLK moved -0.058, -0.043 ps (slow, fast)
    cells: 14331 in A0, 0 added, 175 removed, 0 moved, 0 resized; 175 changed against a limit of 429 (3%)

The two other nets each moved a jog by under 0.3 um beside the new pins. The
worst predicted hold of a tail was 15.0 ps (``upd_addr[13]``), and the worst
after routing is 16.1 ps (``upd_addr[3]``). No repair ran. At the busiest
cut of the south strip (x = 268 um) the layouts have these wires across it:

========= ============ ============
Layer     ``top_14``   ``top_B0``
========= ============ ============
M2        82           103
M4        139          181
M6        79           79
========= ============ ============

Timing
------

``make timing-b0`` times both layouts against the B0 constraints, each with
its own sign-off parasitics and a corner a session, so each session picks its
own reference register as sign-off does. Functional mode; slack in ps.

=================================== ============ ============
Worst path                          ``top_14``   ``top_B0``
=================================== ============ ============
Request inputs, setup, SS           +46.8        +46.8
Request inputs, setup, FF           +291.6       +291.6
Request inputs, hold, FF            +17.2        +17.1
Prediction outputs, setup, SS       +159.1       +159.1
Prediction outputs, setup, FF       +323.1       +323.1
Prediction outputs, hold, FF        +52.3        +52.3
Update inputs, setup, SS            +116.9       +89.5
Update inputs, setup, FF            +298.8       +264.4
Update inputs, hold, FF             +66.9        +15.9
``upd_ready``, setup, SS            +90.0        +143.1
``upd_ready``, setup, FF            +302.7       +322.5
``upd_ready``, hold, FF             +164.2       +150.7
Whole design, hold, FF              +10.9        +10.9
=================================== ============ ============

The worst request path runs from ``req_valid`` to
``u_predict.s0_addr_q[19]`` and the worst prediction path to ``req_ready``
in both layouts. The worst update input is ``upd_valid`` to
``u_credit.credit_q[11]`` for setup, and ``upd_addr[3]`` to
``u_update.u0_q[43]`` for hold in B0. ``upd_ready`` runs from
``u_redirect.valid_q`` for setup and from ``u_credit.ready_q`` for hold.

The ECO's session, from A0's reference register in both layouts, gives
``upd_ready`` in both modes:

=============================== ============ ============
``upd_ready`` (ps)              ``top_14``   ``top_B0``
=============================== ============ ============
Functional, setup, SS           +104.4       +155.6
Functional, hold, SS            +323.3       +268.8
Functional, setup, FF           +313.3       +332.1
Functional, hold, FF            +159.5       +146.4
Shift, setup, SS                +5502.7      +5553.9
Shift, hold, SS                 +323.3       +268.8
Shift, setup, FF                +5711.7      +5730.5
Shift, hold, FF                 +159.5       +146.4
=============================== ============ ============

In that session request and prediction slack moved by 0.2 ps at most, and
the worst redirect hold went from +66.5 to +58.5 ps: ``rdr_id[4]`` runs
along the south strip beside the removed route and lost 5.0 fF of its
13.0 fF. In all, 890 nets outside the update bus changed their extracted
capacitance, 56 of them by over 1 fF, every one with wire in the south
strip. Sign-off's mean clock arrival moved from 287.4 to 288.1 ps at SS and
from 196.9 to 197.6 ps at FF, since the trunk net ``clk_hub`` gained 0.43 fF
in its extraction from the new wires under it. Each sign-off session picked
another reference register in B0 (``u_events.counter_q[178]`` in place of
``[131]`` at SS), and the port paths moved by 0.1 ps at most.

Sign-off
--------

``signoff run signoff/bpu_b0.toml -j 4`` on the final DEF and GDS::

    PASS  frozen       7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  slack        36 of 36 items passed, 151 s
    PASS  routing      6 of 6 items passed, 255 s
    PASS  drc          3 of 3 items passed, 1352 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bpu_table: build/signoff/bpu_table/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL bpu_b0 (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, levels, record; not applicable: lock, antenna, rebuilt, faults

=============================== ============ ============
Figure                          ``top_14``   ``top_B0``
=============================== ============ ============
Setup slack, SS (ps)            +57.3 (A0    +47.1 (B0
                                budgets)     budgets)
Hold slack, FF (ps)             +10.9        +10.9
Placed cells                    14,331       14,156
Wire length (um)                210,878      202,792
Clock skew (ps)                 9.6          9.1
Port register skew (ps)         4.9          4.9
DRC and router violations       0            0
``eco_changed_pct``                          1.22
``nets_rerouted``                            268
=============================== ============ ============

``nets_rerouted`` counts the 175 nets deleted with the repeaters, the 91
update port nets and the two nets with moved jogs. The frozen check finds no
change to the ports, the logic, the clock tree or the outline, and the update
pins are the only changes to the pin shapes and their order. The antenna
check has nothing to judge, since the kit has no antenna rules.
``make equiv-b0`` proves B0's netlist equal to the A0 layout's netlist
register by register, scan chains included, and to A0's synthesized netlist
with ``scan_en`` at 0. ``make eco-clocks`` finds the clock cells, places and
connections identical and no clock net with another wire length, and
``make eco-size`` counts 1.22% of the top's cells changed and none of the
partition's.

``tests/check_targets.tcl`` passes on B0 with
``CHECK_TARGETS_UPDATE_EDGE=south``. It fails on B0 without it (91 pins on the
south edge, not the west), on A0 with it, and on a copy of B0's DEF with
``upd_wrap`` moved to x = 450 um (outside the middle third of the south
edge).

Failed and not checked
----------------------

The failing checks are not B0's own. The testbench reaches inside the
design (``dut.u_table0`` and 192 more places), which the design check
refuses and which the netlist builds of the bench cannot resolve, so design,
power, ir, gatesim and mutants fail. The ``full_queue`` run fails its
partition checks (bench and coverage), and the partition's own sign-off of
the same build says FAIL, which fails levels. The A0 top's sign-off of
the same build fails on the same checks. ``runs/signoff.csv`` has no row for
B0, since this run was not recorded. Static drop was therefore not measured
for B0.

Flat timing, the clock checks of ``tests/check_clocks.tcl`` and the hand-off
views were not run on B0.

Pin buffers
-----------

After the runs above, ``make handoff-B0`` found B0's timing model 10.3 to 12.6 ps away from the layout
on update inputs (``upd_addr[41]``: setup 260.8 ps in the layout, 248.2 ps in the model; hold 149.2 and
160.9 ps), against the hand-off's tolerance of 10 ps. Each pin drove the long wire west to its tail
repeater, which the model lumps at the port as 23.9 fF. The ECO now puts a ``BUFx6f_ASAP7_75t_R`` beside
each update input pin, and credits it with 11 ps in the tail prediction. In the release 1.0 build
(commit ``c35f040``) the ECO removed 193 repeaters and added 90 buffers (1.97% against 3%), the worst
update hold in the ECO's session was 20.6 ps, and the models agree with B0's layout within 3.7 ps. B0
gave SIGNOFF PASS with ``--release`` (setup +47.1 ps, hold +10.9 ps). ``make timing-b0`` was not run
again on that build.
