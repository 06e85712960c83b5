Sign-off of A0
==============

Both levels were run whole with ``signoff run signoff/NAME.toml --record`` from the layouts of commit
``ab29869`` (partition run E, top run 11, RTL ``f8f6c3f``), the top after the configuration of commit
that lists its related clocks and unused AXI fields. Excerpts of the two reports follow.

Partition
---------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 7 s
    PASS  grid         7 of 7 items passed, 10 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  macros       7 of 7 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 81 s
    PASS  crossings    2 of 2 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  rtl          6 of 6 items passed, 182 s
    PASS  bench        14 of 14 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 233 s
    PASS  electrical   13 of 13 items passed, 233 s
    PASS  corners      11 of 11 items passed, 234 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  constrained  19 of 19 items passed, 323 s
    PASS  exceptions   3 of 3 items passed, 323 s
    PASS  clocks       10 of 10 items passed, 323 s
    PASS  sdc          20 of 20 items passed, 323 s
    PASS  power        3 of 3 items passed, 415 s
    PASS  ir           2 of 2 items passed, 466 s
    PASS  gatesim      22 of 22 items passed, 470 s
    PASS  drc          3 of 3 items passed, 514 s
    PASS  mutants      2 of 2 items passed, 554 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       49 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpu_table: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top level
---------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  parasitics   3 of 3 items passed, 30 s
    PASS  electrical   13 of 13 items passed, 31 s
    PASS  slack        36 of 36 items passed, 31 s
    PASS  corners      11 of 11 items passed, 31 s
    PASS  crossings    4 of 4 items passed, 48 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 51 s
    PASS  rtl          6 of 6 items passed, 80 s
    PASS  bench        15 of 15 items passed, 80 s
    PASS  clocks       16 of 16 items passed, 84 s
    PASS  constrained  19 of 19 items passed, 84 s
    PASS  exceptions   3 of 3 items passed, 84 s
    PASS  sdc          23 of 23 items passed, 84 s
    PASS  macros       11 of 11 items passed, 88 s
    PASS  gatesim      22 of 22 items passed, 88 s
    PASS  power        4 of 4 items passed, 104 s
    PASS  routing      6 of 6 items passed, 139 s
    PASS  lvs          7 of 7 items passed, 169 s
    PASS  ir           2 of 2 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 380 s
    PASS  drc          3 of 3 items passed, 507 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       50 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first whole run failed structure (two constant response bits and 37 unread AXI inputs
not listed) and crossings (the clocks not declared related, and a shift-mode reset entry that
matched nothing, since shift mode is not searched). Both passed after the configuration change.

Top level, run 12
-----------------

Run 12 changed only the clock trunk (``runs/bpu_route.rst``). Both levels were run whole again on its
layout, the partition first so that the top's levels check finds its run::

    SIGNOFF PASS bpu_table: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +95.6 ps, hold +10.2 ps, clock latency 368 ps (the run's mean over both clocks), static
drop 1.33% and 197.5 mW at the top. A top run without a partition run of the same GDS fails
``levels`` and counts the partitions at no power, which the first try of run 12 showed (50.6 mW).
