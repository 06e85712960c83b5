Clock insertion delay of the top
================================

The specification keeps the insertion delay at the slow corner under about 350 ps (section Clock
tree). On run 12 of the top (Top level, clock tree to GDS and sign-off timing) sign-off read 354 ps
for the core clock and 368 ps for the register interface clock, and ``make check-clocks-top`` read
364.0 to 399.3 ps at the registers, late and with the derates, against its limit of 350 ps. This
record follows the delay through the partition's tree, the top's trunk and the hub's trees, and
ends with partition run F and top run 13, which meet the limit with 34 ps to spare. Run 12's
figures come from a rebuild of its commit (partition run E and top run 12), which passed sign-off at
both levels.

The partition's tree
--------------------

On run E the partition's registers see the clock 160 ps after its pin at the slow corner. The tree
builder picked RVT buffers in three levels, and the cells take most of the time (late arrivals with
the derates):

=================================== ================ =========== =============
Partition run E, slow corner        Cell             Fanout      Arrival (ps)
=================================== ================ =========== =============
Port driver and wire to the root    ``BUFx4`` (SDC)                   14
Root                                ``BUFx12f`` RVT  4                51
Second level                        ``BUFx24``,      16 to 19    104 to 111
                                    ``BUFx16f``,
                                    ``BUFx12`` RVT
Leaves                              ``BUFx10``,      35 to 40    168 to 183
                                    ``BUFx12`` RVT
Bank clock pins                     second level,                196 to 203
                                    ``ICGx4`` RVT,
                                    ``BUFx16f`` RVT
=================================== ================ =========== =============

Wire adds 2 to 13 ps a level. The partition's flow was run again from its placement with other
settings of the tree builder. The mean is that of the registers' early and late arrivals, with the
derates, on the flow's extraction of the routed partition:

=================================== ========== ================ ======== ================
Trial on run E's placement          Mean (ps)  Registers (ps)   Levels   Hold buffers,
                                                                         tree and global
                                                                         route
=================================== ========== ================ ======== ================
RVT, as chosen by the tree builder  160.4      154.6 to 167.5   3 to 4   895 + 78
LVT buffers only                    135.2      131.5 to 140.4   3        684 + 62
SLVT buffers only (run F)           116.6      113.9 to 120.4   3 to 4   609 + 51
SLVT, clusters of 64                118.2      115.4 to 122.7   3        697 + 60
SLVT, slew aim 50 ps                118.7      114.7 to 125.7   3        588 + 61
SLVT, slew aim 60 ps                117.7      114.0 to 120.5   3        605 + 46
SLVT, ``BUFx24`` root               124.4      121.8 to 127.3   3        659 + 37
SLVT, clusters 40 um across         121.3      117.2 to 125.3   3        713 + 34
SLVT, rule on every level           116.9      114.0 to 121.3   3 to 4   609 + 49
SLVT, ``BUFx12f`` to ``BUFx24``     117.0      112.9 to 120.5   3        574 + 61
=================================== ========== ================ ======== ================

No setting gave fewer than three levels, and no larger buffer, cluster or wire setting beat the plain
SLVT list, whose root drives eight second-level buffers over 13 ps of M5 and M6 wire. Clock
inverters offered beside the buffers were not taken. Run F builds the tree of SLVT buffers alone
(``CTS_ARGS`` in the partition's settings). The bank clock pins arrive 3 to 8 ps after the registers'
mean. With the pin driven at the 22 ps slew of the top's branch repeater and no driving cell, the
registers see 106 ps behind the pin at the slow corner (147 ps on run E), which is now the top's
``TABLE_CLOCK_INSERTION``. The old 160 ps counted the SDC's port driver, which the top's branch
repeater replaces.

Run F passed ``signoff run signoff/bpu_table.toml --only slack,electrical,clocks,sdc,constrained,exceptions``
and ``--only placement,routing,lvs``. Run E's figures come from its full sign-off run.

========================================== ================== ==================
Partition, sign-off                        Run E              Run F
========================================== ================== ==================
Clock arrival, slow corner                 159.7 ps           115.4 ps
Clock skew                                 16.2 ps            7.5 ps
Port registers from the mean, slow         7.8 ps             4.4 ps
Clock pin slew, typical                    31.6 ps            28.7 ps
Setup, slow                                +36.0 ps           +33.8 ps
Hold, fast                                 +15.4 ps           +16.6 ps
Hold buffers                               973                660
Utilization, SLVT share of cells           51.3%, 4.3%        50.9%, 2.0%
========================================== ================== ==================

``make check-clocks-table`` on run F reads 118.4 to 125.6 ps at the slow corner (mean 121.5), with the
port registers within 4.1 ps of the mean and the banks within 4.1 ps of each other.

The top's trunk, trees and pads
-------------------------------

With run F's views alone, and run 12's balancing, the registers came to 312.7 ps on average, but
those of the register interface clock stayed at 385 ps. Four of them
(``u_axi.bvalid_q``, ``rvalid_q``, ``read_ready_q``, ``write_ready_q``) stand at the east edge beside
their output pins, about 300 um east of the hub's centre, and the RVT tree that reaches them took five
levels and 256 ps below its root. The following changes were then made, and top run 13 carries them
all:

- the hub's register tree and the register interface clock's tree are built of SLVT buffers
  (``CTS_ARGS`` of the top), which took the former from 165 to 193 ps below its root to 121 to
  139 ps and the latter from 220 to 226 ps to 162 to 166 ps, by the tree builder's own figures
- the trunk and branch repeaters are SLVT ``BUFx12f``, which brought the partitions' pins 27 ps
  earlier
- the branch pads are placed after the tree, with the root pads, in ``flow/bpu/clock_balance.tcl``.
  Both are timed with the extracted capacitance of the M6 and M7 wires. Run 12 timed the pins so but
  the hub's registers with the flow's own wire values, about 40 ps later, and its pads, sized by a guessed
  delay, overshot by 14 ps on top of that
- each pad is added in the threshold voltage that brings its pin nearest to the goal, and each cell
  of the chain is then trimmed the same way. A ``BUFx2`` pad adds 15 to 30 ps by its flavour and
  load, and a branch repeater 23 to 40 ps. A second round takes the first round's pads out, since
  they lighten the trunk
- after detailed routing, ``flow/bpu/clock_trim.tcl`` extracts the layout and sets the flavour of
  every pad, branch repeater and root once more, so that the pins meet their mean, the hub's
  registers the partitions' registers and the register interface clock the core clock by the
  extracted arrivals. A cell's flavours share one layout, so the routing stands

The estimates at the tree still miss the extraction. On run 13 the trim moved the hub's registers
16 ps and the register interface clock 17 ps, from the detailed route log::

    partition clock pins extracted: u_table0=174.9 u_table1=172.7 u_table2=174.2 u_table3=179.5 u_table4=180.0 u_table5=182.3
    partition clock pins trimmed: u_table0=178.4 u_table1=172.7 u_table2=174.2 u_table3=176.2 u_table4=180.0 u_table5=175.1
    clk registers extracted at 298.3 ps, goal 282.1 ps, trimmed to 281.8 ps
    axi_clk registers extracted at 299.0 ps, goal 281.8 ps, trimmed to 282.2 ps

Steps on the top, read by ``make check-clocks-top`` at the slow corner. All but run 12 use the
netlist synthesized from run F's views, and were run from the floorplan or from the tree:

======================================== ========================== ===========================
Top, slow corner                         Registers, late (ps)       Note
======================================== ========================== ===========================
Run 12                                   364.0 to 399.3, mean 372.2
Run F's views, run 12's clock            302.2 to 385.2, mean 312.7 Interface clock 72 ps over
                                                                    the mean
and SLVT trees in the hub                281.5 to 303.0, mean 293.6 Hub 30 ps before the
                                                                    partitions' registers
and SLVT trunk and branches              263.4 to 285.9, mean 279.5 Hub 16 ps before them
and balancing by one estimate,           294.3 to 316.2, mean 298.8 Hub on its goal
flavoured pads and the trim after
routing (run 13)
======================================== ========================== ===========================

The two middle steps read lower only because the hub's registers ran ahead of the partitions'. The
router can also take its estimates from the extraction rules. That came within 10 ps at the pins,
but it is a command of the router alone, so the flow keeps the extracted wire capacitance and
leaves the rest to the trim.

Top sign-off
------------

Run 13 was built from empty folders of both levels (``make views-table final-top``, four threads)
and checked with ``signoff run signoff/bpu.toml --only slack,electrical,clocks,sdc,constrained,exceptions``,
which passed with these lines::

    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    figures: period_ns=1.0417 setup_slack_ns=0.082773 hold_slack_ns=0.009621 timed_endpoints=11800 exceptions=8 excepted_endpoints=20 max_delays_ns=1.0417

``--only placement,routing,lvs`` passed on both levels, since the trim swaps routed cells.

========================================== ======================= =======================
Top                                        Run 12                  Run 13
========================================== ======================= =======================
Core clock arrival, slow, sign-off         354.2 ps                285.0 ps
Interface clock arrival, slow, sign-off    368.0 ps                289.6 ps
``check-clocks-top``, slow                 364.0 to 399.3 ps       294.3 to 316.2 ps
                                           (mean 372.2), fail      (mean 298.8), pass
``check-clocks-top``, fast                 mean 223.3, max 256.7   mean 198.4, max 224.5
Clock skew, sign-off                       35.0 ps                 17.6 ps
Port registers from the mean, slow,        9.1 ps, 18.3 ps         3.1 ps, 14.5 ps
core and interface clock
Partition clock pins, slow, flow's         190.8 to 213.9 ps       172.9 to 180.1 ps
extraction
Clock pin slew, typical                    24.2 ps                 29.5 ps
Setup, slow / hold, fast, sign-off         +95.6 / +10.2 ps        +82.8 / +9.6 ps
Hold buffers (tree + global route)         460 + 219               379 + 214
Flat timing, setup slow / hold fast        +27.3 / +10.3 ps        +27.9 / +10.2 ps
Across the partitions' boundary,           +119.1 / +45.5 ps       +113.6 / +50.2 ps
setup slow / hold fast
B0 request inputs (``make b0-budgets``)    +55.9 ps                +65.3 ps
SLVT share of cells                        9.6%                    10.4%
Cell area                                  2,277.9 um2             2,268.1 um2
========================================== ======================= =======================

The worst setup path moved inside the hub (``u_predict.s5_dir_q`` to ``u_history`` fold registers),
since the top was synthesized again from run F's views. Its clock skew is 2 ps. Hold at the fast
corner is on a scan link between ``u_update`` registers, 0.4 ps under the flow's margin of 10 ps and
above zero.

Not done or not checked
-----------------------

The partitions' pins lie within 7 ps of each other at the slow corner after the trim, whose steps
are 5 to 10 ps a cell. At the fast corner they spread from 96.6 to 139.9 ps (run 12: 113.1 to
152.6), because the far branches are mostly wire and the near ones mostly pads. Flat timing at the
fast corner reads +10.2 ps of hold. Neither level had a full sign-off run. Drc, ir, power and the
checks of function were not run on runs F and 13, and the B0 database was not rebuilt on them. The
flavours of the clock cells belong to the frozen clock tree, so an ECO on run 13's database must not
run the trim after detailed routing again.
