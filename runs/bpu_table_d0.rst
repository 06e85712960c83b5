Partition of revision D0
========================

.. image:: bpu_table_d0.png
   :width: 360

The partition of revision D0 is built from synthesis at 960 MHz on D0's RTL
(``eco/d0/rtl.patch`` at d7861d8, the trial's partition items and the hub's
checkpoint gates), on an outline derived from its own netlist, with C0's
spares by the spare ECO. Its first full pass ends in SIGNOFF PASS, recorded
with ``--record``. Commands::

    make d0-src final-table-d0 views-table-d0 picture-table-d0
    make report-table-d0 TABLE_D0_STAGE=3_place      # and 4_cts, 5_1_grt
    signoff run signoff/bpu_table_d0.toml --record

Outline
-------

The outline follows the method of bpu_table_floorplan.rst from D0's own cells:
the trial's 2,106 um2 at global route and C0's 51 um2 of spares at 52%, plus
the four banks (2,809 um2), over the released core height of 88.56 um give a
core 78.57 um wide (1,455 sites) and a die of 79.434 x 89.64 um (7,120.5 um2,
against the locked ceiling of 7,290 um2). The banks stay flush with the east
and west core edges, and the pins, grid and macros come from the released
scripts' queries. Utilization is 49.5% placed and 51.7% at the final layout (cells and taps
over the core less the banks, ``make check-placed-table-d0`` and
``make check-final-table-d0``), inside the floorplan check's 47% to 51%
placed and 52% +/- 2 final.

Clock tree
----------

The tree builder's own tree (run D0_1) takes each gate's clock pin as a sink,
puts most slot gates a level down, and balances every register to the slowest
gated branch, so every register came 16 to 20 ps later than run G's:

============ ===================== =====================================
Run          Registers at global   Structure
             route (flow estimate)
============ ===================== =====================================
Run G        port 145.7, others    No gates
             144.4 ps
D0_1         port 161.9, others    Gates as sinks of one tree, ungated
             163.9, gated 165.6 ps registers padded to the gated depth
D0_2         port 147.8, others    Gates on a branch of their own at the
             148.2, gated 146.5 ps clock pin, the register tree balanced
                                   against it
============ ===================== =====================================

In D0_2 ``flow/bpu_table_d0/clock_tree.tcl`` builds each gate's subtree,
moves the 47 register-group gates to a net of their own behind one buffer at
the clock pin, builds that branch, and then builds the register tree, which
the tree builder balances against the branch. The gates' clock pins stand at
about 90 ps and the gated registers with the others. The tree builder sizes
the gates by their load (``ICGx2`` to ``ICGx8DC``, mostly SLVT), which the
gate simulation takes from Liberty as it does the wrapper's ``ICGx4``. The
bank gates stay sinks of the register tree. At sign-off the registers stand at
124.5 ps mean at the slow corner (run G: 120.2 ps, trial 3: 144.6 ps)::

    pass port_skew/func/SS/clk: 0.0046038 ns (at most 0.052084), op_q[35]$_DFFE_PP_/CLK at 0.1291, mean 0.1245; 0 of 596 port registers over

Layout of D0_2
--------------

============ ======= ============ ============= ============ ============
Stage        Cells   Utilization  Setup, slow   Hold, fast   Hold buffers
============ ======= ============ ============= ============ ============
Placed       12,859  49.5%        +84.9 ps      +11.2 ps     0
Clock tree   13,160  50.5%        +18.0 ps      +20.1 ps     156
Global route 13,167  50.5%        +22.4 ps      +19.9 ps     163
============ ======= ============ ============= ============ ============

Slack from ``make report-table-d0``. D0_1 reached global route at +16.9 ps and
+19.8 ps with 248 hold buffers. Global routing ended without overflow and
detailed routing without violations.

Spares
------

``eco/spares.tcl`` is C0's spare ECO (``eco/c0.tcl``, kept as released) with a
spare flop hung only on a leaf that no clock gate drives. Two faults showed on
the way. Clock gates are sequential cells, so the first run hung spare flops
beside gates, on nets high in the tree, and the sign-off read 54 ps of clock
skew (spare flops at 52 ps); gates are now left out. With the gated registers
left out, the queue area's spares then all found one ungated leaf, and six
spare flops there moved its registers by 2.65 ps, which the ECO's own check
stops at 2 ps; a leaf now takes at most two. Last, C0's 30 groups are 3.40% of
D0's 12,346 standard cells, over the plan's bound of 3% (the spare check's
share), since the ring removed logic; the ECO now takes the largest number of
groups within 3% of the level's cells, 26 here, and the cover needs 25::

    spare groups within 3% of 12346 standard cells: 26
    spare plan: 9431 logic cells in the logic regions, 0 outside; 25 groups reach all but 0, which have under 6 logic cells in a square of 18 um
    spares: 26 groups, 364 cells, 2.95% of 12346 standard cells, 46.2 um2, 0.1271 um2 a cell on average
    clock arrivals against the start: 542 of 5388 moved by over 0.05 ps, the most 0.897 ps at op_q[20]$_DFFE_PP_/CLK at slow

Sign-off
--------

Every check passes, and the run is recorded in runs/signoff.csv::

    SIGNOFF PASS bpu_table_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass setup/func/SS: 0.050521 ns (at least 0), lookup_set_q[2]$_DFFE_PP_/QN to u_merge.merge_dirty[3]$_DFFE_PP_/D
    pass hold/func/FF: 0.016196 ns (at least 0), uq_set[4] to op_q[37]$_DFFE_PP_/D
    pass drop/VSS: 0.27529 % (at most 1), 1.93 mV at g_bank[2].u_bank.u_ram (8.792, 22.944)
    pass total: 21.33 mW on the run test=workload, mode func, corner TT
    figures: clock_latency_ns=0.12454 clock_skew_ns=0.01089 port_skew_ns=0.00538 clock_slew_ps=31.956

============================= ============ ============ ============
Figure                        Run G        Trial 3      D0_2
============================= ============ ============ ============
``power_mw``, basis           24.591 mW    21.230 mW    21.329 mW
``clock_power_mw``            1.307        0.561        0.643
``sequential_power_mw``       3.207        0.929        0.941
``combinational_power_mw``    1.020        0.685        0.690
``macro_power_mw``            19.057       19.055       19.054
Setup, slow corner            +48.5 ps     +34.2 ps     +50.5 ps
Hold, fast corner             +18.0 ps     +17.2 ps     +16.2 ps
Clock, slow corner mean       120.2 ps     144.6 ps     124.5 ps
Mutants, all and control      26/30, 20/20 27/30, 20/20 27/30, 20/20
Coverage, lines and branches  pass         pass         100, 100%
Die                           7,648.1 um2  7,648.1 um2  7,120.5 um2
============================= ============ ============ ============

The power target is 21.5 mW. The clock tree draws 0.08 mW more than the
trial's, for its second branch and the buffers that bring the ungated
registers down to run G's insertion. The survivors of the draw are run G's
three (a merged write's zero-counter step and the fill's held terms).

Shift constraints
-----------------

The partition's first sign-off read the released shift constraints
(``constraints/bpu_table_shift.sdc``), which hold ``scan_en`` at 1 on the
port. ``scan_en`` also drives the test enable of every ``bpu_clock_gate``, and
the timer passes no clock through an ``ICGx4_ASAP7_75t_R`` whose ``SE`` is held
at 1, so in shift every register behind a gate had no clock arrival and no
check, without an error: 2,122 register clock pins, the 39 queue slots and
the eight merge data registers. ``make check-clocks-d0-case`` now shows it on
D0_2 with those constraints::

    scan_en at 1 on 2690 scan flop SE pins, held at the port
    arrivals             2122 clock pins without one                  every register and bank        FAIL
      such as {u_merge.merge_data[0]$_DFF_P_} {u_merge.merge_data[100]$_DFF_P_} ...
    clocks of bpu_table in the shift mode at slow: 1 missed

D0's shift constraints (``constraints/bpu_table_shift_d0.sdc``) hold the scan
flops' ``SE`` pins instead, spare flops aside, and leave the gates' ``SE``
pins free. The clock check now reads the sign-off's constraints as they stand
and needs an arrival at every register in both modes (``make
check-clocks-table-d0``), and the flat timing the same. D0_2's layout is
unchanged (its final DEF has release 1.5's checksum), and nothing missed, so
no repair was needed. ``make record RECORD_LEVELS='bpu_table_d0 bpu_d0'`` at
``c37b5dc``::

    SIGNOFF PASS bpu_table_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================== ================ ================
Figure                         Release 1.5      c37b5dc
============================== ================ ================
Shift constraints              port held        ``SE`` pins held
Clock pins without an arrival  2,122            0
in shift (``check-clocks``)
Timed endpoints (sign-off)     11,516           11,567
Hold, fast corner, shift       not recorded     +16.2 ps
Setup, slow corner, shift      not recorded     +5,201.1 ps
Hold and setup, functional     +16.2, +50.5 ps  +16.2, +50.5 ps
Flat timing, shift, hold       -                +46.1 ps slow,
                                                +16.6 ps fast
============================== ================ ================

The bench adds the register-interface reset trials of the top's D0 bench (in
the run ``reset_axi``, since the sign-off takes twelve runs at most). The
project's planted faults run at the top, on the same copy and bench
(``runs/bpu_d0.rst``).

The bench's core-reset checks of ``req_ready`` and ``upd_ready`` and the
trials in ``reset_core`` (``b273285``) run on the partition's sign-off too.
The spare ECO, run again with the hub's new cover (``e81369c``), keeps the
partition's square and gives the same final DEF. ``make record
RECORD_LEVELS='bpu_table_d0 bpu_d0'`` at ``b273285``::

    SIGNOFF PASS bpu_table_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +50.5 ps, hold +16.2 ps, 21.329 mW and mutants 27 of 30 and 20 of
20, as before.

Trial
-----

.. image:: bpu_table_d0_trial.png
   :width: 360

The trial builds the partition of revision D0 from its draft RTL (``eco/d0/rtl.patch``,
applied to a copy after B1's and C1's patches) to a routed layout at 960 MHz on
the partition's outline, with run G's floorplan, grid and clock tree settings.
It carries the plan's largest items (Revision D0 in the specification): the
update queue as a head register and a ring of 39 slots, each behind its own
clock gate, and a gate on each merge register's data. It has no spares.
Commands::

    make d0-src bench-d0 final-table-d0 picture-table-d0 enables-table-d0
    make report-table-d0 TABLE_D0_STAGE=3_place      # and 4_cts, 5_1_grt
    signoff run signoff/bpu_table_d0.toml --only power --out build/signoff/bpu_table_d0.power
    signoff run signoff/bpu_table_d0.toml --only slack --out build/signoff/bpu_table_d0.slack
    signoff run signoff/bpu_table_d0.toml --only bench,gatesim,coverage --out build/signoff/bpu_table_d0.bench
    signoff run signoff/bpu_table_d0.toml --only mutants --out build/signoff/bpu_table_d0.mutants
    signoff run signoff/bpu_table_d0.toml --only equiv,clocks,electrical,routing,placement --out build/signoff/bpu_table_d0.equiv
    make power-tables-d0

The configuration holds the released partition's limits and the power basis;
its design file runs the C1 bench on the D0 copy, with table 0 as the
partition's instance. Synthesis and the layout take under two minutes on 8
threads.

Three trials
~~~~~~~~~~~~

=============================== ============ ============ ============ ============
Figure                          Run G        Trial 1      Trial 2      Trial 3
=============================== ============ ============ ============ ============
Slots                                        one array    own scopes   own scopes
Chain order                     by place     by place     by place     by gate
Hold buffers, global route      676          1,676        1,741        170
Utilization, global route       52.6%        47.7%        47.6%        45.1%
Setup, slow corner (sign-off)   +48.5 ps     +51.4 ps     +52.7 ps     +34.2 ps
Hold, fast corner (sign-off)    +18.0 ps     +18.5 ps     +18.5 ps     +17.2 ps
``power_mw`` on the basis       24.591 mW    21.249 mW    21.302 mW    21.230 mW
Mutants, all and control        26/30, 20/20 26/30, 18/20 27/30, 20/20 as trial 2
=============================== ============ ============ ============ ============

Trial 1 kept the slots as one array written from 39 gated processes.
Synthesis made a memory of it, which the mutant check's proof could not read::

    Cannot find the model for subcircuit $mem_v2

so three mutants that the released draw settles stayed undecided and counted
as survivors: a slot gate's test enable stuck at 0, ``bank_enable`` stuck at 1
and ``uq_valid`` stuck at 1. The draw stood exactly at its bar (Design review,
finding 74). Trial 2 keeps each slot in its own generate scope and reads the
slots through an AND-OR; its draw sets the three aside and catches 27 of 30
and 20 of 20 in 170 s. The RTL of trial 3 is trial 2's, so its draw stands.

Trials 1 and 2 stitched the chain by place, which links registers behind
different gates, whose clocks arrive up to 186 ps against 72 to 150 ps for the
ungated ones: 1,333 of trial 1's 1,676 hold buffers drove the scan inputs of
queue slots. Trial 3 stitches with ``flow/bpu_table_d0/scan_stitch.tcl``, which
keeps each gate's registers together where the first of them stands in the
order by place::

    scan chain: 2690 flops, 47 clock gates' registers kept together

The hold buffers fell to 170 and the area by 125 um2. Trial 3's placement
differs, and its worst setup path, a bank's read data into a merge register
(``g_bank[2].u_bank.u_ram/rd_out[54]`` to ``u_merge.merge_data[175]/D``),
has 34.2 ps. Trial 3 is the trial the plan's figures come from.

Layout of trial 3
~~~~~~~~~~~~~~~~~

================= ================ ============= ============= ============ ============
Stage             Cells            Utilization   Setup, slow   Hold, fast   Hold buffers
================= ================ ============= ============= ============ ============
Placed            12,887 (17,325)  44.1 (50.6)%  +51.2 (+39.9) +11.5 (+8.5) 0
Clock tree        13,020 (17,920)  44.9 (52.0)%  +18.3 (+33.0) +20.0 (+20)  163 (634)
Global route      13,026 (17,994)  45.1 (52.6)%  +16.9 (+36.0) +20.0 (+20)  170 (676)
================= ================ ============= ============= ============ ============

Run G's figures in parentheses; slack in ps from ``make report-table-d0``.
Global routing ended without overflow and detailed routing without violations.
The sign-off reads 2,080 um2 of cells against run G's 2,431 um2. The placed
utilization lies below the placed check's 47% to 51%, and the final one below
the specification's 52% with its band of 2 points; the plan lists both.

Clock tree and gates
~~~~~~~~~~~~~~~~~~~~

Each gate's clock pin is a sink of the tree and its registers hang on a subtree
below it. The sign-off's clock check passes::

    pass port_skew/func/SS/clk: 0.0061614 ns (at most 0.052084), op_q[40]$_DFFE_PP_/CLK at 0.1384, mean 0.1446; 0 of 596 port registers over
    pass slew/func/TT: 34.889 ps (at most 60), u_merge.merge_data[410]$_DFF_P_/CLK; 0 of 2690 pins over
    figures: clock_latency_ns=0.14456 clock_skew_ns=0.0121 port_skew_ns=0.0061614 clock_slew_ps=34.889

The mean arrival at the slow corner rose from 120.2 to 144.6 ps, since the gated
registers sit a gate and a subtree deeper, and the port registers stay within
6.2 ps of it. A top built on D0 balances its tree to the partition's port
registers (Revision D0).

``make enables-table-d0`` times each gate's enable against the gate's own clock
at the slow corner with 5% derate, on the routed layout and its extraction:

============ ================= =============== ===============
Gates        Enable setup      Gate's clock    Its registers
============ ================= =============== ===============
39 slots     400.5 to 614.4 ps 90.7 to 95.3 ps 155.3 to 162.7
8 merge      300.4 to 433.2 ps 62.6 to 63.3 ps 159.1 to 163.0
4 banks      48.1 to 101.6 ps  93.7 to 95.9 ps 158.0 to 163.6
============ ================= =============== ===============

The bank gates are run G's; their enables come from the arbiter, late in the
cycle (run G: 83.7 ps at global route). Registers that later gates would take
start from their own setup less the gate's lead of about 65 to 100 ps::

    group u_merge.merge_set              72 registers, worst setup   157.3 ps
    group u_merge.fill_select             8 registers, worst setup   160.7 ps
    group u_lookup.bypass_entry_q       120 registers, worst setup   192.4 ps

Sign-off
~~~~~~~~

============================= ============ ============ =================================
Figure                        Run G        Trial 3      Run
============================= ============ ============ =================================
``power_mw``, basis           24.591 mW    21.230 mW    ``power``
``clock_power_mw``            1.307        0.561
``sequential_power_mw``       3.207        0.929
``combinational_power_mw``    1.020        0.685
``macro_power_mw``            19.057       19.055
Setup, slow corner            +48.5 ps     +34.2 ps     ``slack``, 36 of 36
Hold, fast corner             +18.0 ps     +17.2 ps
Bench, gate simulation,       pass         pass         15, 24 and 3 items
coverage
Equivalence                   pass         pass         ``equiv``, 6 of 6
Clocks, electrical, routing,  pass         pass         10, 13, 6 and 4 items
placement
============================= ============ ============ =================================

The worst hold path is a scan link between slots, at the fast corner::

    pass hold/func/FF: 0.017203 ns (at least 0), u_queue.g_slot[19].value[34]$_DFF_P_/QN to u_queue.g_slot[21].value[13]$_DFF_P_/SI

By unit (``tclsh tests/power_split.tcl build/signoff/bpu_table_d0.power table ...``)::

    g_bank[0..3].u_bank.u_ram                 19.191   (run G 19.199)
    u_merge                  4061.9    636     0.547   (1.109)
    clock tree                114.0 cells      0.533   (1.298, 75 cells)
    u_queue                  3186.1   1800     0.444   (2.497)
    u_lookup                  967.9    173     0.298   (0.290)
    clock gates                51.0            0.028   (0.009)

The partition's standard cells fall from 5.53 to 2.18 mW. A slot's 42 registers
draw 3 uW, against about 50 uW for a released entry, and the head register and
the two pointers 0.16 mW together.

Every table's figure of trial 3, against B1's (``make power-tables-d0``):

======= ============ ============ ============
Table   B1 (run G)   Trial 3      Saved
======= ============ ============ ============
0       24.591 mW    21.230 mW    3.361 mW
1       24.072 mW    20.741 mW    3.332 mW
2       22.675 mW    19.464 mW    3.212 mW
3       22.365 mW    19.183 mW    3.182 mW
4       22.364 mW    19.184 mW    3.180 mW
5       22.371 mW    19.191 mW    3.180 mW
Sum     138.44 mW    118.99 mW    19.45 mW
======= ============ ============ ============

The saving is nearly the same in every table, since it comes from the clock of
registers that hold, which every table has alike. Six times table 0's figure
stands 8.4 mW above the trial's sum (9.1 mW in B1). A top of six trial
partitions with C1's hub part (50.85 mW) would draw 178.2 mW on the basis,
against C1's 198.66 mW.

Mutants
~~~~~~~

Trial 2's draw (the RTL of trial 3)::

    6,all,survived   bpu_table_apply.sv:66  u_merge.u_fill.u_zero_both.g_slot[5].counter_new[0] inverted
    10,all,set aside bpu_clock_gate.sv:9    scan_en stuck at 0 at pin SE of u_queue.g_slot[33].u_gate.u_cell
    20,all,survived  bpu_table_apply.sv:54  bit 1 of the zero counter step stuck at 0
    22,all,survived  bpu_table_fill.sv:227  u_merge.u_fill.first[19] stuck at 1
    97,control,set aside   bpu_table_arbiter.sv:136  'clear_writing | lookup_bank[b]' stuck at 1
    101,control,set aside  bpu_table.sv:115  uq_valid stuck at 1

The three survivors are run G's (6, 20 and 22 of its draw): a merged write's
zero-counter step and the fill's held terms, which need two operations on one
entry in states that the locked bench does not make.

Not run
~~~~~~~

The power grid and its drop, DRC and LVS, crossings, the scan flush, the
floorplan check and the early sign-off were not run on the trial, and no timing
views were written. The trial has no spares. The SRAMs have typical views only,
so the power is an estimate.
