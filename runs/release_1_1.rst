Release 1.1
===========

Release 1.1 is commit ``3fb6427``, with partition run G, top run 14 (A0), ``top_B0`` (B0) and
``top_B1`` (B1). A fresh clone of that commit in a folder beside the project's checkout, so that the
locked limits lie where the sign-off's lock check looks, was given an empty build folder and built
by ``make release`` alone, on 8 threads for each flow. It synthesized and laid out the partition and
the A0 top to GDS, applied the B0 ECO to the routed A0 top and the B1 ECO to the routed B0 top, ran
each sign-off with ``--release`` against the committed records in ``runs/signoff.csv``, and then ran
every own check, in 57 minutes (17:16 to 18:13). No step was run by hand, and the checkout had no
change afterwards.

The records of the partition, A0 and B0 are release 1.0's. The B1 record was written by a
``--record`` run of ``signoff/bpu_b1.toml`` on the ECO's build (commit ``9665c63``), which gave
SIGNOFF PASS with 30 checks passed. The release's last lines::

    bpu_table: SIGNOFF PASS bpu_table: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu: SIGNOFF PASS bpu: 31 passed; not applicable: frozen, antenna, rebuilt
    bpu_b0: SIGNOFF PASS bpu_b0: 31 passed; not applicable: antenna, rebuilt, faults
    bpu_b1: SIGNOFF PASS bpu_b1: 32 passed; not applicable: antenna, rebuilt
    release: 35 passed, 0 failed

The 35 steps are the build and the sign-off of each of the four levels and 27 own checks: handoff
(A0, B0 and B1), handoff-case, check-final-table, check-targets-table, check-targets-top,
check-clocks-table, check-clocks-top, flat-timing, flat-timing-b0, flat-timing-case, b0-budgets,
scan-flush-table, scan-flush-top, xcheck-rtl, equiv-b0, check-targets-b0, eco-clocks, eco-size,
eco-cases, timing-b0, flat-timing-b1, equiv-b1, check-targets-b1, check-clocks-b1, eco-checks-b1,
scan-flush-b1 and timing-b1. ``b0-budgets`` and ``timing-b0``, which failed in release 1.0's build
because they ran before the sign-off parasitics existed, now run after every level and pass. The
top's sign-off plants a fault in the bench's clear trials and B1's plants one in each of its two
masks, and all three are caught (``faults``).

Figures
-------

================================== ============= ============= ============= =============
Figure                             Partition (G) A0 (run 14)   B0 (top_B0)   B1 (top_B1)
================================== ============= ============= ============= =============
Setup, slow corner                 +48.5 ps      +57.3 ps      +47.1 ps      +46.7 ps
Hold, fast corner                  +18.0 ps      +10.9 ps      +10.9 ps      +10.9 ps
Flat timing, setup and hold                      +50.7, +11.1  +46.4, +11.1  +46.2, +11.1
Power, typical corner, workload    24.6 mW       198.3 mW      198.3 mW      199.3 mW
Static drop                        0.31%         1.33%         1.33%         1.35%
Placed standard cells              17,173        14,331        14,228        14,329
Cells at synthesis                 15,536        10,774 (hub)  as A0         10,818 (hub)
ECO share                                                      1.97%         0.71%
Coverage, lines and branches                     99.72, 99.30  as A0         99.72, 99.65
Mutants                            26 of 30      29 of 30      as A0         30 of 30
================================== ============= ============= ============= =============

Flat timing passes in both modes at both corners for all three revisions (shift mode: setup over
5 ns, hold as functional). The clock insertion at the slow corner has a mean of 301.0 ps in A0 and
301.8 ps in B1 (``check-clocks-b1``), under about 350 ps. The hand-off models agree with their
layouts within 5.0 ps (A0), 3.7 ps (B0) and 3.7 ps (B1), against a tolerance of 10 ps. B1's netlist
is proved equal to the synthesized B1 RTL by the sign-off and by ``make equiv-b1``; the clock
comparison of B1 against B0 finds only the five listed sinks and fails without the list; the ECO
changes 101 of 14,238 top cells (0.71% against 1%) and none of the partition's. Every B1 figure of
``runs/bpu_b1_eco.rst`` repeated in this build.

Not run in this build: ``make ci`` (run separately on the landing), ``make model`` (outside CI and
the release), and the bench at ``UQ_DEPTH`` 24 and 40 (``make bench-depth``).
