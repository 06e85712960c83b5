Revision B0 by ECO on the routed A0 top
=======================================

Revision B0 was made from the reference A0 layout, a rebuild of commit
``c7546b5`` (top run 12) that passed sign-off at both levels, with the
partition's views and sign-off of that rebuild. The ECO moves the 91 update
pins to the south edge and removes the repeaters of the old west route. It
keeps, in place, the tail of each update net's repeater chain that hold at
the fast corner needs. Commands, from the project's root::

    make final-b0 equiv-b0
    signoff run signoff/bpu_b0.toml --record
    make timing-b0

============================== ============ ===================================
Step                           Wall time    Result
============================== ============ ===================================
ECO (``make eco-b0``)          about 20 s   359 repeaters removed, none added,
                                            moved or resized
Final steps and GDS            about 15 s   Database, DEF, netlist, SPEF, GDS
Equivalence (``equiv-b0``)     about 15 s   Both proofs pass
Sign-off                       11.5 min     SIGNOFF PASS, 29 checks
Port timing (``timing-b0``)    about 1 min  Table below
============================== ============ ===================================

Trials
------

The first trials ran on an earlier build of the A0 top (17,229 placed
cells, limit 517), with only the last repeater of each chain kept. With the repairs on global-route estimates, the unchanged A0 paths read
-36.1 ps of setup where the extracted wires give +42 ps, and the repairs
changed far more than the budget::

    cells: 17229 in A0, 405 added, 434 removed, 208 moved, 915 resized; 1047 changed against a limit of 517 (3%)

With the repairs on extracted wires, 65 endpoints came out under 5 ps of hold
slack at the fast corner, the worst at -27.0 ps on ``u_update.u0_q[54]``. The
hold repair added 194 buffers, 629 changes in all. The tails were then chosen
from the A0 timing for 10 ps of predicted hold slack, which removed 329
repeaters, needed no repair, and left the worst hold at 9.7 ps by the
router's extraction.

On the reference layout, a copy of the script that keeps only the last
repeater removes 460, leaves 25 endpoints under 5 ps of hold (the worst at
-11.5 ps), and the hold repair adds 136 buffers. That is 596 changes against
a limit of 528, and the script stops::

    cells: 17585 in A0, 136 added, 460 removed, 0 moved, 0 resized; 596 changed against a limit of 528 (3%)
    Error: b0_last_only.tcl, 332 the ECO changes more than 3% of the top's cells

Tails for 10 ps removed 373 repeaters, and sign-off read 7.9 ps of hold on
``upd_addr[5]`` to ``u_update.u0_q[45]``, which the prediction had put at
10.2 ps. The target was raised to the flow's hold margin plus 5 ps (15 ps),
which removed 357. Reading the constraints after the parasitics, as sign-off
does, removed two more, and the final ECO removes 359 of the 551 repeaters
and keeps 192. ``upd_ready`` and one input keep one repeater, 77 inputs keep
two and 12 keep three.

Timing
------

``make timing-b0`` times the A0 layout and B0 against the B0 constraints,
each with its own sign-off parasitics, a corner a session. Setup is at the
slow corner unless marked. Slack in ps.

=================================== ============ ============
Worst path                          A0           B0
=================================== ============ ============
Request inputs, setup               +53.3        +56.4
Prediction outputs, setup           +80.0        +83.5
Update inputs, setup                +95.8        +136.8
``upd_ready``, setup                +121.0       +329.3
Update inputs, setup, fast          +304.3       +324.9
Request inputs, hold, fast          +24.3        +24.5
Prediction outputs, hold, fast      +46.7        +40.2
Update inputs, hold, fast           +53.1        +19.0
``upd_ready``, hold, fast           +173.5       +65.0
Whole design, hold, fast            +10.2        +10.2
=================================== ============ ============

The worst request path runs from ``req_valid`` to
``u_predict.s0_addr_q[15]`` and the worst prediction path to ``req_ready``,
in both layouts. The worst update input is ``upd_valid`` to
``u_credit.ready_q`` for setup, and ``upd_addr[11]`` to
``u_update.u0_q[51]`` for hold in B0. Paths that the ECO did not touch
moved by up to 6.5 ps. The constraints time the ports from the register
whose clock arrival lies nearest the mean. The clock paths' extracted delays
differ by up to 0.3 ps, since wires beside them changed, and B0's sessions
pick another register (``u_events.update_errors_q[90]`` in place
of ``u_predict.block_q[427]`` at the fast corner).

Sign-off
--------

``signoff run signoff/bpu_b0.toml --record`` on the final DEF and GDS::

    PASS  frozen       7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 55 s
    PASS  slack        36 of 36 items passed, 43 s
    PASS  drc          3 of 3 items passed, 689 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       51 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpu_b0: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

=============================== ============ ============
Figure                          A0           B0
=============================== ============ ============
Setup slack, SS (ps)            +95.6 (A0    +55.6 (B0
                                budgets)     budgets)
Hold slack, FF (ps)             +10.2        +10.2
Placed cells                    17,585       17,226
Wire length (um)                203,517      195,803
Clock latency (ps)              368.0        368.0
Port register skew (ps)         29.3         29.3
IR drop                         1.33%        1.33%
``eco_changed_pct``                          2.04
=============================== ============ ============

The frozen check finds no change to the ports, the logic, the clock tree or
the outline, and the update pins are the only changes to the pin shapes and
their order (``cells_removed=359``, ``nets_rerouted`` counts the removed
repeaters' nets with the 91 update nets). The partition is A0's, and its
sign-off is A0's (levels). ``make equiv-b0`` proves B0's netlist equal to
the A0 layout's netlist register by register, scan chains included, and to
A0's synthesized netlist with ``scan_en`` at 0.

The own checks were seen to fail on bad input. With the repeater that
``upd_valid`` drives (``load_slew4497``) changed to an inverter in a copy of
B0's netlist, the equivalence checker found a difference in both proofs and
the script behind ``make equiv-b0`` exited with 1. The ECO script stopped over its limit in the trial
above. With ``max = 1.0`` in a copy of the configuration, goals failed with
``eco_changed_pct: 2.0415 (at most 1)``. ``make timing-b0`` failed while B0's
sign-off parasitics did not exist.

A second sign-off run without ``--record`` compared the figures with the
recorded ones and gave ``SIGNOFF PASS bpu_b0: 30 passed``.

Flat timing
-----------

``tests/flat_timing.tcl`` was run by hand on B0 with the B0 constraints, the
flow's SPEF of each level and the partition's netlist under each instance,
since ``make flat-timing`` reads the A0 top and constraints. It reads setup
+27.3 ps at the slow corner and hold +10.3 ps at the fast corner, the same
as the A0 layout against the B0 constraints. The worst setup path runs from
``u_table5``'s lookup result registers to the hub's S5 direction registers.

Not checked
-----------

The clock checks and the floorplan targets were not run on B0. The pin-side
check of the floorplan targets expects the update pins on the west edge, as
in A0, and would fail on B0. The B0 hand-off views were not written.
