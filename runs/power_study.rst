Power study on one basis
========================

The released documents split the block's power wrongly: they took the SRAMs as
their stated figures alone (3 mW a bank, 6 mW a checkpoint macro) and counted
the rest as logic. The sign-off adds each stated figure to the macro's own
Liberty power, and both macros' Liberty views charge about 2.7 pJ on each clock
pulse. This record measures B1 and C1 again on one basis, splits the power by
group and by unit, and lists what revision D0 can recover. The trial partition
that follows from it is in runs/bpu_table_d0.rst.

Commands, from the project's root::

    make power-basis        # every table of B1 and C1, and both tops
    make power-split        # the split of table 0 and of both tops, build/power/split_*.txt
    make power-duty         # each register group's write enable, build/power/duty.txt

``tests/power_split.tcl`` reads a power run's figures, ``power/instances.tsv``,
its activity and its final netlist, and attributes every instance: registers by
their first hierarchical name, the clock tree by tracing the clock nets from the
port through buffers, inverters and gates, and combinational cells to the units
that their output cone reaches first. It fails unless the units add up to
``power_mw`` within 0.01 mW; ``make power-split-case`` shows it failing on a
truncated ``instances.tsv``. ``tests/power_duty.tcl`` reads a trace of the
C1 bench's workload run on the RTL and gives each group's write-enable duty and
how often its value changes.

Basis
-----

The basis is stated in the specification (Power measurement): the
``+test=workload`` run with the revision's own defines, from 0 to 5,256 ns, at
the typical corner in functional mode, with table 0 as the partition's
instance. Run G's partition under the A0, B1 and C1 benches::

    g_a0   PASS  power   note: activity is counted from 0 to 5256 ns of the run's 5256.63   power_mw=24.591
    g_b1   PASS  power   note: activity is counted from 0 to 5256 ns of the run's 11296.1   power_mw=24.591
    g_c1   PASS  power   note: activity is counted from 0 to 5256 ns of the run's 11296.1   power_mw=24.591

The three agree to the last digit, so the window holds the same stimulus in
each bench. The released figures compared two workloads: run G (24.59 mW) and
the C0 partition were measured with the A0 bench, whose workload run ends at
5,257 ns, while the tops and the grade's partition ran the B1 bench's 11,296
and 10,039 ns, with tables disabled after 5,256 ns.

A top counts each partition copy at the figure of the partition's own run. A
run of the power check alone (``--only power``) was not taken as that run: the
first top runs on the basis counted the partitions at nothing (50.79 mW), with
only the note that a macro's power is what Liberty and ``power.macro_mw`` state,
"if anything". ``make power-basis`` therefore states table 0's figure as
``macro_mw.bpu_table`` in the tops' copies of their configurations.

B1 and C1 on the basis
----------------------

=================== ============ ============ ===================================
Figure              B1           C1           Note
=================== ============ ============ ===================================
Table 0             24.591 mW    24.635 mW    Released: 24.59 (run G), 24.12 (C0)
Table 1             24.072 mW    24.117 mW
Table 2             22.675 mW    22.719 mW
Table 3             22.365 mW    22.409 mW
Table 4             22.364 mW    22.408 mW
Table 5             22.371 mW    22.415 mW
Sum of the six      138.44 mW    138.70 mW
Six times table 0   147.55 mW    147.81 mW
Top                 198.34 mW    198.66 mW    Released: 199.3 (B1), 196.5 (C1)
=================== ============ ============ ===================================

C1's partition is C0's layout, so it carries 30 spare flops and 361 other spare
cells, which draw 0.044 mW on table 0 (``cells without load`` in the split). The
top's own part, its figure less six partition figures, is 50.79 mW in B1 and
50.85 mW in C1.

The tables differ in their standard cells and in their banks' pulses, since
table 0 is the untagged base, looked up with every block and trained with
most updates, and the long-history tables hit and allocate least:

======= ======= ========== ============= ===========
Table   Clock   Registers  Combinational Macros
======= ======= ========== ============= ===========
0       1.307   3.207      1.020         19.057
1       1.305   3.132      0.835         18.800
2       1.299   3.105      0.305         17.966
3 to 5  1.297   3.107      0.180         17.774
======= ======= ========== ============= ===========

Figures in mW, B1, from each run's ``clock_``, ``sequential_``,
``combinational_`` and ``macro_power_mw``. Since the top counts table 0 six
times, it stands 9.1 mW above the sum of the six tables in both revisions. Any
partition change that saves more on a busy table than on a quiet one widens or
narrows that gap, so every table's figure is given for D0 too.

Partition, table 0
------------------

From ``build/power/split_table0_b1.txt`` (24.591 mW)::

    unit                    cells    flops  own    logic  power   share%
    g_bank[3].u_bank.u_ram    741.2      0  4.913  0.035   4.949    20.1
    g_bank[2].u_bank.u_ram    737.2      0  4.904  0.044   4.948    20.1
    g_bank[1].u_bank.u_ram    744.2      0  4.648  0.029   4.678    19.0
    g_bank[0].u_bank.u_ram    737.4      0  4.591  0.033   4.624    18.8
    u_queue                  7834.7   1722  2.102  0.395   2.497    10.2
    clock tree                 75.0      0  1.298  0.000   1.298     5.3
    u_merge                  4556.6    636  0.777  0.331   1.109     4.5
    u_lookup                 1058.9    173  0.211  0.079   0.290     1.2
    op_q                      248.3     42  0.057  0.023   0.080     0.3

    macro                   stated  liberty  edges/cycle  enable     pJ/edge
    g_bank[0].u_bank.u_ram   3.000    1.591  clk 0.561    clk 0.561   2.716
    g_bank[1].u_bank.u_ram   3.000    1.648  clk 0.582    clk 0.582   2.719
    g_bank[2].u_bank.u_ram   3.000    1.904  clk 0.680    clk 0.680   2.722
    g_bank[3].u_bank.u_ram   3.000    1.913  clk 0.684    clk 0.684   2.719

The banks take 19.06 mW: 12.00 mW stated and 7.06 mW from their Liberty views,
of which 6.54 mW is 2.51 pulses a cycle at 2.72 pJ and 0.51 mW leakage
(0.128 mW a bank, most of the partition's 0.52 mW of leakage). Their pulses equal the RTL's ``bank_enable`` duty, which is
the function's own access rate: two reads for each lookup, since the reference
model raises ``res_perr`` on a parity error in either way, untagged tables too,
and the fill reads, in-place writes, write-backs and the table clear after
reset (256 cycles of four writes, about 0.2 pulses a cycle over the window).

The standard cells draw 5.53 mW, and most of it is clock. A register that holds
its value draws 1.165 uW here, a toggling one 1.26 to 1.72 uW, so the clock pin
is over 90% of a register's power. The clock tree draws 1.30 mW. Register groups
with the duty of their write enable (``make power-duty``, the fraction of edges
at which the register takes a new value) and how often their value changes:

============================= ===== ======== ============= ===============
Group                         Flops Power mW Enable duty   Value changes
============================= ===== ======== ============= ===============
Queue entries 0 to 25         1,092 1.36     0.63 to 0.69  0.10 to 0.68
Queue entries 26 to 39        588   0.69     0.63 (shift)  0
Queue occupancy (``tail``)    41    0.05     every cycle   0.34
Merge data, registers 0 to 7  480   0.56     0.22 to 0     0.016 to 0
Merge set and bank            88    0.14     take, 0.14..0 0.012 to 0.018
Merge valid, dirty, pending   24    0.03     every cycle
Fill stage (op, select, bank) 42    0.05     0.29          0.05 to 0.16
Lookup bypass entries         120   0.14     every cycle   0.002
Lookup results and state      53    0.07     every cycle
Input registers (op, lookup)  63    0.10     0.63, 0.91    0.11, 0.22
============================= ===== ======== ============= ===============

A queue entry shifts at every pop (0.63 of the cycles), whether it holds an
operation or not, so the 14 entries that never held one in the window draw as
much as the others. The queue stayed at or below 26 entries, the near-full mark.

Top
---

From ``build/power/split_top_b1.txt`` (198.34 mW)::

    unit                               cells    flops  own      logic  power    share%
    partitions (6 x 24.591 mW)             6.0      0  147.546  0.000  147.546    74.4
    u_ckpt.g_bank[3].u_bank.u_regfile    192.8      0   10.892  0.046   10.939     5.5
    u_ckpt.g_bank[2].u_bank.u_regfile    196.3      0   10.881  0.032   10.913     5.5
    u_ckpt.g_bank[0].u_bank.u_regfile    138.1      0   10.879  0.023   10.901     5.5
    u_ckpt.g_bank[1].u_bank.u_regfile    154.5      0   10.880  0.021   10.900     5.5
    clock tree                           158.0      0    1.843  0.000    1.843     0.9
    u_predict                           2855.7    895    1.331  0.217    1.549     0.8
    u_ckpt                              2202.4    622    0.779  0.079    0.858     0.4
    u_update                            1649.8    450    0.627  0.153    0.781     0.4
    u_history                           1958.2    331    0.443  0.235    0.678     0.3
    partition inputs                     991.9      0    0.000  0.625    0.625     0.3
    u_events                            2102.4    443    0.522  0.011    0.533     0.3
    clock gates                            8.0      0    0.100  0.000    0.100     0.1

    regfile [0..3]: stated 6.000, liberty 4.879 to 4.892, rclk 0.912, wclk 0.927 edges a cycle

============================== ========= ====================================
Part                           Power     Note
============================== ========= ====================================
Six partitions                 147.55 mW Table 0's figure six times
Checkpoint macros, stated      24.00 mW
Checkpoint macros, Liberty     19.53 mW  0.93 write and 0.91 read pulses a cycle
                                         at 2.69 pJ (19.0 mW), leakage 0.5 mW
Hub registers and logic        5.32 mW
Hub clock tree and gates       1.94 mW
Top                            198.34 mW
============================== ========= ====================================

The checkpoint macros' pulses are the function's: a write for every predicted
block (0.912) and for each word of the clear after a core reset (0.015), and a
read for every update (0.912); the window holds no redirect. The hub's
registers are mostly pipeline stages that take a new value with every block
(``u_predict``, ``u_update``, ``u_history`` and the checkpoint's read side).
The groups that hold are the checkpoint's valid and displaced bits (384 flops,
0.44 mW, each ID written in 0.017 of the cycles), the parity error counters
(192 flops, 0.22 mW, written at reset only), the history snapshot (128 flops,
0.15 mW) and the register interface; the last three are read over the register
interface, so they stand at the ends of paths between ``axi_clk`` and ``clk``.

C1's top is B1's on the basis but for its spares (0.05 mW) and the partitions'
figure.

What was wrong
--------------

======================================== ============ ============ =============================
Released statement                       Figure       On the basis Record
======================================== ============ ============ =============================
Partition, logic without banks           12.6 mW      5.53 mW      runs/bpu_1080.rst
Hub, logic without macros                27.8 mW      7.26 mW      runs/bpu_1080.rst
Block, logic without SRAMs               103.3 mW     40.46 mW     runs/bpu_1080.rst
Standard cells at 1,080 MHz              116 mW       46.2 mW      Specification, grade
Run 10, macros' stated figures           43.5 mW      24.0 mW      runs/bpu_route.rst
                                                      (+19.5 Lib.)
======================================== ============ ============ =============================

The released figures of the first three rows came from B1's release runs,
whose top ran 11,296 ns, so on those runs the partition is 5.53, the hub 7.65
and the block 40.86 mW; each record now carries a correction, and the released
text and rows of runs/signoff.csv stay as released.

What can be recovered
---------------------

Savings on the basis, table 0 and B1's top; the trial's figures are its third
run's (runs/bpu_table_d0.rst). The timing is the setup at the gate's enable
against the gate's own clock arrival, on the trial's routed layout at the slow
corner with 5% derate and 31 ps of uncertainty (``make enables-table-d0``),
where the slot and merge gates' clocks arrive at 63 to 95 ps and their
registers' at 155 to 163 ps.

=========================== ============ ================ ============== ==============================
Item                        Saving       Timing           Area           Test
=========================== ============ ================ ============== ==============================
Queue as a ring of gated    2.05 mW      +400 ps at the   Logic -290 um2 Locked bench, cycle for cycle;
slots (trial)               (2.50->0.44) slot gates       at synthesis   mutants drawn on the draft
Merge data gated (trial)    0.56 mW      +300 ps          8 gates        Same
Clock tree of both (trial)  0.77 mW                       39 more cells
Merge set and bank on take  about 0.12   ~60 to 90 ps     8 gates        Same
                                         left
Fill stage on any take      about 0.04   ~60 to 95 ps     1 gate         Same
                                         left
Lookup bypass entries       about 0.13   +192 ps at D     1 gate         A new enable, not a hold
                                                                         select (finding 88)
Input registers             under 0.03   +77 ps at D
Bank reads of the unused    none                                         The function's: parity of both
way, untagged                                                            ways is part of ``res_perr``
Checkpoint read and write   none                                         The function's: one write a
clocks                                                                   block, one read an update
Data toggling on bank and   under 0.15                                   Logic attributed to the banks
queue buses                                                              is 0.03 to 0.04 mW each
Checkpoint valid and        about 0.35   Enable from      64 gates, hub  Bench ``reset_core``
displaced bits (hub)                     write decode or
                                         core reset
=========================== ============ ================ ============== ==============================

The slack left for a gate on ``take`` is the registers' own setup (157.3 ps
for merge set, 160.7 ps for the fill select) less the gates' lead over their
registers in the trial (65 to 100 ps).

Not measured
------------

Glitch power is left out, since the activity comes from a run without cell
delays. The SRAMs have typical views only, so every figure here is an estimate.
The fast and slow corners were not measured, and leakage is the typical
corner's (0.52 mW in a partition). The hub items are estimated from the
split and the duty, not built. ``u_history``'s fold registers sit in generate
scopes that the trace leaves out, so their duty is taken as every cycle.
