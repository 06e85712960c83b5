Release 1.5
===========

Release 1.5 is commit ``b214b97``: revision D0 at both levels (``bpu_table_d0``, run D0_2, and
``bpu_d0``, ``top_D0_5``), built from synthesis on D0's RTL, and the nine levels of release 1.4 as
release 1.4 builds them. A fresh clone of that commit in a folder beside the project's checkout,
so that the locked limits lie where the sign-off's lock check looks, was given an empty build
folder and built by ``make release`` alone on host ``vm`` (15 cores, 47 GB). It ran from
03:41 to 05:51 (2 h 10 min, 7,792 s). No step was run by hand, and the checkout had no change afterwards.

All eleven levels are signed off with ``--release``, and ``signoff/pending`` is empty. The
release's last lines::

    pass signoff-bpu_table_1080 (300 s, lane S): SIGNOFF PASS bpu_table_1080: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass signoff-bpu_1080 (785 s, lane S): SIGNOFF PASS bpu_1080: 32 passed; not applicable: antenna, rebuilt
    lanes ended at 05:51:06
    bpu_table: SIGNOFF PASS bpu_table: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu: SIGNOFF PASS bpu: 31 passed; not applicable: frozen, antenna, rebuilt
    bpu_b0: SIGNOFF PASS bpu_b0: 31 passed; not applicable: antenna, rebuilt, faults
    bpu_b1: SIGNOFF PASS bpu_b1: 32 passed; not applicable: antenna, rebuilt
    bpu_table_1080: SIGNOFF PASS bpu_table_1080: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu_1080: SIGNOFF PASS bpu_1080: 32 passed; not applicable: antenna, rebuilt
    bpu_table_c0: SIGNOFF PASS bpu_table_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    bpu_c0: SIGNOFF PASS bpu_c0: 32 passed; not applicable: antenna, rebuilt
    bpu_c1: SIGNOFF PASS bpu_c1: 32 passed; not applicable: antenna, rebuilt
    bpu_table_d0: SIGNOFF PASS bpu_table_d0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu_d0: SIGNOFF PASS bpu_d0: 31 passed; not applicable: antenna, rebuilt, faults
    release: 125 passed, 0 open in signoff/pending, 0 failed

The 125 steps are the build and the sign-off of each of the eleven levels and 103 own
checks: release 1.4's 68, D0's 31, the B1 and C1 power runs that D0's power table reads
(``power-tables``, ``power-basis``), and the proofs and the sustained workload of D0
(``formal-d0``, ``workload-d0``). ``bpu_table_d0`` and ``bpu_d0`` count one check more than their
records (29 against 28, 31 against 30), the release check that ``--release`` adds; ``bpu_d0``'s
record already counts ``frozen``, which holds its outline, pins and pin order to B1's final DEF.

Lanes
-----

The steps ran in six lanes (``mk/signoff.mk``, ``mk/lane.sh``), each in its own order, a step
starting once the steps that it reads had ended in any lane. The levels were built one after
another and signed off one at a time, so no two whole sign-offs shared the machine.

====== ==================================================================== =============
Lane   Steps                                                                Span
====== ==================================================================== =============
B      The eleven builds, each in a make of its own: flows on 8 threads,    0 to 11.6 min
       ECOs on 4, as their checksums were written
S      The eleven sign-offs as their builds ended, the command's default    1 to 129.8 min
       cores
K1     The checks of A0, B0, B1 and the grade, then those that read the     11.6 to 67.7 min
       sign-offs' parasitics, the grade's pin lists and ``check-released``
K2     ``handoff`` (D0 included), D0's checks, C's checks, the pin lists    11.6 to 106.6 min
W      The power runs of B1, C1 and D0 one at a time on 2 cores, then       11.6 to 112.2 min
       ``power-table`` and ``power-split-d0``
P      ``formal``, ``formal-d0`` and ``workload-d0``, 4 jobs each           0 to 66.5 min
====== ==================================================================== =============

The sign-off lane set the release's length. Beside the check lanes the machine carried a load of
about 16 to 23 on its 15 cores, and the tops' sign-offs took 13 to 20 minutes against 10 to 16 in
release 1.4's series (``bpu`` 1,214 s against 942 s). Memory in use on the whole machine, sampled every 5 s, peaked at 32.8
GB of 47, with one sign-off, two flat-timing runs, the proofs and a power run at once.

Two earlier runs of ``make release`` did not make the release. The first, of ``bb14547``, passed
the lanes' model into its steps as the environment's ``MAKE``, which the simulator and the
sign-off's fault copies read as their make; the top's faults check and two scan flushes failed,
and the run was stopped. The command now goes to ``mk/lane.sh`` as an argument (``dc33d02``). The
second, of ``41e31d7``, passed every step that it reached (all builds, ten sign-offs with
``--release`` and every own check), but D0's window on the clock-tree database and the paths
behind its late side were not yet own checks; run on that build, both passed
(84.7 / 55.1 ps with 3 ps to spare, no path below 66.1 ps). The run was stopped before the grade
top's sign-off, both checks joined D0's own checks (``b214b97``), and the release ran again.

Figures
-------

The nine levels of release 1.4 give their releases' figures (``runs/release_1_2.rst`` to
``runs/release_1_4.rst``). D0, from this release's sign-off and own checks:

==================================== ========================= ===========================
Figure                               ``bpu_table_d0`` (D0_2)   ``bpu_d0`` (``top_D0_5``)
==================================== ========================= ===========================
Sign-off, with ``--release``         SIGNOFF PASS, 29 checks   SIGNOFF PASS, 31 checks
Setup, slow corner                   +50.5 ps                  +93.5 ps
Hold, fast corner                    +16.2 ps                  +9.8 ps
Flat timing, setup and hold          -                         +42.1 ps, +9.9 ps
Clock insertion, slow corner         124.5 ps (sign-off)       289.1 ps ``clk``, 293.1 ps
                                                               ``axi_clk`` (sign-off);
                                                               302.4 ps (``check-clocks-d0``)
Clock-alignment window               -                         113.0 / 68.9 ps at the end,
                                                               84.7 / 55.1 ps on the clock
                                                               tree (B1: 66.1 / 32.7 ps)
Power, basis                         21.329 mW                 178.215 mW (hub 50.241 mW)
Static drop                          0.28%                     1.34%
Die                                  79.434 x 89.64 um         602.1 x 120.42 um, B1's
                                     (7,120.46 um2)            pins and pin order
Utilization, final                   51.7%                     -
Spares                               26 groups, 364 cells      30 groups, 420 cells
Coverage, lines and branches         100, 100                  99.72, 99.65
Mutants, all and control             27 of 30, 20 of 20        30 of 30, 20 of 20
Synthesized cells                    11,117                    10,129
==================================== ========================= ===========================

D0's power table from this release (``make power-table``, typical corner, the sustained
workload):

================================== ======= ======= =======
Figure, mW                         B1      C1      D0
================================== ======= ======= =======
Table 0                            24.591  24.635  21.329
Table 1                            24.072  24.117  20.837
Table 2                            22.675  22.719  19.560
Table 3                            22.365  22.409  19.280
Table 4                            22.364  22.408  19.281
Table 5                            22.371  22.415  19.288
Sum of the six                     138.438 138.703 119.574
Top                                198.339 198.659 178.215
Hub (top less six times table 0)   50.794  50.848  50.241
================================== ======= ======= =======

The occupancy proof passed at ``UQ_DEPTH`` 24 and 40 (``formal-d0``), and the sustained workload
kept 1.000 blocks per cycle with a latency of 6 at both depths (``workload-d0``).

The release's D0 layouts are byte-identical to those recorded in ``runs/bpu_table_d0.rst`` and
``runs/bpu_d0.rst``: the synthesized netlists and the final DEFs of both levels have the SHA-256
of the record run at ``e9abbd3``, whose rows of ``runs/signoff.csv`` equal D0_2's and
``top_D0_5``'s. C1's synthesized netlist, select and final DEF keep release 1.4's checksums.

``check-released`` holds releases 1.1 to 1.4 as released, and release 1.5's D0 sources, rows and
builds from ``tests/released_1_5.sums``, written from this clean release build.
``check-released-case`` fails on a changed ``eco/d0/rtl.patch`` and on changed ``bpu_d0`` rows in
release 1.5 alone.

``make ci`` from another clean clone of ``b214b97``, by ``.ci/run`` with an empty ``HOME`` on 4
cores (``taskset -c 0-3``), started as the release's last sign-off ran: ``20 passed, 0 failed in
873 s`` (lane 1 852 s, lane 2 873 s), D0's partition through placement in 98 s and its equivalence
in 9 s.

After the release
-----------------

D0 changed after release 1.5, from ``6032a1a``: both AXI response valids fall at the first ``axi_clk``
edge that samples ``axi_aresetn`` low, the shift constraints hold ``scan_en`` on the scan flops' ``SE``
pins so that the registers behind the clock gates are timed in shift, and the sign-off plants the
project's five faults. The top was laid out once more as ``top_D0_6`` and both levels were signed off by
``make record`` at ``c37b5dc`` (``runs/bpu_d0.rst``, ``runs/bpu_table_d0.rst``). From ``164b5e2``
``req_ready`` and ``upd_ready`` are low in every cycle of a core reset, and from ``e81369c`` the hub's
spare plan reaches the logic by the diamond around each group. The top was laid out again as
``top_D0_7`` and both levels were signed off by ``make record`` at ``b273285``. That D0 is in no
release. ``tests/released.tcl`` names release 1.5's D0 items that it changed (``eco/d0``, the spare
ECO ``eco/spares.tcl``, both D0 designs and sign-off configurations, the D0 rows of
``runs/signoff.csv`` and the top's synthesized netlist and final DEF); ``make check-released`` holds them in commit ``b214b97`` and the rest of the
release in the checkout, and the D0 of release 1.5 is built from that commit.
