Table partition, first synthesis and placement
==============================================

Synthesis at the slow corner (LVT, RVT and SLVT, registers kept as written, same polarity) gives the
cell counts below for the three accepted queue depths. Areas are standard cells alone, without the
four banks.

========= ======= ========== ================ =====================
UQ_DEPTH  Cells   Registers  Cell area (um2)  Estimated slack (ps)
========= ======= ========== ================ =====================
24        8,784   1,624      1,165            +3
32        10,407  1,968      1,369            +3
40        11,686  2,312      1,551            +5
========= ======= ========== ================ =====================

The plan's estimate was about 22,000 cells a partition. The RTL of the first synthesis gives less than
half of that, so the outline below follows the synthesis, not the estimate.

The first synthesis failed timing by 77 ps from ``cfg_untagged``, which the lookup reads without a
register and which had the hub's 650 ps budget. It is a strap tied beside the partition, so it now
has 100 ps. The worst path is then from the merge registers into the banks' write data.

Floorplan
---------

The core is 65.286 by 88.56 um (die 66.15 by 89.64 um, with a margin that keeps rails and straps off
the edge). The first synthesis's cells with their scan flops (1,512 um2) and about 34 um2 of taps take
52% of the core less the banks. The banks stand flush with the west (mirrored) and east edges, pair 0
over pair 1, way 0 in the west column. Their corners lie on a 2.16 um grid, where rows and M4 tracks
meet. Without that the router's placement moved the upper banks onto a track and off the row grid,
which the placement check reported.

Two faults of the first floorplan were found and fixed. With the core equal to the die, M1, M2 and M5
shapes touching the edge became supply pins besides the M6 straps (16 VDD and 26 VSS pins on M1, M2
and M5). An M5 strap that straddled the west banks' edge left about a hundred of their M4 supply lines
without a via (PDN-0110), and the straps
were moved by 1 um.

Placement
---------

Through detailed placement, with ``scan_en`` free and both corners loaded, the flow reports WNS 0 and
TNS 0. The router's own session at the slow corner alone, functional mode (``scan_en`` held at 0),
placement parasitics and ideal clocks reads:

    wns max 0.0
    tns max 0.0
    g_bank[3].u_bank.u_ram/wd_in[31] (fakeram_256x64)  960.7  893.9   66.8 (MET)

Utilization after placement is 54.1% (1,608 um2 of 2,973 um2), 1,968 scan flops stand in one chain from
``scan_in`` to ``scan_out``, and ``check_setup`` finds no unconstrained endpoint. The early sign-off
run on the placed DEF is SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passing. Before the ports had ``[[timing.port]]`` entries it failed sdc on driver, load and delay.

The floorplan check failed as it should on a DEF with the west banks turned to R0 (two failures, exit
1). The timing above has no clock tree, no routing and no hold repair. The worst setup path is into a
bank's write data, whose Liberty view is typical only and carries a 10% derate, so the figure is an
estimate.

Equivalence
-----------

The synthesized netlist is equivalent to the RTL with ``scan_en`` held at 0, registers free, the
four banks compared at their pins (``make equiv-table``, about 30 seconds). The placed netlist,
with its scan flops and chain, was not checked in this run; CI proves it since ``b8aefd2``
(``make ci-equiv-table``).
