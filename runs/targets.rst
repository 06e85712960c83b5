Targets outside the sign-off
============================

Three scripts measure the targets that the sign-off does not judge. ``tests/check_targets.tcl``
reads one level's DEF in OpenROAD and gives utilization, the channels between partitions, the SLVT
share, the pin sides and the layers. ``tests/check_clocks.tcl`` extracts parasitics from a routed
DEF with the platform's RC rules and reports clock insertion, skew, port registers and bank clock
pins, one corner a session. ``tests/flat_timing.tcl`` times the top's netlist in STA with each
partition's netlist and parasitics under its instance, one mode and corner a session. The make
targets are ``check-targets-table``, ``check-targets-top``, ``check-clocks-table``,
``check-clocks-top``, ``flat-timing`` and ``flat-timing-table`` (the partition alone), and for the
ECO revisions ``check-targets-b0``, ``flat-timing-b0``, ``check-targets-b1``, ``check-clocks-b1``
and ``flat-timing-b1``. Logs are written to
``build/targets``.

Limits
------

=================== ================================================= ===========================
Target              Limit as checked                                  Level
=================== ================================================= ===========================
Utilization         52 +/- 2 points at the final layout               partition
Channels            at most 12 um between neighbouring partitions     top
SLVT share          at most 35% of standard cells, fill and taps      each
                    aside, by count
Pin sides           as in the floorplan, request and prediction in    each
                    the middle third of the north edge
Layers              router M2 to M6 (partition) or M7 (top), M8 and   each
                    M9 carrying both supplies at the top
Insertion           latest register under 350 ps at the slow corner   each
Bank clock pins     gated, and within 52 ps of the register mean      each
=================== ================================================= ===========================

At the partition the floorplan check runs unchanged inside ``check_targets.tcl``, and its findings
are sorted under utilization, pin sides, layers and the rest (bank keep-outs, orientation, the
scan chain). Signal wires above the top layer, and the port registers' distance from the mean at
each level alone, are judged by the sign-off, so the port-register spread is printed as a figure
only. A bank is taken as balanced within the port registers' window, because its address comes
from registers and its data goes to registers in the next cycle.

Arrivals are the late rising arrivals with the SDC's 5% derates, read with ``clock_tree_built`` set
as the sign-off reads the SDC.

Partition
---------

The routed partition of ``build/bpu_table/orfs/results/asap7/bpu_table/base/6_final.def``:

=================== ============================== ======
Target              Figure                         Result
=================== ============================== ======
Utilization         51.3%                          PASS
Pin sides           0 of 111 pins astray           PASS
Layers              no finding                     PASS
Floorplan           no finding                     PASS
SLVT share          4.3% (727 of 16,853 cells)     PASS
=================== ============================== ======

========================= ======================== ========================
Clocks (ps)               Slow                     Fast
========================= ======================== ========================
Insertion min/mean/max    164.2 / 169.8 / 176.8    83.7 / 90.7 / 98.6
Skew                      12.6                     14.9
Port registers from mean  6.9 at most              7.9 at most
Bank clock pins           191.2 to 197.8           99.7 to 108.5
Banks from the mean       +21.3 to +28.0           +9.0 to +17.8
Bank gate ``CLK`` pins    108.1 to 114.8           57.7 to 64.6
========================= ======================== ========================

Timing of the partition alone through ``flat_timing.tcl``, on the flow's netlist and parasitics:

========== ============= ============= ==================
Corner     Setup WNS     Hold WNS      TNS (setup, hold)
========== ============= ============= ==================
Slow       27.3 ps       48.8 ps       0, 0
Fast       206.2 ps      15.0 ps       0, 0
========== ============= ============= ==================

The worst setup path through the boundary runs from ``uq_valid`` to ``op_q[31]`` with 58.3 ps of
slack. STA reports 216 drivers of the partition without parasitics in the flow's SPEF.

Top
---

The top is not routed. Its placed database (``3_place.odb``, written while the top was being run
again) was copied and written as a DEF in ``build/targets``:

=================== ============================== ======
Target              Figure                         Result
=================== ============================== ======
Channels            5.40 um each of the four       PASS
SLVT share          3.3% (400 of 12,237 cells)     PASS
Pin sides           0 of 335 pins astray           PASS
Layers              router M2 to M7, both          PASS
                    supplies on M7, M8 and M9
=================== ============================== ======

The partitions in that database stand 85.32 um wide, from the partition's hand-off views. SLVT is
counted before the tree and repair, so it will grow by the final layout.

Seen to fail
------------

Each check was run on a bad input made in ``build/targets``:

=============================== ============================================== ==========
Input                           Output                                         Exit
=============================== ============================================== ==========
Partition DEF with every cell   ``slvt 100.0 % ... FAIL``                      1
as its SLVT twin
Top DEF with ``u_table0`` 7 um  ``channels 5.40, 12.40, 5.40, 5.40 um FAIL``,  1
east and ``rdr_dir`` moved to   ``rdr_dir on the 'north' edge, not 'west'``
the north edge
An old partition floorplan      ``utilization 34.4 % FAIL``, floorplan FAIL    1
with banks turned and off the   with the banks' orientation
edges
A DEF that does not exist       ``ORD-0003``                                   1
Partition DEF with bank 0's     bank 0 at -173.3 ps from the mean,             1
clock pin on the root clock     ``no clock gate``, ``banks ... FAIL``
Partition SDC with a 950 ps     ``setup wns -64.3 tns -2559.8``, ``FAIL``      1
clock (flat timing)
Top placed DEF, no wiring       no SPEF written, ``cannot read file``          1
(clocks)
=============================== ============================================== ==========

Not run yet
-----------

``check-clocks-top`` and ``flat-timing`` need the top's ``6_final.def``, ``6_final.v`` and
``6_final.spef``, which the top's flow has not written. Make stops on the missing files, so both
fail until then. The flat script's partition part (``read_spef -path`` for each instance) has not
been run against a top netlist. ``check-targets-top`` runs on the final DEF by default and on a
placed one with ``TOP_TARGETS_STAGE=3_place``.
