Run top_C1: allocation past disabled tables as a metal-only fix on C0
=====================================================================

Run ``top_C1`` applies ``eco/c1.tcl`` to the routed C0 top (``top_C0_B``), as
the specification's section Revisions C0 and C1 plans it: every cell of C0,
its place and orientation, and the fill stay, and only wires and vias change.
The fix is complete in function. Its netlist is proved equal to the
synthesized C1 RTL, and the C1 bench passes all twelve runs on the RTL. It
does not meet setup at the slow corner. Three attempts on C0's first spare
mix ended at -107.5 ps; the mix was then revised and built into C0 before its
release (``top_C0_B``, ``runs/bpu_c0.rst``), and the fourth attempt, on the
revised C0 with a select written for depth, misses by 31.4 ps on two
endpoints. C1 is not signed off (``signoff/pending``). The figures below come
from the ECO logs, ``signoff run signoff/bpu_c1.toml --only slack`` after
each attempt, and the sign-off of the fourth attempt with ``--record``.

Where the fix joins C0
----------------------

In C0 each tagged table's allocation ends in one gate that ANDs the decode of
a misprediction with provider ``p`` (table ``p + 1``'s gate) with the table's
inverted displaced bit. The fourth attempt feeds that pin ``allocates[p]``
(the lowest enabled table above ``p`` exists and its lookup was not
displaced), so the gate gives ``chosen_from[p]``, a misprediction with
provider ``p`` that allocates somewhere, and moves the gate's old output net,
with its loads, onto the select's ``allocate[p + 1]``::

   table 1: allocation ends in _16062_ (AND4x1_ASAP7_75t_R) on _08081_, displaced bit on D
   table 2: allocation ends in _16103_ (AND5x1_ASAP7_75t_R) on _08122_, displaced bit on E
   table 3: allocation ends in _16108_ (AND4x1_ASAP7_75t_R) on _08127_, displaced bit on D
   table 4: allocation ends in _16120_ (AND4x1_ASAP7_75t_R) on _08139_, displaced bit on D
   table 5: allocation ends in _16139_ (AND4x1_ASAP7_75t_R) on _08158_, displaced bit on D
   table 4: repeater rebuffer3801 passed over, its input tied to spare_g17_tie, 5.5 um away

The select (``eco/c1_allocate.sv``, 45 gates) is written in the hub's spare
types, since synthesis of the same function to them gave four levels on the
decodes' paths: each table's allocation is an ``AOI22x1`` (``AOI221x1`` for
table 5, which also takes provider 4's allocation whole) forming two products
of a ``chosen_from`` and an early enable term, then a ``NAND2x1`` or an
inverter. The 32 other gates form the enable terms and ``allocates[]`` from
``TBL_DIS``, taken where B1's repeaters carry each enable to u3 (7.4 to
26.6 um from the AND gates), and the displaced bits. Each gate took the free
spare of its type nearest to what it joins, the 13 on the decodes' paths
first, at most 19.3 um from their targets, and the others at most 46.5 um.
Four ``AOI221x1`` serve as ``AOI22x1`` with ``C`` left on the tie. The
setup figures are the ECO session's, with the sign-off's derates, which here
reads 23.5 ps below the sign-off:

======================= ======== ===================== =========== ======== ======= ===========
Gate                    Type     Spare taken           Place (um)  Distance Path    Setup (ECO)
======================= ======== ===================== =========== ======== ======= ===========
``u_n5b``               AOI22x1  ``spare_g17_aoi22``   274.2, 29.4 3.5 um   decode  -14.6 ps
``u_n5a``               AOI221x1 ``spare_g17_aoi221``  274.4, 30.2 4.1 um   decode  -34.5 ps
``u_n4b``               AOI22x1  ``spare_g11_aoi221``  272.2, 15.9 11.9 um  decode  -54.9 ps
``u_n4a``               AOI22x1  ``spare_g11_aoi22``   271.0, 15.9 13.9 um  decode  -6.4 ps
``u_n3b``               NAND2x1  ``spare_g17_nand2_0`` 274.5, 29.7 4.5 um   decode  -5.7 ps
``u_n3a``               AOI22x1  ``spare_g19_aoi221``  271.0, 10.3 19.2 um  decode  -23.7 ps
``u_n2``                AOI22x1  ``spare_g19_aoi22``   270.5, 10.3 19.3 um  decode  -13.2 ps
``u_n1``                NAND2x1  ``spare_g17_nand2_1`` 275.1, 29.2 4.5 um   decode  50.0 ps
``u_allocate5``         NAND2x1  ``spare_g13_nand2_1`` 303.8, 26.5 18.5 um  decode  -34.5 ps
``u_allocate4``         NAND2x1  ``spare_g11_nand2_1`` 270.6, 15.9 18.0 um  decode  -54.9 ps
``u_allocate3``         NAND2x1  ``spare_g11_nand2_0`` 270.1, 15.9 13.2 um  decode  -23.7 ps
``u_allocate2``         INVx2    ``spare_g11_inv_2``   270.4, 15.9 3.7 um   decode  -13.2 ps
``u_allocate1``         INVx2    ``spare_g17_inv_0``   275.2, 30.2 8.6 um   decode  50.0 ps
``u_dis4``              INVx2    ``spare_g17_inv_2``   274.9, 31.1 16.1 um  enables 69.4 ps
``u_sel25``             NOR2x1   ``spare_g17_nor2``    275.1, 29.4 11.8 um  enables 59.5 ps
``u_dis2``              INVx2    ``spare_g11_inv_1``   270.3, 15.1 6.2 um   enables 21.1 ps
``u_dis3``              INVx2    ``spare_g11_inv_0``   270.1, 15.1 8.1 um   enables 10.1 ps
``u_en23``              NAND2x1  ``spare_g19_nand2_1`` 270.4, 10.5 4.9 um   enables 10.1 ps
``u_en34``              NAND2x1  ``spare_g19_nand2_0`` 269.7, 10.3 15.5 um  enables 36.7 ps
``u_dis1``              INVx2    ``spare_g19_inv_2``   270.1, 10.8 10.4 um  enables 104.4 ps
``u_sel14``             NOR2x1   ``spare_g11_nor2``    270.8, 16.5 4.5 um   enables 83.3 ps
``u_sel24``             NOR2x1   ``spare_g19_nor2``    270.1, 10.0 15.3 um  enables 252.2 ps
``u_dis23``             NOR2x1   ``spare_g14_nor2``    276.1, 48.6 32.3 um  enables 62.0 ps
``u_en123``             NAND2x1  ``spare_g14_nand2_0`` 275.8, 47.8 20.8 um  enables 135.4 ps
``u_sel13``             NOR2x1   ``spare_g21_nor2``    303.8, 9.7  39.1 um  enables 184.3 ps
``u_sel02``             NOR2x1   ``spare_g13_nor2``    303.8, 26.2 44.2 um  enables 193.4 ps
``u_not_kept_enabled1`` NAND2x1  ``spare_g14_nand2_1`` 276.1, 48.3 23.7 um  enables 173.4 ps
``u_not_kept_enabled5`` NAND2x1  ``spare_g13_nand2_0`` 304.1, 26.2 20.3 um  enables 28.4 ps
``u_not_kept_enabled4`` NAND2x1  ``spare_g9_nand2_0``  297.4, 43.2 26.8 um  enables -28.4 ps
``u_not_kept_enabled3`` NAND2x1  ``spare_g9_nand2_1``  297.8, 43.2 38.3 um  enables -54.9 ps
``u_not_kept_enabled2`` NAND2x1  ``spare_g6_nand2_0``  276.9, 65.6 38.0 um  enables -32.9 ps
``u_sel15``             NOR2x1   ``spare_g9_nor2``     299.2, 43.5 42.1 um  enables 10.1 ps
``u_en12``              NAND2x1  ``spare_g21_nand2_0`` 303.5, 10.3 36.1 um  enables 43.8 ps
``u_sel04``             NOR2x1   ``spare_g6_nor2``     276.4, 66.7 37.2 um  enables 135.4 ps
``u_sel03``             NOR2x1   ``spare_g23_nor2``    322.1, 14.3 43.4 um  enables 73.5 ps
``u_allocates3``        OAI22x1  ``spare_g9_oai22``    298.1, 43.2 15.5 um  enables -28.4 ps
``u_allocates4``        INVx2    ``spare_g13_inv_0``   303.9, 25.9 14.4 um  enables 123.9 ps
``u_kept_from2``        OAI22x1  ``spare_g14_oai22``   276.0, 48.1 5.2 um   enables -54.9 ps
``u_kept_from3``        OAI22x1  ``spare_g24_oai22``   298.5, 46.4 16.1 um  enables -34.5 ps
``u_sel05``             NOR2x1   ``spare_g24_nor2``    298.7, 47.0 46.5 um  enables 36.7 ps
``u_not_allocates1``    AOI22x1  ``spare_g14_aoi221``  276.4, 48.3 6.3 um   enables -54.9 ps
``u_not_allocates2``    AOI22x1  ``spare_g9_aoi221``   297.4, 44.0 10.5 um  enables -34.5 ps
``u_allocates0``        OAI22x1  ``spare_g17_oai22``   274.9, 30.5 8.3 um   enables -54.9 ps
``u_allocates1``        INVx2    ``spare_g17_inv_1``   274.6, 31.1 7.2 um   enables -37.4 ps
``u_allocates2``        INVx2    ``spare_g9_inv_1``    298.6, 43.5 20.9 um  enables -34.5 ps
======================= ======== ===================== =========== ======== ======= ===========

In all 45 spares are taken and the repeater is passed over; 375 of the hub's
420 stay free (``handoff/spares_C1.rst``).

Four attempts at setup
----------------------

================================================ ============= =========== ============
Attempt                                          Worst setup   Endpoints   Missed in
                                                 (sign-off)    missing     all
================================================ ============= =========== ============
1. C0's first mix: each gate on the spare         -110.2 ps     7           -302.6 ps
   nearest to all of its inputs
2. Gates on the decodes' paths placed by their    -138.2 ps
   late inputs and loads, constants mapped last
3. As 2, and the repeater on table 4's            -107.5 ps     6           -277.9 ps
   allocation passed over
4. Revised mix (``top_C0_B``), ``allocates[]``    -31.4 ps      2           -33.7 ps
   on the AND gates' displaced pins, select
   written in spare cells, two spares on each
   decode's path
================================================ ============= =========== ============

The first attempt's session read +83.0 ps, because it timed without the
sign-off's derates; the trial made before C0 was signed off rested on that
figure. In the first attempt the enables, which come from the register
interface 60 um away, pulled the gates on the decodes' paths up to 20 um from
the allocation gates, so the second attempt placed those gates by their late
inputs and their loads alone. That shortened the first stage, but the groups
by u3 held one ``AOI21x1`` and one ``NOR2x1`` each, so the third and fourth
stages went to groups 15 to 20 um away and the path got longer. The third
attempt took the 69 ps repeater out of table 4's path. Its worst path, at the
slow corner (times in ns)::

     2    2.7146    0.0336    0.0398    0.9875 v _16062_/Y (AND4x1_ASAP7_75t_R)
     2    4.8403    0.0962    0.0510    1.0385 ^ spare_g17_aoi21/Y (AOI21x1_ASAP7_75t_R)
     2    5.0352    0.0981    0.0547    1.0932 v spare_g17_oai21/Y (OAI21x1_ASAP7_75t_R)
     2    5.8682    0.1090    0.0753    1.1686 ^ spare_g11_aoi21/Y (AOI21x1_ASAP7_75t_R)
     2    6.8355    0.1160    0.0804    1.2490 v spare_g19_nor2/Y (NOR2x1_ASAP7_75t_R)
     1    0.5080    0.0248    0.0881    1.3371 v _16136_/Y (OR5x1_ASAP7_75t_R)
                    0.0140    0.0000    1.4027 v u_update.uq_valid_q[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                       -0.1075   slack (VIOLATED)

The decode left its gate at 0.988 ns and the select had 154 ps; four levels of
``x1`` spares with their wires took 262 ps. Every table's allocation is an OR
of up to five products of a decode and an early term, which two-input gates
give in four levels at best. C0's first mix gave no spare that forms two
products in one level, though most of the hub's AOI and OAI logic is of that
kind (the design review's finding 51 predicted the shortage near u3).

The revision (specification, Revisions C0 and C1, Spare cells) shares each
group's AOI and OAI gates out by the shapes that the synthesized level uses,
which gives the hub ``AOI22x1``, ``AOI221x1`` and ``OAI22x1`` and the
partition ``AOI21x1``, two ``AOI22x1``, ``AOI221x1`` and ``OAI21x1``; C0 was
built again by the same ECO (runs ``C0_B`` and ``top_C0_B``). On it the fourth
attempt takes every decode through two spares. The fifth product of table 5,
and the displaced bit of every table, move off the decodes' paths: the AND
gate that forms the decode takes ``allocates[p]`` on its displaced pin, which
``TBL_DIS`` and the displaced bits give early. Synthesis to the spare types did
not choose the two-product gates, so the select is written as cells and
passes synthesis unchanged.

Its two failing paths, from the sign-off's report at the slow corner (times
in ns)::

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
                                        1.2452   data required time
                                       -0.0314   slack (VIOLATED)

and the same start through ``_16103_`` into ``uq_valid_q[3]`` at -2.3 ps.
B1's repeater ``load_slew4481``, which carries table 3's enable from the
register interface to u3, drives the fix's seven new loads, spread over the
groups around u3, with a 238 ps slew, so the first spare after it takes
128 ps, and ``allocates[0]`` reaches the AND gate's ``D`` at 0.914 ns, about
when the decode does. The decodes' own paths are close too: in the ECO session they
miss by 21.1 ps into ``uq_valid_q[4]``, which the sign-off reads about
23.5 ps better, because the ``x1`` gate that forms ``chosen_from[0]`` now
drives five spares (112 ps). Two variants tried in the session, a spare buffer
on each enable's tap and the enable-only gates placed by their loads, read
-104 to -175 ps: the buffers took the spares by u3 that the chain needed, and
the chain spread further. C1 stays open with the fourth attempt.

Sign-off of the fourth attempt
------------------------------

``make record RECORD_LEVELS='bpu_table_c0 bpu_c0 bpu_c1'`` (``runs/signoff.csv``)
gives::

   bpu_c1: SIGNOFF OPEN bpu_c1 (not signed off): 30 passed; open: slack; not applicable: antenna, rebuilt, record

Apart from setup, C1's sign-off checks pass: equivalence with the synthesized
C1 RTL (91 outputs and 2,902 registers' next states), the bench and gate
simulation of C1's netlist, coverage (99.72% of lines, 99.65% of branches),
the mutants (30 of 30), the four planted faults (B1's rule, the displaced test
on ``p + 1``, and B1's two masks remade in the C1 copy), and ``[frozen]``
against C0's final DEF with base layers, clock tree, pins, pin order and
outline held (0 changes each, 76 nets routed again). Hold is +9.7 ps at the
fast corner, as C0's, and the workload draws 196.5 mW.

Own checks
----------

C1's own checks, as B1's, on the fourth attempt: targets (channels 5.4 um,
SLVT 3.5%, pins and layers as B1's), clocks, the scan flush through all eight
chains (B1's lengths: 2,612 in each partition, 2,833 and 61 at the top), the
four-state run of the C1 RTL and the pin list equal to B1's (``make
check-pin-list-c1``) pass. Two fail, on the paths that miss at the sign-off,
and are listed in ``signoff/pending``:

* flat timing misses setup by 46.7 ps at the slow corner in the functional
  mode (tns -80.4 ps; ``make flat-timing-c1``), and passes hold and the fast
  corner;
* the clock-alignment window no longer holds B1's, since its late side is the
  ``axi_clk`` to ``clk`` setup of the same ``TBL_DIS`` paths::

     window of bpu_c1: axi_clk at most -46.7 ps late and 32.7 ps early
     window of B1: axi_clk at most 66.1 ps late and 32.7 ps early
     check window: bpu_c1 allows less than B1: FAIL

The third attempt kept the window (66.1 ps late), with its enables' wires
kept and the fix's nets on M2 to M6; the fourth keeps both rules, but its
select starts from ``TBL_DIS`` and the window's late side follows that path's
setup.

The spare check lists the 45 spares taken, the repeater replaced, and the four
``AOI221x1`` whose ``C`` input stays on its tie, and gives the free spares'
reach for the next fix: 4,401 of 8,188 logic cells lie beyond 20 um of some
free type, at most 78.1 um, since the fix took the ``NOR2x1``, ``NAND2x1``,
``AOI22x1`` and ``AOI221x1`` of the groups around u3.

.. image:: bpu_c1.png
   :alt: The hub of top_C1_4, the spares that the fix took marked

The picture (``make pictures-c``) marks the spares that the fix took, around
u3 in the hub's south-west and up the centre strip.
