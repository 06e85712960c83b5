Release 1.3
===========

Release 1.3 is commit ``600da01``: the six levels of release 1.2 as release 1.2 builds them
(partition run G, the A0 top run 14, ``top_B0``, ``top_B1``, and the 1,080 MHz grade's partition
run 1080_B and top ``top_1080_3``), and revisions C0 and C1: the partition with spares
(``bpu_table_c0``, run C0_B), the C0 top (``bpu_c0``, ``top_C0_B``) and the metal-only C1 fix
(``bpu_c1``, ``top_C1_4``). A fresh clone of that commit in a folder beside the project's checkout,
so that the locked limits lie where the sign-off's lock check looks, was given an empty build
folder and built by ``make release`` alone, on 8 threads for each flow and 4 for each ECO. It
synthesized and laid out the released levels as release 1.2 does, applied the spare ECO to the
routed run G and ``top_B1``, applied the C1 fix to the routed C0 top, ran each sign-off against
the committed records in ``runs/signoff.csv`` and then ran every own check, in 3 hours 40 minutes (09:17 to 12:57). No
step was run by hand, and the checkout had no change afterwards.

C1 is not signed off. Its sign-off runs without ``--release``, as ``signoff/pending`` lists
``bpu_c1:slack``, and shows SIGNOFF OPEN with only its slack open; its flat timing and its
clock-alignment window fail on the same paths and are the two own checks that
``signoff/pending`` lists (``flat_timing_c1`` and ``check_window_c1``), which the release counts
as open and not as failed. The release's last lines::

    pass check-released
    bpu_table: SIGNOFF PASS bpu_table: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu: SIGNOFF PASS bpu: 31 passed; not applicable: frozen, antenna, rebuilt
    bpu_b0: SIGNOFF PASS bpu_b0: 31 passed; not applicable: antenna, rebuilt, faults
    bpu_b1: SIGNOFF PASS bpu_b1: 32 passed; not applicable: antenna, rebuilt
    bpu_table_1080: SIGNOFF PASS bpu_table_1080: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    bpu_1080: SIGNOFF PASS bpu_1080: 32 passed; not applicable: antenna, rebuilt
    bpu_table_c0: SIGNOFF PASS bpu_table_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    bpu_c0: SIGNOFF PASS bpu_c0: 32 passed; not applicable: antenna, rebuilt
    bpu_c1: SIGNOFF OPEN bpu_c1 (not signed off): 31 passed; open: slack; not applicable: antenna, rebuilt (run without --release)
    release: 84 passed, 2 open in signoff/pending: flat-timing-c1 check-window-c1, 0 failed

The 86 steps are the build and the sign-off of each of the nine levels and 68 own checks: release
1.2's 43, now with ``formal`` (the queue occupancy proof, moved out of CI), and the C levels' own
checks (``make check-final-table-c0`` to ``make check-pin-list-c1``, 24 steps). The ``-case``
steps feed each check a bad input and pass only when it fails. The C levels' sign-offs count one
check more than their records (``bpu_table_c0`` 30 against 29, ``bpu_c0`` 32 against 31,
``bpu_c1`` 31 against 30), the release check that ``--release`` adds, or for ``bpu_c1``, which
runs without it, the comparison with its committed record.

Figures
-------

The six released levels give release 1.2's figures (``runs/release_1_2.rst``), which
``check-released`` holds to release 1.1's and 1.2's checksums. The C levels:

================================== ================== ================ ==================
Figure                             ``bpu_table_c0``   ``bpu_c0``       ``bpu_c1``
                                   (C0_B)             (``top_C0_B``)   (``top_C1_4``)
================================== ================== ================ ==================
Sign-off                           SIGNOFF PASS       SIGNOFF PASS     SIGNOFF OPEN,
                                                                       slack open
Setup, slow corner                 +48.3 ps           +47.0 ps         -31.4 ps
Hold, fast corner                  +18.0 ps           +9.7 ps          +9.7 ps
Flat timing, setup and hold                           +47.5, +9.5      -46.7, +9.5
Clock-alignment window                                66.1 / 32.7 ps   -46.7 / 32.7 ps
Power, workload, typical corner    24.12 mW           196.5 mW         196.5 mW
Static drop                        0.33%              1.35%            1.35%
Spares                             420 (2.45%)        420 (2.93%)      45 taken, 375 free
Utilization                        53.7%
Coverage, lines and branches                          as B1            99.72, 99.65
Mutants                            26 of 30           30 of 30         30 of 30
================================== ================== ================ ==================

The partition's power and mutants are taken on ``u_table1``, the instance that
``bpu_table_c0``'s design file names; on ``u_table0`` the C0 partition draws 24.63 mW against run
G's 24.59 mW (``make power-table0-c0``).

``make ci`` from another clean clone of ``600da01``, by ``.ci/run`` with an empty ``HOME``, beside
the release's first minutes: ``16 passed, 0 failed in 665 s``.
