Top level, clock tree to GDS and sign-off timing
================================================

The top was taken from placement to GDS by the stock flow on the router, with the slow and fast
corners loaded (the checkpoint macros' Liberty and the partition's slow and fast views in each) and
the partitions as the abstract and views of their routed layout. The outline is the one that
runs/bpu_outline.rst derives for the 85.32 um partition: a die of 602.1 x 120.42 um, channels of
5.4 um and a hub of 53.46 um. Run 10 follows run 9 of the placement record.

Command, from the project's root::

    make final-top picture-top
    signoff run signoff/bpu.toml --only slack,electrical,clocks,sdc,constrained,exceptions --out build/signoff/bpu.partial
    signoff run signoff/bpu.toml --only layout --out build/signoff/bpu.layout

Clock structure
---------------

Each clock runs from its east pin along the south strip to the hub's centre on LVT ``BUFx12f``
repeaters every 125 um or less (``flow/bpu/clock_trunk.tcl``, before detailed placement). There a root
buffer starts the tree of the hub's registers and clock gates (``clk_registers``,
``axi_clk_registers``), which the tree builder builds alone, and six branches of the same repeaters
run from the hub's centre through the south strip and up each partition's east channel to its clock
pin. The nearer branches start with pads, so that the six clock pins see about the same arrival.
After the tree, ``flow/bpu/clock_balance.tcl`` pads the root of the hub's tree until the hub's
registers see the partitions' pin arrival plus the partition's own insertion delay (160 ps at the
slow corner), and pads the register interface clock's root until it matches the core clock. The
checkpoint macros' clock pins stay on their ``ICGx4`` gates, which the tree builder balances as gated
branches.

================================== ============ ============ ========================================
Slow corner, mean of early and     Flow         Sign-off     Note
late arrival (ps)                  estimate     extraction
================================== ============ ============ ========================================
End of the core clock trunk        about 155                 Three repeaters over 350 um
Partition clock pins               335 to 372   315 to 349   Before padding 242 (``u_table0``) to
                                                             351 (``u_table5``)
Partition registers                about 538    475 to 509   Pins plus 160 ps
Hub registers before padding       402
Hub registers after six pads       550          522          Goal 538
Register interface registers       572          561          Eight pads, goal 550
================================== ============ ============ ========================================

The extracted branches on M6 and M7 are faster than the placement estimate that the branch pads were
sized by, so at sign-off the partitions' registers are 13 to 47 ps ahead of the hub's (about 30 ps on
average), where the estimate had them level.

The balance costs latency. From the east pin to the hub's centre and back out to ``u_table5`` is about
750 um of clock wire, some 350 ps at the repeaters' pace, before the partition's 160 ps by the
estimate (about 330 ps extracted). The hub's registers, balanced to the partitions' registers, see
522 ps at sign-off. The plan's "under about 350 ps" is not met and cannot be with this trunk and a
balanced tree. A tree with the hub's registers at their own 400 ps would leave the partitions'
registers about 120 ps late, which cost 31 ps of setup into the S5 registers and hold buffers on every
lookup bus in a trial on the same placement.

Runs
----

Figures are the flow's own estimates at both corners (setup at the slow corner, hold at the fast
one), except placement (slow corner, ideal clocks) and sign-off. Cells exclude 5,832 taps, the
partitions and fill.

============== ======== ========== ============ ============ ============ ==================
Stage          Cells    Area um2   Setup WNS    Setup TNS    Hold WNS     Overflow, router
                                   (ps)         (ps)         (ps)         violations
============== ======== ========== ============ ============ ============ ==================
Placement      12,271   1,821      +80.5        0            +24.7
Clock tree     13,034   1,922      +54.2        0            +10.0
Global route   18,261   2,338      +74.8        0            +11.8        0
Detailed route 18,261   2,338                                             0
Sign-off       18,261   2,338      +82.1        0            +11.6
============== ======== ========== ============ ============ ============ ==================

The tree added 158 buffers (128 on the core clock, 30 on the register interface clock) below the
trunks, branches and pads, and the hold repair 591 buffers after it. At global route the repair added
4,760 buffers on 4,404 nets, most of them nets into or over the partitions that it found needed
sharper edges, then removed 366 and added 845 hold buffers. Global routing ended with one
gcell edge one track over its adjusted capacity with free tracks left, 98% at the tightest spot (the
south-west corner of the hub), and detailed routing ended with no violation after its third pass
(964, 222, 56, then 0), with 206,397 um of wire and 157,570 vias.

Sign-off
--------

``--only slack,electrical,clocks,sdc,constrained,exceptions`` on the final DEF gives SIGNOFF PARTIAL
with all six checks passing::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
            note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: bpu_table
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    figures: period_ns=1.0417 setup_slack_ns=0.082097 hold_slack_ns=0.011602 timed_endpoints=11800

=============================== ========================== ===============================================
Figure                          Value                      Where
=============================== ========================== ===============================================
Setup slack, func, SS           +82.1 ps                   ``req_valid`` to ``u_predict.s0_addr_q[15]``
Hold slack, func, FF            +11.6 ps
Hold slack, func, SS            +31.0 ps                   A scan link between S5 direction registers
Setup slack, shift, SS          +4.92 ns
Clock latency, SS               522 ps clk, 561 ps axi_clk Mean of the top's registers
Clock skew                      23.9 ps                    ``clock_skew_ns``
Port register skew, clk         6.1 ps SS, 6.6 ps FF       Limit 52 ps, none of 247 over
Port register skew, axi_clk     6.8 ps SS, 10.0 ps FF      Limit 104 ps
Clock pin slew, TT              25.7 ps                    Limit 60 ps
Worst data slew, SS             105.5 ps                   A checkpoint clock gate's output, limit 320 ps
=============================== ========================== ===============================================

The register interface clock's registers are 40 ps later than the core clock's at the slow corner,
since its pads overshot their goal by 21 ps. A first sign-off run on the same flow, before the
clock structure's nets were renamed apart from its cells (see below), read +73.6 ps of setup and
463 ps of latency; the figures here are those of the final database. The two clocks are timed together and their crossings
pass with the slack above.

Layout
------

``--only layout`` on the same DEF and GDS gives SIGNOFF FAIL on the drop alone::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.3507 % (at most 2), 23.5 mV at u_ckpt.g_bank[3].u_bank.u_regfile (311.764, 74.352)
            fail drop/VSS: 3.5986 % (at most 2), 25.2 mV at u_ckpt.g_bank[0].u_bank.u_regfile (290.596, 44.16)
    figures: die_area_um2=72505 core_area_um2=70949 cell_area_um2=2337.6 wire_length_um=2.064e+05 power_mw=50.782

Routing has no opens, shorts or rule violations (``router_violations`` 0), no net above M7 and no
supply above M9. Utilization is 69.5% with the partitions counted as macros. Power is 50.8 mW at the
typical corner on the sustained workload, 43.5 mW of it the macros' stated figures. The worst drop of
both rails lies at the checkpoint macros in the hub's centre, each counted at 6 mW, which reach the
grid only through their M4 pins and the M5 straps of their macro grid; the drop is 1.35 and 1.6 points
over the top's 2% share. It is not yet mended.

The first layout run stopped in power and ir, because the clock structure's cells and nets had the
same names (``axi_clk_register_root_0_pad_0``), which the netlist reader refuses. The nets are now
named apart (``..._net_N``), and the flow was run again from detailed placement with the same
results.

B0 budgets
----------

The routed A0 layout was timed against the B0 budgets (request inputs 470 ps, prediction outputs
520 ps) with a copy of the functional SDC that changes only those two delays, in one router session a
corner with sign-off's extracted parasitics (``SS.spef``, ``FF.spef``) and the partition's views.

================================== =========== ===========
Paths, func                        A0 budgets  B0 budgets
================================== =========== ===========
Worst setup, SS                    +82.2 ps    +12.2 ps
Request inputs to S0, SS                       +12.2 ps
Prediction outputs, SS                         +152.4 ps
Worst hold, FF                     +11.6 ps    +11.6 ps
================================== =========== ===========

That session reads the A0 slack as sign-off does (+82.2 against +82.1 ps), so the B0 request paths
keep 12 ps. The worst runs from ``req_addr[15]`` to
``u_predict.s0_addr_q[15]``. The prediction outputs keep 152 ps at B0.

Run 11, clock trunk
-------------------

Run 11 rebuilds the power grid (runs/bpu_power.rst) and shortens the clock's path to the
partitions. Its trunk ends in the south strip below the hub's centre, where the six branches leave
along the strip, and only the hub's register root climbs to the hub's centre. In run 10 the branches
left from the hub's centre, so every partition's clock climbed about 50 um there and came back down.
Three changes to the balancing went with it:

- the branches' pads are sized to the latest branch that has none, since pads are only added and the
  latest padded branch had carried every later round one pad higher
- the branches are timed for padding with the capacitance that the extraction gives their M6 and
  M7 wires (about 0.10 fF a micron, ``CLOCK_TRUNK_CAPACITANCE``) in place of the estimate's 0.15 to
  0.18, which had made the long branches look later than they are, so that the near ones were
  padded past the farthest
- the first round of the hub's root pads stays below its goal, since it works from a guessed pad
  delay, and the second rounds to it (run 10's first rounds overshot by 12 and 21 ps)

Trials, all at 125 um repeater spacing with ``BUFx12f`` unless stated, slow corner, mean of early and
late arrival (ps). Sign-off figures come from the sign-off's extraction, the others from the flow's
own extraction of the routed layout, which read within 4 ps of it here.

=========================================== =========== ============ ================ ============
Trial                                       Partition   Hub          Setup, hold at   Source
                                            pins        registers    sign-off (ps)
=========================================== =========== ============ ================ ============
Run 10                                      315 to 349  522          +82.1, +11.6     Sign-off
Trunk ends in the strip, first and third    232 to 269  439          +112.7, +11.6    Sign-off
changes, branches at twice the width and
spacing
and the second change (run 11, without the  236 to 265  417          +84.8, +9.4      Sign-off
wider branches)
Repeaters every 250 um                      216 to 256  434                           Flow
Repeaters every 250 um, ``BUFx16f``         218 to 281  430                           Flow
=========================================== =========== ============ ================ ============

The wider branches (a non-default rule at twice the width and spacing on M6 and M7) changed no
arrival by more than 2 ps, since the extraction reads the same resistance and capacitance a micron
for them, so run 11 leaves them out. Repeaters every 250 um brought the farthest partition's pin 14 ps
earlier, but the placement estimate that sizes the pads misjudged the longer wires by up to 85 ps, so
the spread of the pins and the hub's registers grew. ``BUFx16f`` gained nothing over ``BUFx12f``.

At sign-off, run 11's core clock reaches its registers at 417 ps (522 in run 10) and the register
interface clock at 417 ps (561). The partitions' pins see 236 (``u_table5``) to 265 ps (``u_table2``),
so their registers see about 396 to 425 ps, 412 ps on average, against the hub's 417 ps. Port
registers lie within 5.2 ps of the mean (core clock) and 1.8 ps (register interface clock) at the slow
corner.

The plan's insertion delay of about 350 ps is not met. The trunk's repeaters give 34 to 42 ps a
stage of about 100 um, and the farthest branch, to ``u_table5`` at the east end, runs 297 um west to
the hub's centre and about 350 um back east and up its channel, which takes 237 ps to its pin. With
the partition's own 160 ps that is about 397 ps, and the pads of the nearer branches and the hub's
root hold every other register to it. The plan's figure assumed 600 um of clock wire at about 32 ps a
100 um. A branch that left the trunk at each partition's channel on its way west would bring the
farthest pin (``u_table2``, about 510 um west of the clock pin) within about 560 um of wire, some
35 ps less, or about 380 ps in all, at the cost of about 180 ps of pads on the branch to ``u_table5``.
That was not tried. A figure of 350 ps would also need repeaters faster than the 34 ps a stage seen
here.

The project's own checks on run 11's final layout:

================================== ======================================================= ========
Check                              Result                                                  Verdict
================================== ======================================================= ========
``make check-targets-top``         Channels 5.4 um, SLVT 10.6% of cells, no pin astray,    Pass
                                   supplies on M7 to M9
``make check-clocks-top``, slow    Insertion 432.8 to 453.6 ps, mean 439.6 (late, with     Fail
                                   derates), against 350; port registers within 5.9 ps
``make check-clocks-top``, fast    Mean insertion 254.7 ps, port registers within 13.5 ps  Pass
``make flat-timing``, slow         Setup +27.2 ps, hold +28.8 ps                           Pass
``make flat-timing``, fast         Setup +317.6 ps, hold +9.7 ps                           Pass
================================== ======================================================= ========

Run 11's hold slack at the fast corner is 9.4 ps, on a scan link between ``u_history.ghr_q`` bits,
below the flow's repair margin of 10 ps but above zero. Run 11 was signed off with ``--only
slack,electrical,clocks`` and ``--only layout``. The constraints are unchanged, and the checks sdc,
constrained and exceptions were not run again. The B0 budgets were timed on run 10 only.

Not checked
-----------

The partitions are timed by their Liberty views, not flat. The checkpoint macros have a typical view
only. DRC, LVS and the checks of function were not run at the top. The plan's insertion delay under
about 350 ps is not met (417 ps in run 11, 522 in run 10). Run 10's IR drop failed (above); run 11's
passes (runs/bpu_power.rst).

Run 12: branches at the channels
--------------------------------

Run 11's record put most of the insertion in the branch to ``u_table5``, which left the trunk below
the hub and ran back along the strip. In run 12 the core clock's trunk runs from the east pin along
the south strip to ``u_table2``'s channel, and each partition's branch leaves it at the channel east
of that partition and climbs straight to its clock pin; the hub's register root leaves below the
hub's centre as before. Repeaters stand every 250 um, which on M6 and M7 was faster than every 125 um
(14 ps on the farthest pin). The change is in ``flow/bpu/clock_trunk.tcl`` alone, and the top was
rerun from its floorplan. A first try with branches at the channels and repeaters every 125 um gave
373.8 ps.

================================== ============ ============
Slow corner unless marked          Run 11       Run 12
================================== ============ ============
clk latency at sign-off (ps)       417          354.2
axi_clk latency at sign-off (ps)   417          368.0
Setup / hold at sign-off (ps)      +84.8 / +9.4 +95.6 / +10.2
Partition clock pins, late (ps)                 204.4 to 225.0
Port registers from the mean, clk  5.2          9.1
``check-clocks-top`` mean (ps)     439.6        372.2
B0 request inputs (ps)             +44.8        +55.9
Flat timing, slow setup / fast     +27.2 / +9.7 +27.3 / +10.3
hold (ps)
================================== ============ ============

The partitions' registers now sit 0 to 20 ps after the hub's. Run 12 still misses 350 ps: the pads
at the hub's root (``BUFx2``, 31 to 36 ps each) overshoot their goal by about 14 ps, and the hub's own
tree takes about 210 ps below its tap, which only a faster tree could cut. ``u_table3`` to ``u_table5``
now share only the first one or two repeaters with the hub, so their pads lie off the common path and
the derates act on them on both sides; sign-off slack did not suffer.

Correction
----------

The power line of run 10 above misreads its own figure. The 43.5 mW that the run counted for the four
checkpoint macros is their stated 6 mW each (24 mW) plus the clock energy that their Liberty views
charge at each read and write clock pulse (19.5 mW), since the sign-off adds the stated figure to a
macro's own Liberty power. Of run 10's 50.8 mW the hub's standard cells drew 7.3 mW, with the
partitions at nothing. The split by group and by unit, on one stated basis, is in
runs/power_study.rst.
