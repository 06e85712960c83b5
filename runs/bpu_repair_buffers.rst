Top level, repair buffers at global route
=========================================

At global route the flow's design repair gave the top 4,800 buffers on 4,449 nets and resized 2,642
cells in run 12 (4,760 buffers on 4,404 nets in run 10), about a quarter of the top's own cells. Every
one of those nets met its slew, capacitance and fanout limits before the repair. The buffers came from
the router's crosstalk repair, which sharpens the edges of nets into or over hardened blocks whether
or not a limit is near. Run 13 turns that repair off from global route and keeps every limit as it
was.

Runs
----

Run 12 is the A0 build of commit ``c7546b5`` by ``make signoff``, on which the sign-off command gave
SIGNOFF PASS at both levels (the project's own ``check-clocks-top`` failed, as recorded before). Run 13
starts from run 12's clock tree database and repeats global route, detailed route and the finishing
steps with the crosstalk repair off, at four threads. Run 12's steps repeated the same way at four
threads gave the same global-route database byte for byte and the same final netlist and DEF, so the
two runs differ in that setting alone. Run 13 was signed off with::

    signoff run signoff/bpu.toml -j 4 --only logic,layout,decks,timing,gatesim

The checks of the RTL and its testbench (design, bench, coverage, mutants) were not run again, since
neither changed.

Cause
-----

The count comes from run 12's clock tree database, routed globally as the flow does it and timed on
the global-route estimate of the wires. Before the repair no pin was over its slew, capacitance or
fanout limit at either corner. The worst slew was 183 ps (``scan_out_buffer_7/Y``) against the kit's
320 ps, and the worst load 5.2 fF against 23.04 fF. The same check, with a slew limit of 40 ps set on
the design, reported 7,053 nets over it, so it does see a miss. Each new buffer was traced back to the
net of the original driver that it serves.

============================================ ======= ========= ======== ====================
Net class                                    Nets    Nets      Buffers  Nets over a limit
                                                     buffered           before the repair
============================================ ======= ========= ======== ====================
Into a partition                             562     479       590      0
In the strips, no partition pin              3,271   2,047     2,466    0
Hub, into or over the checkpoint macros      884     182       191      0
Hub, other                                   8,547   1,466     1,553    0
All                                          13,264  4,174     4,800    0
============================================ ======= ========= ======== ====================

Strip nets have pins beyond the hub's east or west edge and none on a partition. The table counts each
net of the database before the repair once, where the repair's own count is 4,449. No limit drove any
of the buffers:

- The partition views' pin limits are the kit's. Each output carries the 320 ps and 92.16 fF of the
  ``BUFx2`` that drives it inside the partition, and each input 296 to 320 ps, which is the 320 ps of
  the first cell inside less the slew that the partition's own wire adds.
- The flow gives the repair no slew or capacitance margin and no wire length. The longest net that got
  a buffer spans 126 um, and the longest routed net in run 13 is 136 um, so no strip net needs
  repeaters for a limit.
- With the crosstalk repair off and nothing else changed, the same repair on the same database added
  no buffer, resized no cell and left no pin over a limit. Its count of 546 long wires went with it,
  so that count is the crosstalk repair's own length rule and not a limit.

Run 12's global route reported::

    final |     +0.8% |    2642 |    4800 |          4449 |         0
    [INFO RSZ-0037] Found 546 long wires.
    [INFO RSZ-0039] Resized 2642 instances.
    [INFO RSZ-0038] Inserted 4800 buffers in 4449 nets.

and run 13's::

    final |     +0.0% |       0 |       0 |             0 |         0
    [INFO RSZ-0098] No setup violations found

Sign-off does not analyse crosstalk, and neither the kit nor the specification sets a limit for it.

Fix
---

The crosstalk repair is a router option, so its setting belongs in tools/ with the router's other
commands, and it is not there yet. Run 13 set it through a global-route hook outside the repository,
which sources ``flow/bpu/clock_layers.tcl`` and then turns the repair off. The database keeps the
setting, so detailed routing and the finishing steps ran with it too. No script in flow/ changed and
no limit was loosened. Until the setting is in tools/, ``make final-top`` builds run 12's layout.

Results
-------

Global-route figures are the flow's estimate from the saved global-route database at both corners.
Sign-off figures are from the runs named above. Cells exclude taps, fill and the partitions. Power is
sign-off's, on the sustained workload at the typical corner.

=================================== ================ ================
Figure                              Run 12           Run 13
=================================== ================ ================
Repair buffers at global route      4,800            0
Cells resized by that repair        2,642            0
Buffers removed by setup repair     328              0
Hold buffers at global route        219              178
Setup WNS at global route           +56.2 ps         +47.2 ps
Hold WNS at global route            +10.2 ps         +10.3 ps
Timing repair buffers, final        7,632            3,128
Top cells, final                    17,585           13,083
Cell area                           2,277.9 um2      1,921.7 um2
SLVT share of cells                 9.6%             3.5%
Wire, vias                          203,517 um,      200,461 um,
                                    153,709          128,644
Router violations, DRC              0, 0             0, 0
Setup, func, SS (sign-off)          +95.6 ps         +88.5 ps
Setup TNS (sign-off)                0                0
Hold, func, FF (sign-off)           +10.2 ps         +10.4 ps
Hold, func, SS (sign-off)           +27.7 ps         +25.3 ps
Worst data slew, SS                 105.8 ps         154.0 ps
Power, all                          197.54 mW        197.14 mW
Power, top's own cells              7.05 mW          6.64 mW
Leakage                             0.545 mW         0.525 mW
IR drop, VDD                        1.332%           1.332%
Clock latency, skew                 368 ps, 35.0 ps  367 ps, 34.1 ps
=================================== ================ ================

Run 13's sign-off passed all 22 checks that it ran::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
    figures: cell_area_um2=1921.7 wire_length_um=2.0046e+05 power_mw=197.14 setup_slack_ns=0.088509 hold_slack_ns=0.010428

Its worst slew is now on a partition's result net (``rebuffer1676/Y``, 154 ps against 320). The top's
own cells draw 0.41 mW less. Combinational logic draws 0.47 mW less and the registers 0.07 mW more,
since they now drive their nets directly. The partitions and checkpoint macros draw 190.5 mW in both
runs.

B0 budgets
----------

The setup that run 13 gives up lies on the request inputs. Run 12's crosstalk repair had put two more
buffers and SLVT cells on the fanout of ``req_valid`` to the S0 address registers, and without them
that path is 91 ps slower. The A0 budget hides this, since run 13's worst A0 path is an update input,
but the B0 budget shows it. ``make b0-budgets`` on each run's routed database and sign-off
parasitics gave:

================================== =========== ===========
B0 budgets                         Run 12      Run 13
================================== =========== ===========
Setup, SS                          +55.9 ps    +23.0 ps
Hold, FF                           +10.2 ps    +10.4 ps
================================== =========== ===========

The worst B0 path of run 13 runs from ``req_valid`` to ``u_predict.s0_addr_q[10]``. It still meets,
and the ECO may size these cells.

Not checked
-----------

Crosstalk was not analysed in either run. Flat timing, ``check-clocks-top``, the scan flush and the
record check were not run on run 13, and the runs table was not updated. Sign-off's DRC ran on 159 of
the die's 793 windows. The specification's floorplan gives both strips repeaters, and with the
crosstalk repair off the strips carry only the buffers that timing and hold repair add.
