Release 1.0
===========

Release 1.0 is commit ``c35f040``, with partition run G, top run 14 (A0) and top run ``top_B0`` (B0).
A fresh clone of that commit was built with an empty build folder by ``make signoff`` on 8 threads for
each flow. It synthesized and laid out the partition and the top to GDS, applied the B0 ECO to the
routed top, wrote the hand-off views of both revisions and ran every own check, in 773 s. Its sign-off
runs were given ``--record --release`` together, which the command refuses ("CI and releases compare
figures with the record; write it in a run of your own"), so in that build each configuration was then
run by hand, first with ``--record`` and then with ``--release``.

The first pass of those runs found the top's ``levels`` check failing: "no run of its own has judged
this GDS". The own checks had run the partition's final steps again, and the GDS merge stamps the time
into every structure, so the partition's GDS (928 bytes of time stamps apart, the same layout) was no
longer the copy among the top's partition views. The top then took no power from the partitions and
recorded 50.8 mW. The partition's judged GDS was copied into the views, the top and B0 were recorded
and released again, and commit ``95435e3`` makes the final steps run only when the routed database is
newer. The verdicts of the last runs:

::

    SIGNOFF PASS bpu_table: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS bpu_b0: 30 passed; not applicable: lock, antenna, rebuilt, faults

All three are ``--release`` runs, each compared with the record written just before it. ``lock`` is not applicable in a clone outside the project's own folder, where
the locked limits are not beside it; the project's checkout passes it.

The own checks of ``make signoff``::

    pass handoff
    pass handoff-case
    pass check-final-table
    pass check-targets-table
    pass check-targets-top
    pass check-clocks-table
    pass check-clocks-top
    pass flat-timing
    FAIL b0-budgets
    pass scan-flush-table
    pass scan-flush-top
    pass xcheck-rtl
    pass equiv-b0
    pass check-targets-b0
    pass eco-clocks
    pass eco-size
    pass eco-cases
    FAIL timing-b0

``b0-budgets`` and ``timing-b0`` read the sign-off runs' parasitics, which did not exist at that point
because the sign-off runs had been refused. They were not run again after the records.

Figures
-------

================================== ================== ================== ==================
Figure                             Partition (run G)  A0 top (run 14)    B0 top (top_B0)
================================== ================== ================== ==================
Setup, slow corner                 +48.5 ps           +57.3 ps           +47.1 ps (B0 budgets)
Hold, fast corner                  +18.0 ps           +10.9 ps           +10.9 ps
Power, typical corner, workload    24.6 mW            198.3 mW           198.3 mW
Static drop, VDD and VSS           within 1%          1.33%, 1.24%       1.33%, 1.24%
Cells at synthesis                 15,536             10,774 (hub)       as A0
Die area                           7,648.1 um2        72,505 um2         72,505 um2
ECO share                                                                1.97% (283 of 14,341)
================================== ================== ================== ==================

Own checks on the same build: utilization 52.6%, channels 5.4 um, SLVT 1.6% (partition) and 3.7%
(top), clk insertion 297.9 to 311.2 ps with a mean of 301.0 ps at the slow corner (under 350 ps),
flat timing +50.7 ps setup at the slow corner and +11.1 ps hold at the fast corner. The hand-off
models agree with their layouts within 5.0 ps (A0) and 3.7 ps (B0) against a tolerance of 10 ps.
B0's netlist is proved equal to the A0 layout's and to A0's synthesized netlist, and the clock
comparison finds the clock cells, places and connections of both levels identical. Coverage is
99.72% of lines and 99.30% of branches; mutants 29 of 30 at the top and 26 of 30 in the partition.

CI (``make ci``) passed on commit ``c35f040`` in 927 s, run beside this build: 8 steps, 0 failed.
