Run top_C1: allocation past disabled tables as a metal-only fix on C0
=====================================================================

Run ``top_C1`` applies ``eco/c1.tcl`` to the routed C0 top (``top_C0``), as
the specification's section Revisions C0 and C1 plans it: every cell of C0,
its place and orientation, and the fill stay, and only wires and vias change.
The fix is complete in function. Its netlist is proved equal to the
synthesized C1 RTL, and the C1 bench passes all twelve runs on the RTL. It
does not meet setup at the slow corner: after three attempts the best layout
misses by 107.5 ps into ``u_update.uq_valid_q[4]``, and C1 is not signed off
(``signoff/pending``). The figures below come from the ECO logs, ``signoff run
signoff/bpu_c1.toml --only slack`` after each attempt, and the sign-off of the
last attempt with ``--record``.

Where the fix joins C0
----------------------

In C0 each tagged table's allocation ends in one gate that ANDs the
provider's decode with the table's inverted displaced bit. The fix feeds that
pin a constant one from a spare inverter, so the gate gives the decode alone,
and moves the gate's old output net, with its loads, onto the new select::

   table 1: allocation ends in _16062_ (AND4x1_ASAP7_75t_R) on _08081_, displaced bit on D
   table 4: allocation ends in _16120_ (AND4x1_ASAP7_75t_R) on _08139_, displaced bit on D
   select: 19 gates

The select (``eco/c1_allocate.sv``) is the RTL patch's logic on that cut. The
synthesis to the hub's spare types gave 19 gates: 5 ``NAND2x1``, 5
``NOR2x1``, 5 ``INVx2``, 2 ``AOI21x1``, one ``OAI21x1`` and one ``OAI22x1``.
Seven of them combine enables alone and stand by the register interface; the
twelve on the decodes' paths stand by the allocation gates in the hub's
south-west. The decodes pass four of them on the way to tables 4 and 5.

========= ========= ========================= ============= ========== ================
Gate      Type      Spare taken               Place (um)    From its   On the path of
                                                            target
========= ========= ========================= ============= ========== ================
``_15_``  NAND2x1   ``spare_g10_nand2_0``     298.0, 64.5   10.1 um    enables only
``_16_``  NOR2x1    ``spare_g4_nor2``         324.4, 65.3   17.9 um    enables only
``_17_``  INVx2     ``spare_g12_inv_1``       324.0, 83.2   7.5 um     enables only
``_18_``  NAND2x1   ``spare_g17_nand2_1``     274.5, 29.7   4.5 um     decodes
``_19_``  NOR2x1    ``spare_g17_nor2``        275.1, 29.2   7.4 um     decodes
``_20_``  AOI21x1   ``spare_g17_aoi21``       274.8, 30.5   5.1 um     decodes
``_21_``  NAND2x1   ``spare_g10_nand2_1``     297.9, 64.8   7.8 um     enables only
``_22_``  NOR2x1    ``spare_g11_nor2``        270.4, 16.7   15.1 um    decodes
``_23_``  INVx2     ``spare_g17_inv_1``       274.9, 29.7   3.8 um     decodes
``_24_``  OAI21x1   ``spare_g17_oai21``       274.1, 29.4   1.3 um     decodes
``_25_``  INVx2     ``spare_g4_inv_1``        324.1, 65.1   0.6 um     enables only
``_26_``  INVx2     ``spare_g12_inv_0``       323.5, 83.7   10.3 um    enables only
``_27_``  NAND2x1   ``spare_g17_nand2_0``     275.1, 30.2   1.7 um     decodes
``_28_``  NOR2x1    ``spare_g13_nor2``        303.8, 26.5   24.7 um    decodes
``_29_``  NAND2x1   ``spare_g24_nand2_0``     298.3, 46.4   15.5 um    enables only
``_30_``  AOI21x1   ``spare_g11_aoi21``       271.0, 15.9   15.4 um    decodes
``_31_``  NOR2x1    ``spare_g19_nor2``        270.1, 10.0   13.8 um    decodes
``_32_``  INVx2     ``spare_g17_inv_2``       275.2, 29.4   3.6 um     decodes
``_33_``  OAI22x1   ``spare_g17_oai22``       274.2, 30.5   18.0 um    decodes
========= ========= ========================= ============= ========== ================

Five more inverters give the constants (``spare_g17_inv_0``, ``spare_g11_inv_0``
to ``_2``, ``spare_g19_inv_2``, 5.9 to 20.1 um from their gates), and the
repeater ``rebuffer3801`` on table 4's allocation is passed over, left in
place with its input tied to ``spare_g17_lo`` and its output open. In all 24
spares are taken and 396 of the hub's 420 stay free
(``handoff/spares_C1.rst``). The ECO log gives each gate's worst setup and
hold slack in its session, with the sign-off's derates; those read 27 ps
worse than the sign-off's own.

Three attempts at setup
-----------------------

================================================ ============= =========== ============
Attempt                                          Worst setup   Endpoints   Missed in
                                                 (sign-off)    missing     all
================================================ ============= =========== ============
1. Each gate on the spare nearest to all of its   -110.2 ps     7           -302.6 ps
   inputs
2. Gates on the decodes' paths placed by their    -138.2 ps
   late inputs and loads, constants mapped last
3. As 2, and the repeater on table 4's            -107.5 ps     6           -277.9 ps
   allocation passed over
================================================ ============= =========== ============

The first attempt's session read +83.0 ps, because it timed without the
sign-off's derates; the trial made before C0 was signed off rested on that
figure. With the derates the session reads within 30 ps of the sign-off. In
the first attempt the enables, which come from the register interface 60 um
away, pulled the gates on the decodes' paths up to 20 um from the allocation
gates, so the second attempt places those gates by their late inputs and
their loads alone. That shortened the first stage, but the groups by u3 hold
one ``AOI21x1`` and one ``NOR2x1`` each, so the third and fourth stages went to
groups 15 to 20 um away and the path got longer. The third attempt takes the
69 ps repeater out of table 4's path.

The worst path of the third attempt, from the sign-off's report at the slow
corner (times in ns)::

     2    2.7146    0.0336    0.0398    0.9875 v _16062_/Y (AND4x1_ASAP7_75t_R)
     2    4.8403    0.0962    0.0510    1.0385 ^ spare_g17_aoi21/Y (AOI21x1_ASAP7_75t_R)
     2    5.0352    0.0981    0.0547    1.0932 v spare_g17_oai21/Y (OAI21x1_ASAP7_75t_R)
     2    5.8682    0.1090    0.0753    1.1686 ^ spare_g11_aoi21/Y (AOI21x1_ASAP7_75t_R)
     2    6.8355    0.1160    0.0804    1.2490 v spare_g19_nor2/Y (NOR2x1_ASAP7_75t_R)
     1    0.5080    0.0248    0.0881    1.3371 v _16136_/Y (OR5x1_ASAP7_75t_R)
                    0.0140    0.0000    1.4027 v u_update.uq_valid_q[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                       -0.1075   slack (VIOLATED)

The decode leaves its gate at 0.988 ns. After the select the path takes
154 ps more through ``_16136_``, ``_16137_`` and the operation mask to a
required time of 1.295 ns, so the select has 154 ps. Four levels of ``x1``
spares with their wires take 262 ps here. The select cannot be made shallower
from the hub's types: every table's allocation is an OR of up to five products
of a decode and an early target term, which two-input gates give in four
levels at best, about 180 ps even with the spares side by side. A group with an
``AOI22x1`` gives two products in one level, so four products take two levels
and five take three, which would fit the 154 ps if the groups by u3 held
several of them within 10 um. The synthesis of the select did not choose
``AOI22x1`` when it was allowed, so such a fix also needs the select's
structure written for depth.

What the plan missed
--------------------

* The mix has ``AOI21``, ``OAI21`` and ``OAI22`` for the hub's AOI and OAI share,
  of which most is ``AO32``, ``AO332`` and ``OA332`` in the synthesized hub,
  that is, sums of two and three products. No spare gives two products in one
  level.
* The reach was set by one spare's cost (41.2 ps at 20 um), but a fix on a
  path with 154 ps strings four.
* The trial before C0's sign-off was timed without the sign-off's derates.

Each point calls for a revised plan for C0 (a mix with ``AOI22x1`` and more
groups by the update pipeline), which C0, not yet released, can still take;
the design review's finding 51 predicted the shortage near u3.

Sign-off of the last attempt
----------------------------

Apart from setup, C1's sign-off checks pass on the last attempt (``make record
RECORD_LEVELS=bpu_c1``; ``runs/signoff.csv``): equivalence with the
synthesized C1 RTL, the bench and gate simulation of C1's netlist, the four
planted faults (B1's rule, the displaced test on ``p + 1``, and B1's two masks
remade in the C1 copy), and ``[frozen]`` against C0's final DEF with base
layers, clock tree, pins, pin order and outline held.

Own checks
----------

C1's own checks, as B1's, on the last attempt: targets (channels 5.4 um,
SLVT 3.5%, pins and layers as B1's), the scan flush through all eight chains
(B1's lengths: 2,612 in each partition, 2,833 and 61 at the top), the
four-state run of the C1 RTL, the pin list equal to B1's (``make
check-pin-list-c1``) and the clock-alignment window pass::

   window of bpu_c1: axi_clk at most 66.1 ps late and 32.7 ps early
   window of B1: axi_clk at most 66.1 ps late and 32.7 ps early
   check window: bpu_c1 allows at least what B1 allows: PASS

Two changes to the fix's routing keep that window: the tables' enables keep
their wires, since new trunks beside the ``TBL_DIS`` registers loaded the
register interface's clock leaf there by 0.22 fF, and the fix's nets stay on
M2 to M6, since one of them ran 15 um beside the ``axi_clk`` root's trunk on
M7 and delayed that clock's registers by 0.16 ps (66.0 ps late). Twice the
spacing for the fix's nets instead made the router move 206 other nets and two
clock leaves. At three decimals the window is 66.119 ps late and 32.693 ps
early, against B1's 66.094 and 32.729 ps.

The spare check lists the 24 spares taken and the repeater replaced, and
gives the free spares' reach for the next fix: 827 of 8,188 logic cells lie
beyond 20 um of some free type, at most 42.8 um, since the fix took every
``AOI21x1``, ``OAI21x1`` and ``NOR2x1`` of the groups by u3. Flat timing fails
as the sign-off does, by 127.6 ps at the slow corner (``make
flat-timing-c1``, listed in ``signoff/pending``), and passes hold and the
fast corner.
