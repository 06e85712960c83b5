Run top_C1: allocation past disabled tables as a metal-only fix on C0
=====================================================================

Run ``top_C1_5`` applies ``eco/c1.tcl`` to the routed C0 top (``top_C0_B``), as
the specification's section Revisions C0 and C1 plans it: every cell of C0,
its place and orientation, and the fill stay, and only wires and vias change.
The fix is complete in function: its netlist is proved equal to the
synthesized C1 RTL, and the C1 bench passes on the RTL and on the netlist. It
is the fifth attempt. The first four missed setup at the slow corner (the
fourth by 31.4 ps, release 1.3, ``600da01``); the fifth meets setup and hold
at the sign-off, flat timing, and B1's clock-alignment window. The figures
below come from the ECO log (``build/bpu_c1/eco.log``), ``signoff run
signoff/bpu_c1.toml --only slack`` with an ``--out`` of its own, ``make
flat-timing-c1``, ``make check-window-c1``, ``make window-paths-c1`` and the
sign-off with ``--record`` (``make record RECORD_LEVELS=bpu_c1``).

Where the fix joins C0
----------------------

In C0 each tagged table's allocation ends in one gate that ANDs the decode of
a misprediction with provider ``p`` (table ``p + 1``'s gate) with the table's
inverted displaced bit. The fix feeds that pin ``allocates[p]`` (the lowest
enabled table above ``p`` exists and its lookup was not displaced), so the gate
gives ``chosen_from[p]``, a misprediction with provider ``p`` that allocates
somewhere, and moves the gate's old output net, with its loads, onto the
select's ``allocate[p + 1]``::

   table 1: allocation ends in _16062_ (AND4x1_ASAP7_75t_R) on _08081_, displaced bit on D
   table 2: allocation ends in _16103_ (AND5x1_ASAP7_75t_R) on _08122_, displaced bit on E
   table 3: allocation ends in _16108_ (AND4x1_ASAP7_75t_R) on _08127_, displaced bit on D
   table 4: allocation ends in _16120_ (AND4x1_ASAP7_75t_R) on _08139_, displaced bit on D
   table 5: allocation ends in _16139_ (AND4x1_ASAP7_75t_R) on _08158_, displaced bit on D
   table 4: repeater rebuffer3801 passed over, its input tied to spare_g17_tie, 5.5 um away

The fifth attempt takes each table enable (``TBL_DIS``) at its register's own
output, beside the register interface 60 um north-east of u3, through spare
buffers of the fix's own: an ``x4`` buffer that carries it to the gates that
form ``allocates[]``, and an ``x2`` buffer fed by the ``x4`` one that carries
it to the enable-only terms and the products. Each register's output gains
one load, and B1's repeaters, which carry the enables to u3 for C0's logic,
keep C0's loads (below). The select (``eco/c1_allocate.sv``, 54 cells: the 45
gates of attempt 4 and nine buffers) has the same function as release 1.3's
select; equivalence with the C1 RTL is proved on the whole netlist.

Each gate took the spare that a plan chose for the whole select, before any
wire was made (``eco/c1.tcl``, "the mapping, planned as a whole"): a model of
each stage (the slow corner's delay tables at a 40 ps input slew, the
sign-off's 5% derate, the platform's wire estimate of 0.13 fF and
0.032 kOhm a micron, Elmore delay on each load's wire, and the registers'
outputs slowed by the load that they gain) times every candidate mapping from
C0's arrivals at the cut to C0's due times at the allocation nets. The plan
keeps the mapping whose worst margin is largest (5 ps past the due time for
the decodes' paths, 100 ps before it for the paths from an enable), then the
one short by least in all, then the one with the least wire, moving single
gates to free spares and swapping gates of one type until nothing improves.
The specification's reach table only bounds the candidates (60 um from the
AND gates, 30 um from the register for an enable's buffers), since it has no
row for ``NOR2x1``, ``OAI22x1`` or ``BUFx4`` and assumes one load. The plan
read, before routing::

   plan: worst modelled margin -0.5 ps, -0.6 ps short in all, 2227.3 um of wire, from -276.5 ps, -1253.8 ps and 3360.6 um at the start, 9 rounds
   plan: allocate[3] due 1201.3 ps; decodes arrive 1197.7 ps (margin 8.6 over -5), enables 1086.3 ps (margin 15.0 over 100)
   plan: allocate[4] due 1165.8 ps; decodes arrive 1170.9 ps (margin -0.1 over -5), enables 1064.1 ps (margin 1.8 over 100)
   plan: allocate[5] due 1161.9 ps; decodes arrive 1167.4 ps (margin -0.5 over -5), enables 1060.5 ps (margin 1.4 over 100)

The mapping, with each gate's setup slack in the ECO session (the routed
wires extracted, the sign-off's derates; "farthest" is the longest reach from
the spare to a pin of a net that it joins, the enables' buffers by the
register included):

======================= ======== ===================== ============ ======== ============= ===========
Gate                    Type     Spare taken           Place (um)   Farthest Role          Setup (ECO)
======================= ======== ===================== ============ ======== ============= ===========
``u_allocate1``         INVx2    ``spare_g17_inv_1``   274.6, 31.1  13.9 um  decode        75.5 ps
``u_allocate2``         INVx2    ``spare_g17_inv_0``   275.2, 30.2  6.2 um   decode        29.8 ps
``u_allocate3``         NAND2x1  ``spare_g19_nand2_1`` 270.4, 10.5  34.0 um  decode        -2.1 ps
``u_allocate4``         NAND2x1  ``spare_g11_nand2_1`` 270.6, 15.9  38.7 um  decode        5.3 ps
``u_allocate5``         NAND2x1  ``spare_g11_nand2_0`` 270.1, 15.9  33.3 um  decode        9.7 ps
``u_n1``                NAND2x1  ``spare_g17_nand2_0`` 274.5, 29.7  102.6 um decode        75.5 ps
``u_n2``                AOI22x1  ``spare_g17_aoi221``  274.4, 30.2  80.4 um  decode        29.8 ps
``u_n3a``               AOI22x1  ``spare_g17_aoi22``   274.2, 29.4  90.2 um  decode        -2.1 ps
``u_n3b``               NAND2x1  ``spare_g17_nand2_1`` 275.1, 29.2  23.4 um  decode        37.6 ps
``u_n4a``               AOI22x1  ``spare_g11_aoi221``  272.2, 15.9  100.5 um decode        5.3 ps
``u_n4b``               AOI22x1  ``spare_g19_aoi22``   270.5, 10.3  49.1 um  decode        8.7 ps
``u_n5a``               AOI221x1 ``spare_g19_aoi221``  271.0, 10.3  61.6 um  decode        9.7 ps
``u_n5b``               AOI22x1  ``spare_g11_aoi22``   271.0, 15.9  55.6 um  decode        31.8 ps
``u_allocates0``        OAI22x1  ``spare_g17_oai22``   274.9, 30.5  103.1 um allocates     105.7 ps
``u_allocates1``        INVx2    ``spare_g17_inv_2``   274.9, 31.1  17.6 um  allocates     104.2 ps
``u_allocates2``        INVx2    ``spare_g14_inv_0``   275.8, 48.1  23.1 um  allocates     102.0 ps
``u_allocates3``        OAI22x1  ``spare_g14_oai22``   276.0, 48.1  65.4 um  allocates     104.2 ps
``u_allocates4``        INVx2    ``spare_g14_inv_1``   276.1, 47.5  22.7 um  allocates     168.2 ps
``u_dis23``             NOR2x1   ``spare_g24_nor2``    298.7, 47.0  49.2 um  allocates     203.5 ps
``u_kept_from2``        OAI22x1  ``spare_g24_oai22``   298.5, 46.4  42.8 um  allocates     120.8 ps
``u_kept_from3``        OAI22x1  ``spare_g6_oai22``    276.7, 66.7  51.4 um  allocates     102.0 ps
``u_not_allocates1``    AOI22x1  ``spare_g14_aoi22``   275.2, 48.1  24.9 um  allocates     104.2 ps
``u_not_allocates2``    AOI22x1  ``spare_g14_aoi221``  276.4, 48.3  43.5 um  allocates     102.0 ps
``u_not_kept_enabled1`` NAND2x1  ``spare_g13_nand2_1`` 303.8, 26.5  78.3 um  allocates     196.9 ps
``u_not_kept_enabled2`` NAND2x1  ``spare_g24_nand2_0`` 297.8, 46.4  41.0 um  allocates     145.4 ps
``u_not_kept_enabled3`` NAND2x1  ``spare_g6_nand2_1``  276.1, 66.7  52.2 um  allocates     118.1 ps
``u_not_kept_enabled4`` NAND2x1  ``spare_g6_nand2_0``  276.9, 65.6  47.1 um  allocates     102.0 ps
``u_not_kept_enabled5`` NAND2x1  ``spare_g24_nand2_1`` 297.7, 47.0  71.7 um  allocates     120.8 ps
``u_sel25``             NOR2x1   ``spare_g6_nor2``     276.4, 66.7  61.6 um  allocates     145.3 ps
``u_enabled_b1``        BUFx4    ``spare_g12_buf_1``   323.7, 84.8  103.1 um enable buffer 189.4 ps
``u_enabled_b2``        BUFx4    ``spare_g25_buf_1``   302.8, 82.1  40.7 um  enable buffer 143.0 ps
``u_enabled_b3``        BUFx4    ``spare_g5_buf_1``    328.2, 66.7  52.2 um  enable buffer 117.5 ps
``u_enabled_b4``        BUFx4    ``spare_g4_buf_1``    323.9, 65.6  65.4 um  enable buffer 102.0 ps
``u_enabled_b5``        BUFx4    ``spare_g2_buf_1``    321.6, 94.8  71.7 um  enable buffer 120.8 ps
``u_enabled_s1``        BUFx2    ``spare_g12_buf_0``   322.9, 84.0  102.6 um enable buffer 189.4 ps
``u_enabled_s2``        BUFx2    ``spare_g25_buf_0``   303.2, 82.1  80.4 um  enable buffer 143.0 ps
``u_enabled_s3``        BUFx2    ``spare_g5_buf_0``    327.5, 66.4  90.2 um  enable buffer 117.5 ps
``u_enabled_s4``        BUFx2    ``spare_g4_buf_0``    323.2, 65.6  100.5 um enable buffer 157.0 ps
``u_dis1``              INVx2    ``spare_g14_inv_2``   275.9, 48.3  82.6 um  enable term   189.4 ps
``u_dis2``              INVx2    ``spare_g24_inv_2``   296.9, 46.2  42.2 um  enable term   143.0 ps
``u_dis3``              INVx2    ``spare_g24_inv_1``   298.5, 47.0  48.5 um  enable term   117.5 ps
``u_dis4``              INVx2    ``spare_g21_inv_1``   303.9, 10.3  74.7 um  enable term   157.0 ps
``u_en12``              NAND2x1  ``spare_g14_nand2_0`` 275.8, 47.8  63.5 um  enable term   197.3 ps
``u_en123``             NAND2x1  ``spare_g14_nand2_1`` 276.1, 48.3  44.4 um  enable term   189.4 ps
``u_en23``              NAND2x1  ``spare_g9_nand2_1``  297.8, 43.2  38.7 um  enable term   117.5 ps
``u_en34``              NAND2x1  ``spare_g21_nand2_0`` 303.5, 10.3  65.8 um  enable term   157.0 ps
``u_sel02``             NOR2x1   ``spare_g28_nor2``    320.1, 28.6  63.9 um  enable term   268.1 ps
``u_sel03``             NOR2x1   ``spare_g17_nor2``    275.1, 29.4  47.6 um  enable term   210.0 ps
``u_sel04``             NOR2x1   ``spare_g19_nor2``    270.1, 10.0  50.0 um  enable term   189.4 ps
``u_sel05``             NOR2x1   ``spare_g11_nor2``    270.8, 16.5  39.0 um  enable term   157.0 ps
``u_sel13``             NOR2x1   ``spare_g14_nor2``    276.1, 48.6  65.8 um  enable term   226.6 ps
``u_sel14``             NOR2x1   ``spare_g13_nor2``    303.8, 26.2  50.0 um  enable term   117.5 ps
``u_sel15``             NOR2x1   ``spare_g9_nor2``     299.2, 43.5  55.6 um  enable term   129.8 ps
``u_sel24``             NOR2x1   ``spare_g21_nor2``    303.8, 9.7   80.4 um  enable term   167.9 ps
======================= ======== ===================== ============ ======== ============= ===========

In all 54 spares are taken and one repeater is passed over; 366 of the hub's
420 stay free (``handoff/spares_C1.rst``).

Five attempts
-------------

The window's two sides each take the smaller of two terms at both corners,
in the window check's own timer (``tests/check_window.tcl``, flat OpenSTA):
the late side from the ``clk`` to ``axi_clk`` hold and the ``axi_clk`` to
``clk`` setup, the early side from the ``axi_clk`` to ``clk`` hold and the
``clk`` to ``axi_clk`` setup. B1's are 66.1 ps late (its ``clk`` to ``axi_clk``
hold at the fast corner) and 32.7 ps early.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup ``clk`` to ``clk`` (sign-off)
     - Setup ``axi_clk`` to ``clk`` (window's timer)
     - Endpoints short (sign-off)
     - TNS (sign-off)
     - Window terms: ``clk``-``axi_clk`` hold and ``axi_clk``-``clk`` setup (late side); ``axi_clk``-``clk`` hold and ``clk``-``axi_clk`` setup (early side); slow/fast
     - Window late/early
   * - 1. C0's first mix, each gate on the spare nearest to all of its inputs
     - -110.2 ps
     -
     - 7
     - -302.6 ps
     -
     -
   * - 2. Gates on the decodes' paths placed by their late inputs and loads
     - -138.2 ps
     -
     -
     -
     -
     -
   * - 3. As 2, table 4's repeater passed over
     - -107.5 ps
     -
     - 6
     - -277.9 ps
     -
     - 66.1/32.7 ps
   * - 4. Revised mix (``top_C0_B``), ``allocates[]`` on the AND gates' pins, enables from B1's repeaters, nearest-first mapping
     - -31.4 ps
     - -46.7 ps
     - 2
     - -33.7 ps
     - 169.2/66.1 and -46.7/500.6; 84.6/32.7 and 207.6/620.9
     - -46.7/32.7 ps
   * - 5. Enables through the fix's own buffers from the registers, planned mapping (``top_C1_5``)
     - +17.2 ps
     - +113.9 ps
     - 0
     - 0
     - 169.3/66.2 and 113.9/577.8; 84.6/32.7 and 206.8/620.6
     - 66.2/32.7 ps

The fourth attempt's causes, from its sign-off report, and what the fifth
does with each:

1. B1's repeaters carried the fix's enables. ``load_slew4481`` (``x2``),
   which carries ``TBL_DIS`` bit 3 to u3, drove the fix's seven loads beside
   its two: 243.7 ps of slew, and the first spare after it took 128 ps. The
   other bits' repeaters carried the same kind of load. In the fifth, the
   fix's buffers take the enable at the register's output, and B1's
   repeaters keep C0's loads; each register's output gains one load. Slow
   corner, final layouts, in ps (loads / slew)::

      repeater                     C0          attempt 4    attempt 5
      TBL_DIS1 register (SDFHx1)   4 / 136.9   4 / 136.9    5 / 151.8
      TBL_DIS1 load_slew4477 (x3)  2 /  90.0   7 / 143.7    2 /  90.4
      TBL_DIS2 register (SDFHx1)   3 /  57.6   3 /  57.6    4 / 118.1
      TBL_DIS2 load_slew4479 (x3)  2 /  88.6   8 / 167.9    2 /  88.7
      TBL_DIS3 register (SDFHx1)   1 /  35.9   1 /  35.9    2 /  74.0
      TBL_DIS3 load_slew4481 (x2)  2 / 107.8   9 / 243.7    2 / 111.9
      TBL_DIS4 register (SDFHx1)   4 /  92.6   4 /  92.6    5 / 137.2
      TBL_DIS4 load_slew4482 (x2)  2 / 101.7   8 / 224.9    2 / 103.7
      TBL_DIS5 register (SDFHx1)   3 / 105.3   3 / 105.3    4 / 131.4
      TBL_DIS5 load_slew4484 (x2)  3 / 113.9   4 / 125.7    3 / 115.0

   The other repeaters of each bit (``load_slew4476``, ``4478``, ``4480``,
   ``4483``, ``4485``) keep their loads in both attempts, within 1.3 ps of
   C0's slew.
2. The ``allocates[]`` gates, fed from those repeaters and spread over the
   groups around u3, brought ``allocates[0]`` to the AND gate's pin at
   0.914 ns, about when the decode did. In the fifth they leave their gates at 0.66 to
   0.79 ns in the session, so that every path from an enable has 102 ps or
   more in the session and 113.9 ps in the window's timer.
3. The decodes' own paths were 21.1 ps short in the session. A buffer after
   each AND gate was modelled and tried: with the buffer the ``AND5x1``
   takes 75 ps and an ``x4`` spare 64 ps more, against 104 ps for the gate
   with its four loads, so the fifth attempt has no such buffer. The plan
   places every product gate within 20 um of the AND gates instead, and
   passes table 4's repeater over, so that the last gate drives the loads.
   The decodes' worst path is -2.1 ps in the session, +5.3 ps in flat
   timing and +17.2 ps at the sign-off.

Trials of the fifth attempt in the session, in order (each a full ECO run;
setup slack at the slow corner, decodes' paths and paths from the enables):

============================================================== ========== ==========
Trial                                                          Decodes    Enables
============================================================== ========== ==========
an ``x2`` buffer at u3 for each enable, fed from B1's strong   -141.7 ps  -141.7 ps
repeaters, ``x4`` buffers after the decodes, mapping by
weighted half-perimeter
mapping by weighted wire from each driver to its loads         -114.8 ps  -114.8 ps
(the ``x2`` buffers drove seven spread loads: 119 ps)
stage model; ``x4`` buffers by the registers for the           -23.5 ps   +36.3 ps
``allocates[]`` gates, ``x2`` at u3 for the rest
every enable load on the ``x4`` buffers, no decode buffers     -35.1 ps   +12.7 ps
table 4's repeater passed over                                 -42.4 ps
AND gates' rise and fall apart in the model                    -40.5 ps
the plan also lowers the sum of shortfalls                     -16.6 ps   -6.6 ps
``x2`` buffers fed by the ``x4`` ones, registers' output load  -2.1 ps    +102.0 ps
in the model (the fifth attempt)
as the fifth, the fix's nets on M2 to M4                       -0.9 ps
as the fifth, the fix's nets on M2 to M5                       -7.3 ps
============================================================== ========== ==========

In the seventh trial each register's output drove both of the fix's buffers
(14 fF, 222 ps of slew, 177 ps), which the model did not count; feeding the
``x2`` buffer from the ``x4`` one left the register one new load. The last two
trials tried to keep every crossing register's clock arrival within 0.1 ps of
C0's (below): on M2 to M4 the router moved 25 other nets and the clock leaf
``clknet_leaf_69_clk_registers``, and on M2 to M5 a crossing register moved by
0.271 ps, so the fix keeps M2 to M6.

Offsets between the timers
--------------------------

On the same endpoints (the update queue's registers, slow corner), the ECO
session (the routed wires extracted in the session, C0's partition views),
the window check's timer (flat OpenSTA with the flow's parasitics,
``make window-paths-c1``) and the sign-off (``--only slack``) read:

================== ============== ======== ======== ========= ============ ============
Endpoint           From           Session  Window   Sign-off  Window less  Sign-off
                                           timer              session      less window
================== ============== ======== ======== ========= ============ ============
``uq_valid_q[3]``  ``u2_q[33]``   -2.1     5.3      17.2      7.4          11.9
``uq_valid_q[4]``  ``u2_q[33]``   5.3      11.3     24.3      6.0          13.0
``uq_valid_q[5]``  ``u2_q[33]``   9.7      15.6     28.8      5.9          13.2
``uq_alloc_q[3]``  ``u2_q[33]``   15.6     23.0     34.6      7.4          11.6
``uq_valid_q[2]``  ``u2_q[33]``   29.8     37.1     48.7      7.3          11.6
``uq_valid_q[4]``  ``TBL_DIS``    102.0    113.9              11.9
``uq_valid_q[3]``  ``TBL_DIS``    104.2    114.2              10.0
``uq_valid_q[5]``  ``TBL_DIS``    106.4    118.2              11.8
================== ============== ======== ======== ========= ============ ============

(ps.) The window's timer reads 5.9 to 11.9 ps above the session and 11.6 to 13.2 ps
below the sign-off on these paths (the fourth attempt's path read 15.3 ps
below). The sign-off reports each endpoint's worst path only, which here is
the decode's, so its figure for the enables' paths is not shown. At the fast
corner no ``clk`` endpoint is reached from ``axi_clk`` below 66.1 ps, and at the
slow corner none either (``make window-paths-c1``).

The worst paths after, at the slow corner (times in ns for the sign-off, ps
for the session). The decodes' worst, from the sign-off's report::

     4    7.8425    0.1289    0.1103    1.0328 ^ _16103_/Y (AND5x1_ASAP7_75t_R)
     1    4.9109    0.0909    0.0629    1.0958 v spare_g17_aoi22/Y (AOI22x1_ASAP7_75t_R)
     2    6.3768    0.1144    0.0890    1.1847 ^ spare_g19_nand2_1/Y (NAND2x1_ASAP7_75t_R)
     1    0.9062    0.0186    0.0613    1.2460 ^ _16119_/Y (OA21x2_ASAP7_75t_R)
     1    0.6565    0.0170    0.0305    1.2765 ^ u_update.operation_mask_3/Y (AND2x2_ASAP7_75t_R)
                                        1.2937   data required time
                                        0.0172   slack (MET)

and the enables' worst, from the session (``TBL_DIS`` bit 4)::

     5    8.3  137.2  139.7  449.2 ^ u_axi.table_disable_q[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     4   13.6   65.6   96.4  545.6 ^ spare_g4_buf_1/Y (BUFx4_ASAP7_75t_R)
     3    6.0   81.5   60.8  606.4 v spare_g6_nand2_0/Y (NAND2x1_ASAP7_75t_R)
     2    4.9  104.3   69.3  675.7 ^ spare_g6_oai22/Y (OAI22x1_ASAP7_75t_R)
     1    1.4   70.0   74.3  750.1 v spare_g14_aoi221/Y (AOI221x1_ASAP7_75t_R)
     1    3.7   45.8   37.6  787.7 ^ spare_g14_inv_0/Y (INVx2_ASAP7_75t_R)
     3    6.9  111.7  100.6  888.3 ^ _16108_/Y (AND4x1_ASAP7_75t_R)
     1    1.5   70.1   61.0  949.4 v spare_g11_aoi221/Y (AOI221x1_ASAP7_75t_R)
     2    6.4  110.9   79.0 1028.4 ^ spare_g11_nand2_1/Y (NAND2x1_ASAP7_75t_R)
     1    0.5   16.8   54.0 1082.3 ^ _16136_/Y (OR5x1_ASAP7_75t_R)
     1    0.7   14.8   30.5 1112.8 ^ _16137_/Y (AND2x2_ASAP7_75t_R)
     1    0.6   16.1   29.1 1141.9 ^ u_update.operation_mask_4/Y (AND2x2_ASAP7_75t_R)
                             102.0   slack (MET)

Against the fourth attempt's failing path (sign-off, slow corner, ns)::

     1    1.1293    0.0341    0.0839    0.4023 ^ u_axi.table_disable_q[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    14   42.1539    0.1205    0.0666    0.4689 ^ load_slew4480/Y (BUFx6f_ASAP7_75t_R)
     9   28.8857    0.2377    0.1332    0.6021 ^ load_slew4481/Y (BUFx2_ASAP7_75t_R)
     3    7.4996    0.1161    0.1284    0.7304 v spare_g9_nand2_1/Y (NAND2x1_ASAP7_75t_R)
     2    1.6292    0.0631    0.0515    0.7820 ^ spare_g14_oai22/Y (OAI22x1_ASAP7_75t_R)
     2    4.8153    0.1214    0.0814    0.8634 v spare_g14_aoi221/Y (AOI221x1_ASAP7_75t_R)
     1    1.4734    0.0607    0.0501    0.9135 ^ spare_g17_oai22/Y (OAI22x1_ASAP7_75t_R)
     5    8.4565    0.1350    0.1122    1.0256 ^ _16062_/Y (AND4x1_ASAP7_75t_R)
     1    1.3081    0.0645    0.0637    1.0893 v spare_g11_aoi221/Y (AOI221x1_ASAP7_75t_R)
     2    6.4328    0.1102    0.0738    1.1631 ^ spare_g11_nand2_1/Y (NAND2x1_ASAP7_75t_R)
     1    0.5075    0.0168    0.0541    1.2173 ^ _16136_/Y (OR5x1_ASAP7_75t_R)
     1    0.6841    0.0146    0.0303    1.2476 ^ _16137_/Y (AND2x2_ASAP7_75t_R)
                                       -0.0314   slack (VIOLATED)

Wires and clocks
----------------

The ECO routes the fix's nets alone, on M2 to M6 with the default rules, and
lists them (84 nets, "routed again" in the ECO log): the 54 spares' nets, the
five cut nets and their displaced bits, the five registers' outputs, each of
which keeps its wire and gains one branch, and the tie nets of the groups
used. No other net and no clock wire changed; the ECO stops if one does. It
compares every register's clock arrival at both corners with C0's, from the
same extraction before and after: 2,440 of 5,868 pins and corners moved by
more than 0.05 ps, none by more than 0.277 ps. Five crossing registers moved
by more than the 0.1 ps that the window check resolves, all at the slow
corner (``u_redirect.check_q`` 0.173 ps, ``u_redirect.read_q`` 0.162 ps,
``u_events.sent_q`` and ``sent_late_q`` 0.161 ps, ``u_redirect.valid_q``
0.146 ps); none did at the fast corner, where both of the window's terms
are set, and the window holds (66.2/32.7 ps against B1's 66.1/32.7 ps). The
fix's nets run beside clock wires for short lengths, the longest 9.0 um of
``c1_038`` beside ``clknet_4_9__f_clk_registers``, read from the final DEF.
The 0.1 ps bound at the slow corner is not met, and is listed in the design
review (finding 68).

Sign-off of the fifth attempt
-----------------------------

``signoff run signoff/bpu_c1.toml --only slack`` first read setup +17.2 ps
and hold +9.7 ps, and failed only on the pending row ``bpu_c1:slack``, which
nothing failed under any more; the three C1 rows were then taken out of
``signoff/pending``. ``make record RECORD_LEVELS=bpu_c1`` (commit ``5db4395``,
14 min 15 s, ``runs/signoff.csv``) gives::

   bpu_c1: SIGNOFF PASS bpu_c1: 31 passed; not applicable: antenna, rebuilt, record
   RELEASED PASS: sources, record rows and builds as release 1.1
   RELEASED PASS: sources, record rows and builds as release 1.2
   RELEASED PASS: sources, record rows and builds as release 1.3
   record: 3 passed, 0 open in signoff/pending, 0 failed

Setup is +17.2 ps at the slow corner, hold +9.7 ps at the fast corner (as
C0's), and the workload draws 196.5 mW with 1.35% of static IR drop. The
netlist is proved equal to the synthesized C1 RTL; the C1 bench and gate
simulation of C1's netlist pass; coverage is 99.72% of lines and 99.65% of
branches; every control mutant is killed; the four planted faults (B1's rule,
the displaced test on ``p + 1``, and B1's two masks remade in the C1 copy) are
caught; and ``[frozen]`` against C0's final DEF, with base layers, clock tree,
pins, pin order and outline held, passes (85 nets routed again by its count,
which takes in the tie net of the passed-over repeater).

Own checks
----------

On the fifth attempt: ``make flat-timing-c1`` passes (setup +5.3 ps at the slow
corner in the functional mode, hold +9.5 ps at the fast corner, the shift mode
+5,031 ps and +29.7 ps), ``make check-window-c1`` passes::

   window of bpu_c1: axi_clk at most 66.2 ps late and 32.7 ps early
   window of B1: axi_clk at most 66.1 ps late and 32.7 ps early
   check window: bpu_c1 allows at least what B1 allows: PASS

and ``make window-paths-c1`` lists no ``clk`` endpoint below 66.1 ps from
``axi_clk`` at either corner. The targets (channels 5.4 um, SLVT 3.5%, pins and
layers as B1's), clocks, the scan flush through all eight chains (B1's lengths:
2,612 in each partition, 2,833 and 61 at the top), the four-state run of the
C1 RTL, the pin list equal to B1's (``make check-pin-list-c1``) and the spare
check pass. The spare check lists the 54 spares taken, the repeater replaced,
and three ``AOI221x1`` whose ``C`` input stays on its tie, and gives the free
spares' reach for the next fix: 6,320 of 8,188 logic cells lie beyond 20 um of
some free type, at most 65.7 um, since the fix took most logic spares of the
groups around u3 and the buffers of the groups by the register interface.
``make handoff-C1`` writes C1's views from the final layout, with port slack
within 10 ps of the layout's, and ``handoff/spares_C1.rst``.

.. image:: bpu_c1.png
   :alt: The hub of top_C1_5, the spares that the fix took marked

The picture (``make pictures-c``) marks the spares that the fix took: around
u3 in the hub's south-west, up the centre strip, and the enables' buffers by
the register interface in the north-east.

Attempts 1 to 4
---------------

The first attempt's session read +83.0 ps, because it timed without the
sign-off's derates; the trial made before C0 was signed off rested on that
figure. In the first attempt the enables, which come from the register
interface 60 um away, pulled the gates on the decodes' paths up to 20 um from
the allocation gates, so the second attempt placed those gates by their late
inputs and their loads alone. That shortened the first stage, but the groups
by u3 held one ``AOI21x1`` and one ``NOR2x1`` each, so the third and fourth
stages went to groups 15 to 20 um away and the path got longer. The third
attempt took the 69 ps repeater out of table 4's path; four levels of ``x1``
spares still took 262 ps where the decodes left 154 ps, since C0's first mix
gave no spare that forms two products in one level (the design review's
finding 51). The revision (specification, Revisions C0 and C1, Spare cells)
shares each group's AOI and OAI gates out by the shapes that the synthesized
level uses, and C0 was built again by the same ECO (runs ``C0_B`` and
``top_C0_B``). The fourth attempt, on it, took every decode through two spares
and gave the AND gates' displaced pins ``allocates[p]``, but took the enables
from B1's repeaters and mapped each gate to the nearest free spare, which left
it 31.4 ps short with the window's late side at -46.7 ps. Its mapping table
and report lines stand in this file at commit ``600da01``.
