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
sharper edges (RSZ-9972), then removed 366 and added 845 hold buffers. Global routing ended with one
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

=============================== =========== =================================================
Figure                          Value       Where
=============================== =========== =================================================
Setup slack, func, SS           +82.1 ps    ``req_valid`` to ``u_predict.s0_addr_q[15]``
Hold slack, func, FF            +11.6 ps
Hold slack, func, SS            +31.0 ps    A scan link between S5 direction registers
Setup slack, shift, SS          +4.92 ns
Clock latency, SS               522 ps clk, 561 ps axi_clk (mean of the top's registers)
Clock skew                      23.9 ps    ``clock_skew_ns``
Port register skew, clk         6.1 ps SS, 6.6 ps FF (limit 52 ps), none of 247 over
Port register skew, axi_clk     6.8 ps SS, 10.0 ps FF (limit 104 ps)
Clock pin slew, TT              25.7 ps (limit 60)
Worst data slew, SS             105.5 ps at a checkpoint clock gate's output (limit 320)
=============================== =========== =================================================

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

Not checked
-----------

The partitions are timed by their Liberty views, not flat. The checkpoint macros have a typical view
only. DRC, LVS and the checks of function were not run at the top. IR drop fails (above), and the
plan's insertion delay under about 350 ps is not met (522 ps).
