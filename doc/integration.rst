Integration notes
=================

Quarteira-BPU is delivered as one hard macro, ``bpu``, that sits between the
fetch unit (north) and decode (south) in each core. Each of the chip's 96
cores carries one copy. The block is closed at the slow corner (SS, 0.63 V,
100 C) with the functional clock at 960 MHz and checked for hold at the fast
corner.

Outline and pins
----------------

The outline is 5:1 with the long side east-west. Its size is fixed at RTL
freeze and given in the specification's floorplan section with the run that
derived it.

============== ===================================================================
Edge           Pins
============== ===================================================================
North          ``req_*`` and ``pred_*``, within the middle third of the edge
West (A0)      ``upd_*`` and ``rdr_*``
South (B0)     ``upd_*`` move to the middle third of the south edge
East           ``axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_aresetn``,
               ``scan_*``
============== ===================================================================

Signal pins are on M4 and M5 at the top level's edges. The block uses M1 to
M7 for signals. M8 and M9 carry power only, and the chip's grid reaches the
block on M9.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output.

==================== ============ ============ ================================
Ports                A0 input     A0 output    B0
==================== ============ ============ ================================
``req_*``            400 ps       420 ps       470 ps in
``pred_*``                        420 ps       520 ps out
``upd_*``, ``rdr_*`` 440 ps       440 ps       unchanged
``axi_*``            45% of the   45% of the   unchanged
                     period       period
==================== ============ ============ ================================

In scan shift both clocks run at 100 MHz and every port has 40% of the
period.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` come from one source at a ratio of 2:1, with every
rising edge of ``axi_clk`` aligned with a rising edge of ``clk`` at the
block's pins. The block times them as synchronous clocks and has no
synchronizer between them, so the chip's clock tree must keep that
alignment. Both enter at the east edge. ``rst_n`` and ``axi_aresetn`` may be
asserted at any time and must stay low for at least 8 ``clk`` cycles.

Power
-----

Supplies ``VDD`` and ``VSS`` are taken from M9 bumps of 16 um, 20 um apart in
rows that alternate ``VDD`` and ``VSS``, so each rail has a bump every 40 um.
The block's own drop budget is 2% at the top level and 1% inside each table
partition, within the 3% per rail that the chip allows.

Test
----

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 5
through table partitions 0 to 5, chain 6 through the top level's ``clk``
registers and chain 7 through its ``axi_clk`` registers. The scan flop has
only an inverted output, so each chain inverts. ``scan_en`` is held at 0 in
functional mode.
