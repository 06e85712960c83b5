Table partition, clock tree to GDS and sign-off timing
======================================================

The partition is carried from placement to GDS by the stock flow on the router, with both corners
loaded (slow and fast, the banks' Liberty in each). Clock wires are estimated on M5, the tree's
repair is left to a hook that marks the tree as built and reads the SDC again before repair and
detailed placement, so that the port budgets count from the mean clock arrival. The outline is
derived in the floorplan record. Run names follow that record.

Bank clock pins
---------------

Each bank's clock comes from an ``ICGx4`` in its wrapper, whose clock pin is a sink of the one
register tree (2,316 sinks: the registers and the four gates). The tree builder balances the gated
branches against the registers, so the banks' clock pins arrive close to the registers. A trial on run
A's placement took the bank clock pins off their gates during the tree and put them back after, so
that the gates would be plain leaves:

=============================== ================= =================
Run A, clock tree stage         Gated branch      Bank pins off
                                balanced (kept)   during the tree
=============================== ================= =================
Register latency, slow (ps)     167 to 194        163 to 166
Bank clock pins, slow (ps)      204               278
Clock buffers                   71                92
Hold buffers                    280               737
Cell area (um2)                 1,849             1,910
=============================== ================= =================

With the gates as leaves, the banks are clocked one gate delay (about 110 ps) after the registers,
and hold into their inputs took 457 more buffers. The balanced tree was kept. On run E the bank
clock pins arrive at 176 to 211 ps at the slow corner (early and late, with the 5% derates) against
a mean register arrival of 160 ps, and at 94 to 116 ps at the fast corner against 88 ps, so they
are clocked 20 to 35 ps after the registers' mean.

Hold margin
-----------

With a hold margin of 10 ps, run B2 met hold at global route (+10.1 ps), and the flow's own report
on the extracted layout read -2.7 ps into a bank's ``addr_in`` and -1.0 ps at two port registers at
the fast corner. The margin was raised to 20 ps. On run C the same report still read -5.7 ps into a
bank's ``we_in``, while sign-off read +17.9 ps at that bank on the same layout and the router's own
extraction in a post-route repair read +13.0 ps (nothing to repair). The flow's report therefore
times routed stages no longer, and the post-route repair was dropped. The margin stays at 20 ps,
which sign-off reads as 15 to 18 ps of hold slack on runs C to E, more than the 4 to 6 ps that
timing across the hierarchy is known to lose. It costs about 600 hold buffers (about 50 um2).

Figures of run E
----------------

Netlist of 14,900 cells (2,612 registers, 1,929 um2 of cells), core 84.456 by 88.56 um. Slack by
the flow's estimates at both corners, sign-off's at the end.

================= ======== ========== ======== ============ ============ ============ ==========
Stage             Cells    Area um2   Util.    Setup WNS    Setup TNS    Hold WNS     Overflow,
                                               (ps)         (ps)         (ps)         DRC
================= ======== ========== ======== ============ ============ ============ ==========
Placement         16,637   2,300      49.2%    +43.3        0            +8.5         
Clock tree        17,596   2,382      51.0%    +18.7        0            +20.0        
Global route      17,674   2,398      51.3%    +14.5        0            +20.0        0
Detailed route    17,674   2,398      51.3%                                           0
Sign-off          17,674   2,398      51.3%    +36.0        0            +15.4
================= ======== ========== ======== ============ ============ ============ ==========

The tree has 78 buffers, 895 hold buffers went in after it and 78 more at global route. Global
route ended with no overflow (25.7% of the tracks used, the tightest spot at 104% of what detailed
routing can fill), and detailed routing ended with no violation after six passes. Cell counts
include 821 taps and areas leave out fill.

Sign-off
--------

``signoff run signoff/bpu_table.toml --only slack,electrical,clocks --out
build/signoff/bpu_table.partial`` on run E's final DEF gives SIGNOFF PARTIAL with the three checks
passing::

    PASS  slack        36 of 36 items passed, 43 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  electrical   13 of 13 items passed, 43 s
            note: neither Liberty nor the SDC limits fanout
    PASS  clocks       10 of 10 items passed, 107 s
    figures: period_ns=1.0417 setup_slack_ns=0.036029 hold_slack_ns=0.015428

=============================== ======== ======== ========
Figure                          Run C    Run D    Run E
=============================== ======== ======== ========
Setup slack, func, SS (ps)      +22.0    +30.9    +36.0
Hold slack, func, FF (ps)       +17.7    +16.2    +15.4
Setup slack, shift, SS (ns)     +5.18    +5.18    +5.19
Clock latency, SS (ps)          150      160      160
Clock skew (ps)                 11.0     10.4     16.2
Port register skew (ps)         5.9      5.1      8.6
Clock pin slew, TT (ps)         30.9     25.2     31.6
=============================== ======== ======== ========

The worst setup path runs from a merge register's bank field to its dirty flag
(``u_merge.merge_bank[8]`` to ``u_merge.merge_dirty[2]``), the worst hold path is a scan link
between queue entries. Every path through a bank is an estimate, since the banks have a typical
view only and carry a 10% derate. Fanout has no limit to be held to. Nothing failed, so the flow
needed no fix for these checks. A second partial run on the same DEF (placement, macros, grid and
routing, into the partition's own build folder) passes too, with no router violation and 181,822
vias. DRC, LVS, antennas, power, IR drop and the checks of function were not run.

Views
-----

``make views-table`` writes the abstract and the slow, typical and fast timing views of run E, each
corner in a session of its own, from the routed database with its extracted SPEF and the functional
SDC without ``set_driving_cell`` (``scan_en`` free, so that the shift paths keep their arcs). The
clock-to-output of ``res_hit[0]`` at the smallest load reads 286, 196 and 146 ps, so no view took
another corner's delays. The abstract is 85.32 by 89.64 um with 111 signal pins and the two supply
pins on M6. The views keep the SDC's 5% derates, so the top's own derates come on top of them.

Equivalence
-----------

Run E's synthesized netlist is equivalent to the RTL, with ``scan_en`` held at 0 and the banks
compared at their pins, when the reference is built at the package's queue depth. ``make
equiv-table`` still fails (344 registers without a partner, the entries 32 to 39 of the queue among
them), because its script builds the reference at a depth of 32 unless it is told another one. The
routed netlist, with its scan chain and repair cells, was not checked.
