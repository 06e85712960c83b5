Release 1.2
===========

Release 1.2 is commit ``22e38e3``: the partition run G, the A0 top run 14, ``top_B0`` (B0) and
``top_B1`` (B1) at 960 MHz, as release 1.1 has them, and the 1,080 MHz grade, partition run
1080_B and top ``top_1080_3``. A fresh clone of that commit in a folder beside the project's
checkout, so that the locked limits lie where the sign-off's lock check looks, was given an empty
build folder and built by ``make release`` alone, on 8 threads for each flow. It synthesized and laid
out the partition and the A0 top to GDS, applied the B0 ECO to the routed A0 top and the B1 ECO to the
routed B0 top, synthesized and laid out the grade's partition and top to GDS, ran each sign-off with
``--release`` against the committed records in ``runs/signoff.csv``, and then ran every own check,
in 2 hours 34 minutes (00:33 to 03:07), of which the first 38 minutes ran beside ``make ci``. No
step was run by hand, and the checkout had no change afterwards.

The records of the four released levels are release 1.1's, and ``check-released`` holds them, the
released sources and the released netlists and final DEFs to release 1.1's checksums. The grade's
records were written by ``--record`` runs on the grade's build (commits ``d41e6da`` and ``7c728d8``),
which gave SIGNOFF PASS with 28 and 31 checks. The release's last lines::

    bpu_table: SIGNOFF PASS bpu_table: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu: SIGNOFF PASS bpu: 31 passed; not applicable: frozen, antenna, rebuilt
    bpu_b0: SIGNOFF PASS bpu_b0: 31 passed; not applicable: antenna, rebuilt, faults
    bpu_b1: SIGNOFF PASS bpu_b1: 32 passed; not applicable: antenna, rebuilt
    bpu_table_1080: SIGNOFF PASS bpu_table_1080: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu_1080: SIGNOFF PASS bpu_1080: 32 passed; not applicable: antenna, rebuilt
    release: 55 passed, 0 failed

The 55 steps are the build and the sign-off of each of the six levels and 43 own checks: the 27 of
release 1.1 (``runs/release_1_1.rst``), ``handoff`` now writing the grade's views as well,
``check-clocks-case``, the grade's ``check-final-table-1080``, ``check-targets-table-1080``,
``check-targets-1080``, ``check-clocks-table-1080``, ``check-clocks-1080``, ``flat-timing-1080``,
``scan-flush-table-1080``, ``scan-flush-1080``, ``xcheck-1080``, ``check-pin-list-1080``,
``check-pin-list-case``, ``check-window-1080`` and ``check-window-case``, and ``check-released-case``
and ``check-released``. The ``-case`` steps feed each check a bad input and pass only when it
fails. The grade's sign-offs count one check more than their records (``bpu_table_1080`` 29 against
28, ``bpu_1080`` 32 against 31), the release check that ``--release`` adds.

A first release, of commit ``fac4b8f``, passed every step but the grade's two sign-offs: the grade's
partition was built and signed off before the top's build had made the grade's copy of the sources,
which the partition's design file names for the locked bench, so the partition's design, bench,
coverage, mutants, gate simulation, power and drop steps found no sources, and the top's levels and
power record failed after it (58.1 mW, the hub alone, against 223.1 mW recorded). Commit ``22e38e3``
makes the partition's build target make the copy; nothing else changed.

Figures
-------

================================== ============= ============= ============= ============= ============== ==============
Figure                             Partition (G) A0 (run 14)   B0 (top_B0)   B1 (top_B1)   Grade          Grade top
                                                                                           partition      (top_1080_3)
                                                                                           (1080_B)
================================== ============= ============= ============= ============= ============== ==============
Period                             1,041.7 ps    1,041.7 ps    1,041.7 ps    1,041.7 ps    925.9 ps       925.9 ps
Setup, slow corner                 +48.5 ps      +57.3 ps      +47.1 ps      +46.7 ps      +38.1 ps       +87.5 ps
Hold, fast corner                  +18.0 ps      +10.9 ps      +10.9 ps      +10.9 ps      +18.4 ps       +10.7 ps
Flat timing, setup and hold                      +50.7, +11.1  +46.4, +11.1  +46.2, +11.1                 +44.4, +11.0
Power, typical corner, workload    24.6 mW       198.3 mW      198.3 mW      199.3 mW      27.5 mW        223.1 mW
Static drop                        0.31%         1.33%         1.33%         1.35%         0.32%          1.52%
SLVT share of cells                1.6%          3.7%          3.7%          3.6%          4.2%           5.0%
Cells at synthesis                 15,536        10,774 (hub)  as A0         10,818 (hub)  15,487         10,786 (hub)
Coverage, lines and branches                     99.72, 99.30  as A0         99.72, 99.65                 99.72, 99.65
Mutants                            26 of 30      29 of 30      as A0         30 of 30      26 of 30       30 of 30
================================== ============= ============= ============= ============= ============== ==============

Flat timing passes in both modes at both corners for all four tops (shift mode: setup over 5 ns,
hold as functional). The hand-off models of the grade agree with its layout within 5.4 ps against a
tolerance of 9 ps, and its stand-alone constraints give no port more than 0.5 ps more slack than
the sign-off's constraints do.
The grade's clock-alignment window (``axi_clk`` at most 68.1 ps late and 41.7 ps early against
``clk``) contains B1's (66.1 ps and 32.7 ps), so a chip that aligns the clocks for B1 serves the
grade. The grade's pin list equals B1's, and its sign-off's ``[frozen]`` table holds its outline,
pins and pin order to B1's final DEF. ``check-released`` found release 1.1's 45 source files, the
rows of its four levels and its 7 netlists and DEFs unchanged.

Not run in this build: ``make ci`` (run separately on the same commit: ``13 passed, 0 failed`` in 38 minutes, by ``.ci/run`` with an empty ``HOME``), ``make model``
(outside CI and the release), and the bench at ``UQ_DEPTH`` 24 and 40 (``make bench-depth``).
