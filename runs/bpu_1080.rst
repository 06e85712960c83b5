Speed grade 1,080 MHz
=====================

The 1,080 MHz grade is B1 built again from synthesis at 925.926 ps: the partition ``bpu_table_1080``
(run 1080_B) and the top ``bpu_1080`` (run ``top_1080_3``) on six copies of it. Both levels gave
SIGNOFF PASS with ``--record`` (commit ``7c728d8``), the top with B1's outline, pins and pin order
under its ``[frozen]`` table. Each level's runs are recorded in Table partition of the 1,080 MHz
grade and Top of the 1,080 MHz grade, and the plan with its review is the specification's section
Speed grade 1,080 MHz. This record brings the figures of the two levels together.

.. image:: bpu_1080.png
   :width: 600
   :alt: Routed top of the 1,080 MHz grade

.. image:: bpu_table_1080.png
   :width: 300
   :alt: Routed partition of the 1,080 MHz grade

Path classes
------------

The released layouts (partition run G, B1 top ``top_B1``), timed at 925.926 ps with the grade's
constraints (``make retime-1080``), against the grade's final layouts. Setup at the slow corner and
hold at the fast corner, in ps, with extracted parasitics. The top is timed flat with the partition's
netlist and parasitics in every copy (``make classes-1080``), the partition alone
(``make classes-table-1080``).

============================= ============= ============= ============= =============
Class                         Released,     Released,     Grade,        Grade,
                              setup         hold          setup         hold
============================= ============= ============= ============= =============
History loop                  -65.1         +18.9         +102.7        +16.8
Redirect restore              -29.9         +11.7         +126.8        +15.4
Results to provider           +22.8         +75.2         +129.1        +68.6
Index hash                    +174.6        +21.7         +209.5        +23.9
Index to tables               +106.7        +52.2         +206.3        +46.1
Updates to tables             +60.5         +47.9         +206.1        +51.1
Credits from tables           +212.2        +62.5         +192.8        +58.9
Request inputs                -69.5         +17.5         +87.3         +17.5
Prediction outputs            +43.3         +68.4         +163.8        +61.2
Update inputs                 -32.3         +14.2         +80.4         +17.9
Checkpoint reads              +133.0        +171.7        +174.2        +178.2
Event counters                -51.6         +11.1         +89.0         +14.5
``axi_clk`` to ``clk``        +151.5        +32.7         +172.4        +41.7
``clk`` to ``axi_clk``        +91.9         +66.1         +179.5        +68.1
Partition, bank reads         -69.1         +209.2        +35.2         +204.8
Partition, bank writes        -45.8         +25.3         +44.4         +19.3
Partition, lookup             -48.7         +19.4         +57.3         +20.7
Partition, queue              -7.9          +18.3         +41.3         +18.7
Partition, inputs             -30.7         +20.1         +41.3         +19.7
Partition, outputs            +66.1         +62.0         +53.2         +60.1
============================= ============= ============= ============= =============

The redirect restore became a class of its own after the plan's review (``u_redirect.pass_q`` to
``g_fold[87]`` in ``top_B1``), and both columns come from the report with that class. Flat timing of the grade (``make flat-timing-1080``) reads +44.4 ps
setup and +11.0 ps hold in the functional mode, the setup on a bank write inside ``u_table4``.

Runs
----

Both levels closed at their first layout from synthesis at the grade's period. The released
floorplans, grids, clock structures, regions and scan stitching were kept, and no skew schedule,
RTL patch or repair stage on the routed database was needed.

========================= ============ ========= ========= ======== ======= ============ ===========
Run                       Level        Setup, SS Hold, FF  SLVT     Util.   Hold buffers Decision
========================= ============ ========= ========= ======== ======= ============ ===========
1080_A                    partition    +24.7     +15.3     4.0%     52.8%   791          rejected
1080_B                    partition    +38.1     +18.4     4.2%     52.6%   710          signed off
``top_1080_1``            top          +53.1     +7.9      4.4%             814          exploration
``top_1080_2``            top          +17.7     +10.9     5.5%             656          rejected
``top_1080_3``            top          +87.5     +10.7     5.0%             814          signed off
========================= ============ ========= ========= ======== ======= ============ ===========

Run 1080_A met every class but its pin placer moved 104 of the 111 signal pins, which no path asked
for, so run 1080_B places them from run G. ``top_1080_1`` ran on the released partition views
before the grade's existed, and its figures come from its flat class report. ``top_1080_2`` put the
port registers beside their pins and was judged at global route: the request paths needed one more
hold buffer (about 35 ps of setup each) and the loop lost 66 ps, so it was rejected. The figures of
the signed-off runs are the sign-off's. The top's SLVT share and hold buffers are at global route
for runs 1 and 2.

========================= ================== ==================
SLVT cells                Cells              Share
========================= ================== ==================
``bpu_table_1080``        723 of 17,228      4.2% (3.8% of area)
``bpu_1080``, hub         723 of 14,363      5.0% (4.3% of area)
========================= ================== ==================

Power and IR drop
-----------------

Power is the sign-off's, at the typical corner on the sustained workload, with the SRAMs at the
figures that the limits state: 3 mW a bank and 6 mW a checkpoint macro at 960 MHz, 3.375 and
6.75 mW at 1,080 MHz. It is an estimate, since the SRAMs have typical views only. The top counts
each partition at its own run's figure.

=============================== ============= ============= =============
Figure                          B1, 960 MHz   Grade         Ratio
=============================== ============= ============= =============
Partition, total                24.6 mW       27.5 mW       1.118
Partition, logic without banks  12.6 mW       14.0 mW       1.111
Hub, logic without macros       27.8 mW       31.1 mW       1.120
Block, total                    199.3 mW      223.1 mW      1.119
Block, logic without SRAMs      103.3 mW      115.1 mW      1.114
Static drop, top                1.35%         1.52%
Static drop, partition          0.31%         0.32%
=============================== ============= ============= =============

The logic scales a little under the clock ratio of 1.125: the SLVT share rose from 1.6% to 4.2% in
the partition and from 3.6% to 5.0% in the hub, and synthesis at the shorter period chose slightly
fewer cells (15,487 and 10,786 against 15,536 and 10,818). The drop stays within 1% and 2%.

Correction
----------

The power table above splits the figures wrongly. Its rows without banks, macros or SRAMs take away
only the stated figures, 3 mW a bank and 6 mW a checkpoint macro at 960 MHz, but the sign-off adds
each stated figure to the macro's own Liberty power, and both macros' Liberty views charge energy on
each clock pulse. In the same runs (``bpu_table`` and ``bpu_b1`` of release 1.1, ``bpu_table_1080``
and ``bpu_1080`` of release 1.2), read from each run's figures and ``power/instances.tsv``:

=================================== ============= ============= =============
Figure                              B1, 960 MHz   Grade         Ratio
=================================== ============= ============= =============
Partition, total                    24.59 mW      27.49 mW      1.118
Partition, banks' stated figures    12.00 mW      13.50 mW      1.125
Partition, banks' Liberty energy    7.06 mW       7.72 mW       1.094
Partition, standard cells           5.53 mW       6.27 mW       1.133
Hub, checkpoint macros' stated      24.00 mW      27.00 mW      1.125
Hub, checkpoint macros' Liberty     20.12 mW      22.57 mW      1.122
Hub, standard cells                 7.65 mW       8.54 mW       1.115
Block, standard cells               40.86 mW      46.16 mW      1.130
Block, total                        199.31 mW     223.05 mW     1.119
=================================== ============= ============= =============

The standard cells draw 40.9 mW of B1's 199.3 mW, not 103.3 mW, and the SRAMs 158.4 mW, of which
62.4 mW is their Liberty clock energy. The partition's ratio also compares two workloads: run G was
measured with the A0 bench (5,257 ns), the grade's partition with the B1 bench (10,039 ns), whose
workload run goes on with tables disabled. The figures on one basis are in runs/power_study.rst.

Worst paths
-----------

The top's worst setup path at the slow corner in the sign-off is an update input, which meets by
+87.5 ps. Three hold buffers stand at the register's input, since the port's minimum delay is 0 ps
against the mean clock arrival::

    0.4400    0.7402 v input external delay
    0.0183    0.7616 v input494/Y (BUFx6f_ASAP7_75t_SL)
    0.0126    0.7742 ^ _13652_/Y (NAND2x2_ASAP7_75t_SL)
    ...
    0.0220    0.8836 v rebuffer2252/Y (BUFx12f_ASAP7_75t_SL)
    0.0214    0.9050 v rebuffer2253/Y (BUFx12f_ASAP7_75t_SL)
    0.0353    0.9403 v _17209_/Y (AO32x1_ASAP7_75t_L)
    0.0317    0.9721 v hold4025/Y (BUFx2_ASAP7_75t_R)
    0.0394    1.0115 v hold4026/Y (BUFx4_ASAP7_75t_R)
    0.0410    1.0525 v hold4465/Y (BUFx4_ASAP7_75t_R)
              1.0526   data arrival time (u_update.u0_q[41])
              0.0875   slack (MET)

The partition's worst path leaves a bank and ends at a merge register, as in run G, now with SLVT
cells on its first stages::

    0.2398    0.3716 v g_bank[3].u_bank.u_ram/rd_out[8] (fakeram_256x64)
    0.0377    0.4093 v _20160_/Y (AO32x1_ASAP7_75t_SL)
    0.0412    0.4505 v _20161_/Y (AO221x2_ASAP7_75t_SL)
    ...
    0.0676    0.8740 v _20831_/Y (AO222x2_ASAP7_75t_L)
    0.0484    0.9224 v _22171_/Y (AO32x1_ASAP7_75t_L)
    0.0348    0.9572 v _22172_/Y (AO21x1_ASAP7_75t_R)
              0.9572   data arrival time (u_merge.merge_data[140])
              0.0381   slack (MET)

Own checks
----------

On the same layouts ``check-targets-table-1080`` and ``check-targets-1080`` pass (52.6%, channels
of 5.4 um, SLVT as above), ``check-clocks-1080`` reads an insertion of 291.4 ps mean and 300.6 ps at
most at the slow corner with the port registers within 9.2 ps of the mean, ``scan-flush-1080`` passes
through all eight chains (B1's lengths and inversions), the grade's pin list equals B1's in all 335
pins, and ``check-window-1080`` finds that the grade's clock-alignment window (68.1 ps late, 41.7 ps
early) contains B1's (66.1 and 32.7 ps). The checks and their bad inputs are in Release checks and own
checks of the 1,080 MHz grade.
