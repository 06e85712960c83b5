Table partition of the 1,080 MHz grade
======================================

The partition of the 1,080 MHz grade (``bpu_table_1080``) is the released partition closed again at
925.926 ps. Its RTL, outline, bank placement, power grid, scan chain and pins are those of run G, and
its speed comes from synthesis at the grade's period. The flow configuration
(``flow/bpu_table_1080/config.mk``) includes the released one and changes two things: the functional
SDC is the grade's, and every signal pin is placed where run G has it before the pin placer runs.
The port budgets are the grade's SDC as committed (560 ps for the hub's inputs, 600 ps for the
results, 560 ps for credit, parity error and scan, 100 ps for ``cfg_untagged``), and none was
changed.

Starting point
--------------

Run G, timed at 925.926 ps with the grade's SDC (``make retime-1080``), misses by 69.1 ps at the
slow corner. Its worst path leaves a bank and ends at a merge register::

    137.5  137.5   clock network delay (propagated)
    239.8  377.3 v g_bank[2].u_bank.u_ram/rd_out[0] (fakeram_256x64)
     43.9  421.2 v _20042_/Y (AO32x1_ASAP7_75t_L)
    ...
     75.2 1029.0 v _22656_/Y (AO33x2_ASAP7_75t_R)
     36.0 1065.1 v _22657_/Y (AO21x1_ASAP7_75t_R)
                 -69.1   slack (VIOLATED)

After the bank's clock-to-output of 240 ps, 688 ps of logic follow, almost all of it LVT and RVT.
The netlist was synthesized for 1,041.667 ps, where 1.6% of the placed cells were SLVT, and repair
after placement only sizes cells along a structure that synthesis chose for the longer period. The
same cause holds for the other failing classes (bank writes -45.8 ps, lookup -48.7 ps, inputs
-30.7 ps, queue -7.9 ps), so the fix starts at synthesis.

Runs
----

Run 1080_A synthesizes the released RTL at the grade's period (``TABLE_SYNTH_SDC``) and places and
routes it with the released settings. The netlist has 15,491 cells, 1,283 of them SLVT (8.3%), where
the released one has 15,540 with 932 (6.0%). Synthesis estimates the period met with 4 ps to spare.
The layout meets at every class, but the pin placer placed the pins anew for the new netlist: 104
of the 111 signal pins moved (``lk_set[0]`` from x = 60.780 um to 45.132 um). The top is laid out
against run G's pins, and no path report asked for a move (inputs +47.2 ps, outputs +54.6 ps), so
run A was rejected.

Run 1080_B takes the same netlist and places every signal pin from run G's final DEF, on its layer
and at its centre, before the pin placer runs (``flow/bpu_table_1080/pins.tcl``). Its DEF pins and
its abstract's pins equal run G's. The hook stops the flow when the released DEF and the design
differ in their pins: on a copy of run G's DEF without ``lk_set[0]`` it ends with "placed 110 pins of
the released layout, the design has 111 signal pins". It reads run G's final DEF, so the released
partition must be built first. Run B's worst slack came out 10.5 ps better than run A's. That is
within what another placement draw gives, and no report ties it to the pins.

Worst slack by path class on the final layout, in ps (``make classes-table-1080``: setup at the slow
corner, hold at the fast corner, extracted parasitics):

======================= ========= ========= =========
Class                   Run G at  1080_A    1080_B
                        925.9 ps
======================= ========= ========= =========
Bank reads              -69.1     +24.7     +35.2
Bank writes             -45.8     +46.4     +44.4
Merge and apply         -69.1     +24.7     +35.2
Queue                   -7.9      +59.4     +41.3
Lookup                  -48.7     +45.5     +57.3
Inputs                  -30.7     +47.2     +41.3
Outputs                 +66.1     +54.6     +53.2
Hold, fast corner       +18.3     +15.3     +18.7
SLVT share of cells     1.6%      4.0%      4.2%
Utilization             52.6%     52.8%     52.6%
Hold buffers            676       791       710
Power, global route     23.3      28.2      28.2
estimate (mW)
======================= ========= ========= =========

Power is the flow's estimate at the slow corner with the default activity, run G at its own period.
Both runs reached detailed routing with no overflow and timing met at global route, and routed with
no violation.

Figures of run 1080_B
---------------------

================= ======== ========== ======== ============ ============ ==========
Stage             Cells    Area um2   Util.    Setup WNS    Hold WNS     Overflow,
                                               (ps)         (ps)         DRC
================= ======== ========== ======== ============ ============ ==========
Placement         17,345   2,382      51.0%    -28.3        +7.6
Clock tree        17,975   2,445      52.3%    +12.6        +20.0
Global route      18,049   2,456      52.6%    +24.2        +20.0        0
Detailed route    18,049   2,456      52.6%                              0
Sign-off          18,049   2,456      52.6%    +38.1        +18.4
================= ======== ========== ======== ============ ============ ==========

Cell counts include the 821 taps. The worst setup paths of the final layout still leave a bank for
the merge registers, now with SLVT cells on the first stages::

    131.3  131.3   clock network delay (propagated)
    239.8  371.1 v g_bank[3].u_bank.u_ram/rd_out[8] (fakeram_256x64)
     36.3  407.4 v _20160_/Y (AO32x1_ASAP7_75t_SL)
     41.4  448.8 v _20161_/Y (AO221x2_ASAP7_75t_SL)
    ...
     35.0  960.6 v _22172_/Y (AO21x1_ASAP7_75t_R)
    111.7 1037.6   clock network delay (propagated)
                  35.2   slack (MET)

    u_merge.merge_data[140]$_DFFE_PP_/D    995.85  960.66   35.19 (MET)
    u_merge.merge_data[216]$_DFFE_PP_/D    980.01  944.04   35.97 (MET)
    op_q[34]$_DFFE_PP_/D                   983.75  942.43   41.32 (MET)

The worst hold path at the fast corner enters the queue's operation register from ``uq_valid``
(+18.7 ps). The bank clock pins arrive about 20 ps after the merge registers (131.3 ps against
111.7 ps on the worst path), which bank reads pay and bank writes gain. With both classes met by 35
and 44 ps, the clock tree was left as the released flow builds it, so no skew change needed a new
look at hold.

Sign-off
--------

``signoff run signoff/bpu_table_1080.toml --out build/signoff/bpu_table_1080`` on run 1080_B passes
28 checks. The only failure is ``record``, because ``runs/signoff.csv`` has no row of this level yet
and the run was made without ``--record``.

=============================== ============ ============
Figure                          Run G        1080_B
=============================== ============ ============
Period (ps)                     1,041.667    925.926
Setup slack, func, SS (ps)      +48.5        +38.1
Hold slack, func, FF (ps)       +18.0        +18.4
Synthesized cells               15,536       15,487
Cell area (um2)                 2,430.7      2,432.5
Wire length (um)                102,618      108,991
Power (mW)                      24.6         27.5
=============================== ============ ============

Run G's figures are its sign-off record. Run 1080_B also reads +5.25 ns of setup slack in shift
mode, 0.32% static IR drop, 120 ps of clock latency and 6.3 ps of skew at the slow corner, no router
or DRC violation, and 26 of 30 mutants caught.

The bench ran at 925.926 ps on the grade's top, with the partition as each of its six tables. Power
and IR drop are estimates, since the banks have a typical view only and their power is the limits'
3.375 mW each. Flat timing of the grade's top with these views, the scan shift simulation and
``make equiv-table`` on the grade's netlist were not run here.

.. image:: bpu_table_1080.png

The picture is run 1080_B's final layout (``make picture-table-1080``).
