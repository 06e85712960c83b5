Top level, first floorplans and placements
==========================================

The hub was synthesized at the slow corner with the partitions as timing views, taken through the
floorplan, global placement and detailed placement, and timed at the slow corner with ideal clocks and
placement parasitics. The partitions' views are a provisional abstract of the partition's own placed
stage (``3_place``), written one corner a session without the driving cell of its SDC, so every figure
here is an estimate. The placed design passes the early sign-off run (lock, placement taps, sdc,
constrained, exceptions; 11,800 timed endpoints, 8 exceptions covering 20 endpoints).

Command, from the project's root::

    make abstract-top-table TOP_ABSTRACT_STAGE=3_place
    make timing-top early-top

Runs
----

=== ============== ================= ========== ========== ========= ========= ==================
Run Partition (um) Die (um)          Stage      WNS (ps)   TNS (ps)  Overflow  Hub cells (placed)
=== ============== ================= ========== ========== ========= ========= ==================
1   114.75 x 97.2  822.15 x 164.43   floorplan  ..         ..        ..        ..
2   114.75 x 97.2  822.15 x 164.43   placed     -339.4     -744.1    ..        13,068
3   114.75 x 97.2  822.15 x 164.43   placed     -141.4     -8,798.7  ..        12,971
4   114.75 x 97.2  822.15 x 164.43   placed     -26.4      -30.6     0.100     12,970
5   66.15 x 89.64  648.0 x 129.6     placed     -67.8      -212.0    ..        13,850
6   66.15 x 89.64  648.0 x 129.6     placed     -40.9      -40.9     ..        13,958
7   66.15 x 89.64  648.0 x 129.6     placed     -26.9      -26.9     ..        13,883
8   66.15 x 89.64  648.0 x 129.6     placed     +109.5     0         ..        13,876
9   73.818 x 89.64 602.1 x 120.42    placed     +83.7      0         0.099     12,874
=== ============== ================= ========== ========== ========= ========= ==================

Hold at ideal clocks was positive in every run (+27.0 ps in run 9). No routing and no clock tree
were built, so there is no DRC count yet.

Run 1: the M7 straps
--------------------

The first grid stopped in pdngen::

    [ERROR PDN-0175] Pitch 5.4000 is too small for M7, must be at least 5.4080

A VDD and VSS pair of 0.544 um straps with 2.16 um between them needs 5.408 um. The M7 pitch is now
6.48 um with the VSS strap midway.

Runs 2 to 4: ports far from their registers
-------------------------------------------

In run 2 the worst path ran from ``scan_in[6]`` on the east edge to the first flop of chain 6 at the
west end of the die (-339.4 ps), and the placer had pulled the update input registers to the west
pins, 380 um from the hub. Run 3 held those registers in a region in the hub's south-west and started
the chains at their east end. Of its 251 failing endpoints, three causes made up the worst:

============================================== ========= ============================================
Endpoints                                      Worst     Cause
============================================== ========= ============================================
``scan_out[*]``, ``u_table*/scan_in``          -141 ps   Scan ports timed in functional mode against
                                                         chains up to 800 um away
``u_credit.*``, ``u_update.u0_*``              -119 ps   An accepted update reaches every credit
                                                         counter from the west pins in its own cycle
``u_history.snapshot_q``, ``u_table5/rst_n``   -50 ps    Both reset synchronizers sat at the east
                                                         pins and fanned out across the whole die
============================================== ========= ============================================

The functional SDC now waives setup, not hold, from ``scan_in`` and to ``scan_out`` (the shift mode
times them at 100 MHz), and the reset synchronizers are held in a region between the checkpoint
columns at the hub's centre. Run 4 then failed only at the event counters' 32-bit increment
(-26.4 ps), a path of logic, not wire.

Runs 5 to 8: the partition shrinks
----------------------------------

The partition's outline dropped to 66.15 x 89.64 um, so the die became 648 x 129.6 um with 20 um strips,
and the hub's RTL changed between runs 4 and 5. Run 5 failed at six event counter bits (-67.8 ps). In
run 6, on a new netlist, the checkpoint's read-valid select missed by 40.9 ps from the redirect input
registers, which the update region also held. With the redirect registers free, run 7 failed only at
an event counter (-26.9 ps). Run 8 gave ``scan_en`` an input delay of 0 in place of 40% of the period,
in the flow alone. A trial of the stock post-placement repair had shown ``scan_en`` to
``u_table2/scan_en`` at -75 ps, a path that only the flow times and that has a whole shift cycle in test.
The timing-driven placement then met every path.

Run 9: the current outline
--------------------------

With the partition at 73.818 x 89.64 um (``UQ_DEPTH`` 40) the die is 602.1 x 120.42 um, sized as
runs/bpu_outline.rst derives. The clock trunks (five BUFx12f repeaters each for ``clk`` and
``axi_clk``, from the east pins along the south strip to the hub's centre) were added before detailed
placement. The partition grid joins each partition's M6 supply pins to the M7 straps (204 VDD and 187
VSS vias over ``u_table0``), and both supply nets are connected throughout.

Worst slack by interface, slow corner, ideal clocks:

====================================== ============
Paths                                  Slack (ps)
====================================== ============
Update and redirect inputs             +83.7
History loop, into the fold registers  +128.1
Results from partitions (S4 to S5)     +213.3
Request inputs                         +257.1
Update operations to partitions        +294.6
History loop, into the GHR             +322.7
Prediction outputs                     +347.3
Lookups to partitions (S1 to S2)       +387.2
Credits from partitions                +453.7
Register interface outputs             +474.2
Register interface inputs              +535.7
====================================== ============

The worst path runs from ``upd_valid`` on the west edge into ``u_credit.ready_q`` in the hub, since an
accepted update takes a credit from every counter in its own cycle. It will be shorter in B0, when the
update pins move to the south edge.

The hub has 12,874 placed cells (taps aside), against 15,000 planned; 9,455 came from synthesis and
the rest are port buffers, repair buffers, scan buffers and the trunks. Its cells cover 23% of the hub
column, since the outline is set by the strips.

Not checked
-----------

No clock tree, routing, fast-corner timing, extraction or drop analysis was run. The partitions'
views come from their placed stage, whose clock latency and output delays will change once their
trees are built. The event counters' increment missed by up to 68 ps in runs 4 to 7 and met in runs 8
and 9, so it depends on the placement's draw.
