Release 1.4
===========

Release 1.4 is commit ``faa5194``: the six levels of release 1.2 as release 1.2 builds them
(partition run G, the A0 top run 14, ``top_B0``, ``top_B1``, and the 1,080 MHz grade's partition
run 1080_B and top ``top_1080_3``), revision C0 as release 1.3 builds it (``bpu_table_c0``, run
C0_B, and ``bpu_c0``, ``top_C0_B``), and the metal-only C1 fix on its fifth attempt (``bpu_c1``,
``top_C1_5``). A fresh clone of that commit in a folder beside the project's checkout, so that the
locked limits lie where the sign-off's lock check looks, was given an empty build folder and built
by ``make release`` alone, on 8 threads for each flow and 4 for each ECO. It synthesized and laid
out the released levels, applied the spare ECO to the routed run G and ``top_B1``, applied the C1
fix to the routed C0 top, ran each sign-off with ``--release`` against the committed records in
``runs/signoff.csv`` and then ran every own check, in 3 hours 7 minutes (14:26 to 17:33). No step
was run by hand, and the checkout had no change afterwards.

All nine levels are signed off, and ``signoff/pending`` is empty. The release's last lines::

    pass check-released
    bpu_table: SIGNOFF PASS bpu_table: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu: SIGNOFF PASS bpu: 31 passed; not applicable: frozen, antenna, rebuilt
    bpu_b0: SIGNOFF PASS bpu_b0: 31 passed; not applicable: antenna, rebuilt, faults
    bpu_b1: SIGNOFF PASS bpu_b1: 32 passed; not applicable: antenna, rebuilt
    bpu_table_1080: SIGNOFF PASS bpu_table_1080: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu_1080: SIGNOFF PASS bpu_1080: 32 passed; not applicable: antenna, rebuilt
    bpu_table_c0: SIGNOFF PASS bpu_table_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    bpu_c0: SIGNOFF PASS bpu_c0: 32 passed; not applicable: antenna, rebuilt
    bpu_c1: SIGNOFF PASS bpu_c1: 32 passed; not applicable: antenna, rebuilt
    release: 86 passed, 0 open in signoff/pending, 0 failed

The 86 steps are the build and the sign-off of each of the nine levels and 68 own checks, as in
release 1.3, with ``flat-timing-c1`` and ``check-window-c1`` now passing. ``bpu_c1`` counts one
check more than its record (32 against 31), the release check that ``--release`` adds.
``check-released`` holds releases 1.1, 1.2 and 1.3 to their checksums, release 1.3's written
from the clean release build of ``600da01`` (``tests/released_1_3.sums``).

Figures
-------

The six levels of release 1.2 and C0 give their releases' figures (``runs/release_1_2.rst``,
``runs/release_1_3.rst``). C1, from this release's sign-off and own checks:

=================================== ==========================================
Figure                              ``bpu_c1`` (``top_C1_5``)
=================================== ==========================================
Sign-off                            SIGNOFF PASS, 32 checks, with ``--release``
Setup, slow corner                  +17.2 ps
Hold, fast corner                   +9.7 ps
Flat timing, setup and hold         +5.3 ps, +9.5 ps (functional mode)
Clock-alignment window              66.2 / 32.7 ps (B1: 66.1 / 32.7 ps)
Worst ``axi_clk`` to ``clk`` setup  113.9 ps (window's timer, slow corner)
Power, workload, typical corner     196.5 mW
Static drop                         1.35%
Spares                              54 taken, 366 free at the top
Coverage, lines and branches        99.72, 99.65
Control mutants                     all killed
=================================== ==========================================

The release's C1 layout is byte-identical to the one recorded in ``runs/bpu_c1.rst`` (the final
DEF's SHA-256 matches), and its ECO log gives the same plan, the same 84 nets routed again and
the same clock arrivals against C0 (five crossing registers moved by 0.146 to 0.173 ps at the slow
corner, none by more than 0.1 ps at the fast corner).

``make ci`` from another clean clone (commit ``700751f``; the two later commits change documentation
and comments only), by ``.ci/run`` with an empty ``HOME``, before the release on all 15 cores:
``16 passed, 0 failed in 452 s``.
