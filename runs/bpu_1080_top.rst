Top of the 1,080 MHz grade
==========================

The top of the 1,080 MHz grade (``bpu_1080``) is B1's hub synthesized again at 925.926 ps and laid
out from that netlist, with the six partitions as the grade's partition views. Its outline, pins and
supply bumps are B1's. The flow configuration (``flow/bpu_1080/config.mk``) takes the released
macro placement, power grid, regions, scan stitching, clock trunks, pads and trims from
``flow/bpu/``, and changes four things: the functional SDC is the grade's, synthesis reads that SDC
(``SYNTH_TOP_SDC``), every signal pin is copied from B1's routed DEF (``flow/bpu_1080/pins.tcl``),
and the hub's register tree is balanced to the grade's partition, whose registers see 102 ps behind
the clock pin at the slow corner (``make table-insertion-1080``, against 106 ps for run G).

Starting point
--------------

B1's routed top, timed flat at 925.926 ps with the grade's SDC (``make retime-1080``), misses in
four classes at the slow corner: the history loop by 65.1 ps, the request inputs by 69.5 ps, the
event counters by 51.6 ps and the update inputs by 32.3 ps. Its netlist was synthesized for
1,041.667 ps and has 3.6% SLVT cells, and its ECOs only resized and added cells along that
structure. As for the partition, the first step is therefore synthesis at the grade's period, with
everything else as released, and the layout is judged before any other change.

Runs
----

Run top_1080_1 synthesizes B1's RTL with the grade's patches (``make src-1080``) at 925.926 ps and
lays it out with the released hooks. It is an exploration run on the released partition views
(``build/bpu_table/views``, run G), since the grade's views did not exist yet. Synthesis gives 10,809
cells and estimates the period missed by 5 ps, on ``u_redirect.read_q`` to ``req_ready``. Every top
class met at global route and on the routed layout. Flat with run G's netlist and parasitics, the
worst top class is the update inputs at +53.1 ps. The design's worst path (-58.4 ps, a merge path
inside ``u_table4``) lies inside run G, which the grade's partition replaces.

Run top_1080_2 placed the port registers next to their pins, as the plan proposed: the 107 request
and prediction registers in a region under the north pins, and the 139 update, redirect and credit
registers over the update pins in the south edge's middle third. The registers were found by timing
query from the ports. At global route it lost slack in almost every class. The request and update
inputs carry hold buffers in both runs, since their minimum input delay is 0 ps against the mean
arrival and hold at the fast corner needs delay on the path. With the registers a few microns from
their pins, run 2 needed one more on the same paths (three where run 1 has two, about 35 ps each at
the slow corner), and the paths carry it in setup too::

     40   21.2   49.6   48.1  982.9 v rebuffer2309/Y (BUFx4f_ASAP7_75t_SL)
      1    1.2   23.9   64.5 1047.4 v _17063_/Y (AO32x1_ASAP7_75t_R)
      1    1.1   16.2   45.2 1092.7 v hold4029/Y (BUFx4_ASAP7_75t_R)
      1    1.0   15.9   42.1 1134.8 v hold4030/Y (BUFx4_ASAP7_75t_R)
      1    0.6   10.9   30.5 1165.2 v hold4424/Y (BUFx2_ASAP7_75t_R)
                10.9    0.0 1165.3 v u_predict.s0_addr_q[9]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                22.1   slack (MET)

The history loop lost 66 ps as well, with the hub's placement changed around the two regions, and
no path report tied that loss to one cause. Run 2 was rejected, and its region hook is not kept.
The released regions stay: the update input registers in the hub's south-west, within reach of the
update pins that B0 placed below them, and the reset synchronizers at the hub's centre.

Run top_1080_3 is run 1's configuration on the grade's partition views (``build/bpu_table_1080/views``,
run 1080_B), with the partitions' clock insertion measured on those views, on 8 threads. Synthesis
gives 10,786 cells. The layout met at every class from placement on, and the router ended with no
violation. No repair stage on the routed database was needed, and no skew schedule or RTL change
either. Its pins equal B1's (``make check-pins-1080``: 335 of 335, none differ). A clean rebuild
from synthesis (``make final-1080`` after removing the top's build folder) gave the same final DEF
and netlist, byte for byte.

Both pin scripts were seen to fail on a bad input. The pin hook, given B1's DEF without
``upd_valid``, stops the floorplan with "ports that the reference layout does not place:
upd_valid". The pin check, given A0's routed DEF as the reference, reports 91 of 335 pins that differ
(the update bus on the west edge) and exits with 1.

Worst slack by class
--------------------

Setup at the slow corner and hold at the fast corner, in ps. The global-route columns time the
partitions by their views (``make report-1080 STAGE=5_1_grt``). The routed columns time the whole
design flat, with the partitions' netlists and parasitics (``make classes-1080``), so the design's
worst path there includes paths inside the partitions.

======================= ========= ========= ========= ========= ========= =========
Class                   B1 at     Run 1     Run 2     Run 3     Run 1     Run 3
                        925.9 ps  global    global    global    routed    routed
                        routed    route     route     route     flat      flat
======================= ========= ========= ========= ========= ========= =========
History loop            -65.1     +94.4     +28.4     +86.7     +103.2    +102.7
Results to provider     +22.8     +141.4    +75.8     +104.9    +137.6    +129.1
Index hash              +174.6    +134.2    +181.4    +186.7    +217.4    +209.5
Index to tables         +106.7    +123.2    +68.6     +124.1    +205.7    +206.3
Updates to tables       +60.5     +116.0    +128.9    +124.8    +180.3    +206.1
Credits from tables     +212.2    +188.4    +305.5    +169.5    +189.2    +192.8
Request inputs          -69.5     +60.0     +22.1     +82.9     +69.5     +87.3
Prediction outputs      +43.3     +103.2    +133.2    +139.2    +122.5    +163.8
Update inputs           -32.3     +56.8     +17.7     +84.3     +53.1     +80.4
Checkpoint reads        +133.0    +155.0    +140.5    +175.2    +167.8    +174.2
Event counters          -51.6     +90.7     +46.5     +86.2     +103.8    +89.0
AXI to core             +151.5    +185.9    +106.6    +130.5    +218.2    +172.4
Core to AXI             +91.9     +151.4    +91.2     +182.6    +173.1    +179.5
Whole design, setup               +56.8     +17.7     +82.9     -58.4     +44.4
Whole design, hold FF   +11.1     +9.6      +10.9     +11.3     +7.9      +11.0
======================= ========= ========= ========= ========= ========= =========

============================ ========= ========= =========
Figure                       Run 1     Run 2     Run 3
============================ ========= ========= =========
Synthesized cells            10,809    10,809    10,786
Hub cells, global route      13,941    13,861    14,070
SLVT share, global route     4.4%      5.5%      5.1%
Hold buffers                 814       656       814
Repair buffers               2,205     2,262     2,309
Hub cell area (um2)          2,122     2,091     2,131
============================ ========= ========= =========

Sign-off of run 3
-----------------

Run 3 passed ``signoff run signoff/bpu_1080.toml --only slack,electrical,clocks``, and in further
runs the checks equiv, rtl, crossings, corners, parasitics, levels, frozen, placement, macros, grid,
routing, power, ir, sdc, constrained, exceptions, structure and size. The goals check failed in that
run only because the bench, which gives its figures, was not part of it.

=============================== ==============
Figure                          Run 3
=============================== ==============
Setup slack, func, slow         +87.5 ps
Hold slack                      +10.7 ps
Clock latency, slow             287 ps
Clock skew                      15.9 ps
Port registers from the mean    7.3 ps
Clock pin slew                  28.9 ps
Static IR drop                  1.52% (10.6 mV)
Power                           223.1 mW
Cell area                       2,144 um2
Utilization                     69.3%
Wire length                     189,727 um
Router violations               0
=============================== ==============

The project's own checks of the grade were run on run 3 as well, with their output in the top's
build folder: ``check-targets-1080`` (channels 5.4 um, SLVT 5.0% of cells, no pin astray, router
layers M2 to M7), ``check-clocks-1080`` (insertion 291.4 ps mean and 300.6 ps at most at the slow
corner, skew 15.6 ps, port registers at most 9.2 ps from the mean at the slow corner and 18.1 ps at
the fast one), ``flat-timing-1080`` (setup +44.4 ps and hold +11.0 ps in the functional mode, the
setup inside the partition; +5,178 ps and +11.0 ps in the shift mode) and ``scan-flush-1080`` (all
eight chains pass). All passed.

The sign-off times the partitions by their views. Power and IR drop are estimates, since the
checkpoint macros have a typical view only and each partition counts with the 27.49 mW of its own
run. The whole sign-off (bench, coverage, mutants, netlist simulation, DRC and LVS among its
checks) has not been run on this layout.

Worst paths of run 3
--------------------

Flat, slow corner. The update port's valid bit fans out to the update input registers' load enable
through a chain of SLVT buffers, and the hold buffers that the fast corner needs close the path::

    303.1  303.1   clock network delay (propagated)
    440.0  743.1 v input external delay
     18.4  764.6 v input494/Y (BUFx6f_ASAP7_75t_SL)
     ...
     21.6  909.1 v rebuffer2253/Y (BUFx12f_ASAP7_75t_SL)
     35.6  944.8 v _17209_/Y (AO32x1_ASAP7_75t_L)
     32.0  976.8 v hold4025/Y (BUFx2_ASAP7_75t_R)
     39.5 1016.3 v hold4026/Y (BUFx4_ASAP7_75t_R)
     41.2 1057.5 v hold4465/Y (BUFx4_ASAP7_75t_R)
    258.9 1184.8   clock network delay (propagated)
                     80.4   slack (MET)

The history loop, from a slot direction through the taken position and history shift to a fold
register::

    298.7  298.7   clock network delay (propagated)
     74.6  373.2 v u_predict.s5_dir_q[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
     ...
     55.3 1028.8 v remap4379/Y (XNOR2x2_ASAP7_75t_R)
     30.6 1059.4 v remap4380/Y (AND2x2_ASAP7_75t_R)
    254.5 1180.5   clock network delay (propagated)
                    102.7   slack (MET)

Hold is tightest on scan paths between neighbouring registers (``u_axi.pinj_armed_q`` to
``u_axi.command_q``, +21.0 ps flat at the fast corner), and the sign-off's +10.7 ps is its own figure
for the same layout.
