Run top_B1: the B1 ECO on the routed B0 top
===========================================

Run ``top_B1`` applies ``eco/b1.tcl`` to the routed B0 top (run ``top_B0``)
and adds the ``TBL_DIS`` field, as the specification's Revision B1 section
plans it. The ECO found every object by query, added 101 cells and moved,
removed or resized none of B0's. The figures below come from the ECO's log
and from ``make timing-b1``, ``make eco-checks-b1`` and the sign-off of B1 on
that layout, in the build that started from release 1.0's B0 database. The
release 1.1 build of commit ``3fb6427`` repeated every one of them
(``runs/release_1_1.rst``).

Where the ECO joins the design
------------------------------

The script starts from ``PRED_EN``'s register and takes its clock leaf, its
scan enable net and its place in chain 7. It finds the nets that write,
reset and read ``CTRL`` in the D cones of ``PRED_EN`` and of read data bit 0,
by evaluating each candidate net's Liberty functions over every value of its
inputs, so that no decode had to be built::

   CTRL write select _11054_, inverted _11055_; reset net3598; inverted CTRL read select _05878_
   new cells: 81, of which 51 hit masks on 40 hit bits
   clock nets, clock cells and registers held: 3207

Each hit bit of tables 1 to 5 reaches the provider logic through a chain of
repeaters from its partition, and the logic hangs off several of them (Design
review, finding 32). Nine bits feed hub logic from two or three repeater
nets, so each such net got its own mask, placed at the centre of its loads:
51 masks for 40 bits, and no B0 repeater had to go. An ``AND2x2`` cost the
provider paths 54 ps in the ECO's session and an ``AND2x6`` 34 ps, so the
masks are ``AND2x6``, which stand in place of repeaters of up to
``BUFx16f``.

=================== ===== ============================== =====================================================
Added               Cells Master                         Purpose
=================== ===== ============================== =====================================================
Registers           5     ``SDFHx1_ASAP7_75t_R``         ``u_axi.table_disable_q[1..5]``, on
                                                         ``clknet_leaf_3_axi_clk_registers``, in chain 7 after
                                                         ``PRED_EN``
Register load       5     ``AOI221x1_ASAP7_75t_R``       Reset, write of ``CTRL``, hold
Write data          5     ``INVx2_ASAP7_75t_SL``, ``_L`` ``axi_wdata[8:4]`` at their pins, inverted for the
                                                         load
Hit masks           51    ``AND2x6_ASAP7_75t_R``         Hit of tables 1 to 5 ahead of provider selection
Operation masks     5     ``AND2x2_ASAP7_75t_R``         D pins of ``u_update.uq_valid_q[1..5]``
Read path           10    ``NOR2x1``, ``OR2x2``          ``TBL_DIS`` into ``u_axi.rdata_q[8:4]`` on a ``CTRL``
                                                         read
Repeaters           20    ``BUFx2`` to ``BUFx6f``        Two on each ``axi_wdata`` wire (x = 397 and 499 um),
                                                         ten on the five enable nets, by the slew repair
=================== ===== ============================== =====================================================

::

   cells: 14228 in B0, 101 added (81 by the plan, 20 by repairs), 0 removed, 0 moved, 0 resized; 101 changed against a limit of 142 (1%), 0.71%

The plan counted about 95 cells. The extra masks and the enable nets'
buffers make up the difference.

.. image:: bpu_b1_eco.png
   :alt: The hub and the east half of the B1 top, added cells in red

The picture (``make picture-b1``) shows the hub and the east half of the
die with the added cells in red: the hit masks along the north strip above
partitions 0 and 3, the registers and read path in the hub, the operation
masks by the update registers in its south-west, and the write data
inverters and repeaters along the north edge towards the east pins.

Clock and scan
--------------

The five registers are the only new sinks. They join the ``axi_clk`` leaf
of ``PRED_EN``, whose buffer (``BUFx10``) drove 10 sinks in B0. Insertion
and skew at that leaf, with each layout's sign-off parasitics
(``make timing-b1``):

========== ======= ========================== ============ ==========
Layout     Corner  Sinks, insertion           Mean         Skew
========== ======= ========================== ============ ==========
B0         slow    10, 297.1 to 297.3 ps      297.2 ps     0.2 ps
B1         slow    15, 298.7 to 299.1 ps      298.9 ps     0.4 ps
B0         fast    10, 208.2 to 208.4 ps      208.3 ps     0.3 ps
B1         fast    15, 209.2 to 209.6 ps      209.5 ps     0.4 ps
========== ======= ========================== ============ ==========

The ECO's own comparison of every register's clock arrival found the most
movement at ``PRED_EN`` (1.998 ps at the slow corner). ``make
eco-checks-b1`` lists the clock cells, places and connections of B0 and B1
and finds only the five new sinks on that leaf; without the list of allowed
sinks it fails, as it must::

   + axi_clk cell u_axi.table_disable_q\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R 330.048 82.350 MX
   ...
   CLOCK COMPARISON PASS: clock cells, places and connections identical
   without the list of new sinks: CLOCK COMPARISON FAIL: 7 lines differ (- frozen only, + ECO only)

Chain 7 grows from 56 to 61 registers and now inverts from end to end. The
scan flush of B1's final netlist passes every chain::

   scan flush: chain 6 passes, 2833 flops, inverting
   scan flush: chain 7 passes, 61 flops, inverting
   SCAN FLUSH PASS

Wiring
------

The router routed the 174 nets that the ECO touched (the clock leaf and the
scan enable net among them) and 15 untouched neighbours, and no other clock
net. A trial with ``AND2x4`` masks moved ``clknet_leaf_86_clk_registers``,
and the script stopped as it should::

   nets routed again: 174 touched (clknet_leaf_3_axi_clk_registers clock), 0 other clock, 15 other (...)
   wiring faults (opens, dead ends, rings): 0 in B1, 0 in B0; antenna faults 0, on 0 layers with antenna rules

Sign-off counts 189 nets routed again (``nets_rerouted``).

Timing
------

Worst slack into the registers that B1 changes, in B0 and in B1, functional
mode, with each layout's sign-off parasitics, one corner a session
(``make timing-b1``), in ps:

=================================== ============ ============ ============ ============
Path group                          B0 slow      B1 slow      B0 fast      B1 fast
                                    setup        setup        hold         hold
=================================== ============ ============ ============ ============
Provider (``s5_dir_q``,             +161.3       +125.9       +54.3        +54.3
``s5_provider_q``)
Operations (``uq_valid_q``)         +174.9       +143.2       +68.8        +75.8
Read data bits 4 to 8               +208.8       +171.4       +60.8        +73.0
``PRED_EN``, ``TRAIN_EN``           +447.4       +374.3       +70.0        +70.1
Into ``TBL_DIS``                                 +378.4                    +47.7
From ``TBL_DIS``                                 +280.3                    +28.4
Whole design                        +46.8        +46.7        +10.9        +10.9
=================================== ============ ============ ============ ============

The worst provider path still starts at ``u_table2/res_ctr[2]`` and passes
no added gate. It lost 35 ps to coupling: the new enable wires in the north
strip added about 3.3 fF to its nets, and 41 untouched nets gained over 1 fF.
The worst path through a hit mask has +156.1 ps. The worst hold from
``TBL_DIS`` is a scan link (``QN`` to the next register's ``SI``).

Worst slack of the paths through each kind of added cell in B1 (there is no
B0 figure, since the cells are new), in ps:

=================== ============ ============ ============ ============
Added               Setup, slow  Hold, slow   Setup, fast  Hold, fast
=================== ============ ============ ============ ============
Registers           +280.3       +76.2        +639.7       +28.4
Register load       +378.4       +105.2       +733.3       +47.7
Write data          +744.2       +178.5       +917.5       +85.1
Hit masks           +156.1       +188.1       +569.5       +88.0
Operation masks     +143.2       +173.7       +596.6       +75.8
Read path           +171.4       +188.2       +634.2       +73.0
Repeaters           +280.3       +119.3       +639.7       +48.5
=================== ============ ============ ============ ============

``make timing-b1`` prints the worst setup and hold through every one of the
101 cells at both corners. No setup or hold repair was needed, so the
script's repair step did not run.

Sign-off
--------

The sign-off of B1 (``signoff/bpu_b1.toml``) compares the layout with the
routed B0 top and proves its netlist equal to the resynthesized B1 RTL::

   frozen: ports 0 changes, clock_tree 0 changes (frozen.except allows 5 changes), outline 0 changes,
           pins 0 changes, pin_order 0 changes, placement 0 changes
   cells_added 101, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 189
   equiv: 2902 of 2902 registers' next states proved equal to the synthesised netlist
          91 of 91 outputs, 1008 of 1008 macro inputs
   goals: eco_changed_pct 0.70987 (at most 1)

The first full run failed only ``record``, since ``runs/signoff.csv`` had no
row for ``bpu_b1``; a ``--record`` run wrote it. The bench check passed before
the B1 bench existed, because the A0 bench never writes ``CTRL[8:4]``. The
B1 bench and the two planted faults of its masks (``b1_hit_unmasked``,
``b1_operation_unmasked``, both caught by the ``workload`` run) close that
gap.

Not checked here: the script's repair branch, which no path needed; the
placement of the masks was not tried on other layers, and the clock
comparison does not check which leaf a listed sink joins (the ECO's log and
the table above do).
