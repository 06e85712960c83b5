Release checks and own checks of the 1,080 MHz grade
=====================================================

Release 1.2 holds the released levels (``bpu_table``, ``bpu``, ``bpu_b0``, ``bpu_b1``) and the
grade's two levels (``bpu_table_1080``, ``bpu_1080``). ``make signoff``, ``make record`` and ``make
release`` take the grade's levels after B1. ``make record`` signs off the levels named in
``RECORD_LEVELS`` (all by default) and writes only the grade's rows of ``runs/signoff.csv``. The
released levels are signed off against their committed rows. ``make release GRADE_OPEN=1`` runs the
grade's levels without ``--release`` and marks them so in the summary, while the released levels keep
``--release``. The new checks below were each run on their bad input, and the runs that decided
something are quoted.

Released levels held as release 1.1
-----------------------------------

``make check-released`` compares the checkout and the build with ``tests/released_1_1.sums``, which
``tests/released.tcl write`` generated from commit ``3fb6427`` and the clean ``make release`` build
of that commit. It holds the 45 released source files (``rtl/``, ``eco/b0.tcl``, ``eco/b1/``, the
three design files, six constraint files, three flow settings and four sign-off configurations), the
rows of each released level in ``runs/signoff.csv`` (102, 103, 104 and 147 rows), and the seven
synthesized netlists and final DEFs. A file added to ``rtl/`` or ``eco/b1/`` fails too, since the
released makefiles collect those folders by wildcard. The netlists and DEFs hold no time stamp, only
the tool's version line, so their checksums are those of the plain files (the sums of the three
netlists begin ``c41e1237``, ``b663a9bd`` and ``ee5fdf10``). The check runs last in the own checks,
so at the end of ``make release``, and at the end of ``make record``.

``make check-released-case`` copies the checkout's released folders and links the build files into a
scratch folder, where the check passes, and then changes one byte in each of three copies::

    RELEASED PASS: sources, record rows and builds as release 1.1
    changed byte 17 of .../rtl/root/rtl/bpu_predict.sv from 't' to 'u'
    FAIL source rtl/bpu_predict.sv differs from release 1.1
    changed byte 7958 of .../record/root/runs/signoff.csv from '1' to '0'
    FAIL record rows of bpu_b1 differ from release 1.1 (147 rows, 147 released)
    changed byte 149 of .../netlist/build/bpu/synth/bpu.v from ',' to '-'
    FAIL build bpu/synth/bpu.v differs from the release 1.1 build

On this checkout the check passes with the 145 rows of ``bpu_table_1080`` added to the record by
its ``--record`` run.

Clock windows from the period
-----------------------------

``tests/check_clocks.tcl`` takes the window of the port registers and the banks as 5% of the
period of ``clk`` in the SDC, in place of a written 52 ps. ``check-clocks-table``, ``-top`` and
``-b1`` were run again on the release 1.1 build, before and after the change, and gave the same
figures and verdicts at both corners:

=================== ====================== ====================== ======================
Slow corner          Partition              A0                     B1
=================== ====================== ====================== ======================
Insertion, mean     127.0 ps               301.0 ps               301.8 ps
Skew                5.9 ps                 13.3 ps                12.8 ps
Bank spread         2.6 ps                 3.8 ps                 3.8 ps
Window, before      52                     52                     52
Window, after       52.08                  52.08                  52.08
Verdict             all met                all met                all met
=================== ====================== ====================== ======================

The grade's constraints give 46.30 ps. The check also reads back any ``set_max_transition
-clock_path`` that the constraints of each mode set, and then reads the slew at every pin of that
clock's tree, from the port through buffers, inverters and gates to the clock pins. No SDC of the
project sets one, so each run reports that and judges nothing. ``make check-clocks-case`` appends a
10 ps limit (``tests/cases/clock_slew_limit.sdc``) to the partition's constraints::

    clock slew clk       max 44.7 over 2774 pins, 2774 over           at most 10.0 (func)            FAIL
    clocks of bpu_table at slow: 1 missed

Checks of the grade
-------------------

The grade's checks were first run on the released partition and B1 as stand-ins, by overriding
``TABLE1080_RESULTS``, ``TOP1080_RESULTS`` and ``TOP1080_TABLE_VIEWS`` on make's command line, and
then on the grade's own partition and top (run ``top_1080_3``) once they were routed.

=========================== ================================== ==================================
Check                       Released layouts at 925.9 ps       The grade (``top_1080_3``)
=========================== ================================== ==================================
check-targets-table-1080    52.6%, SLVT 1.6%, all met          52.6%, SLVT 4.2%, all met
check-targets-1080          channels 5.4 um, SLVT 3.6%, met    channels 5.4 um, SLVT 5.0%, met
check-clocks-table-1080     mean 127.0 ps, all met             mean 126.4 ps, all met
check-clocks-1080           mean 301.8 ps, all met             mean 291.4 ps, all met
flat-timing-1080            FAIL, setup -69.5 ps (func, slow)  setup +44.4 ps, hold +11.0 ps
scan-flush-table-1080       PASS, 2612 flops                   PASS, 2612 flops
scan-flush-1080             PASS, 8 chains                     PASS, 8 chains
xcheck-1080                 PASS                               PASS
handoff-1080 (models)       within 3.7 ps of 9 ps              within 5.4 ps of 9 ps
check-pin-list-1080         PASS, 335 pins                     PASS, 335 pins
=========================== ================================== ==================================

Flat timing of B1's layout at the grade's period fails as the released layouts' retiming predicted.
Both levels of the grade pass every check that was run. The grade's pin list
(``handoff/pins_1080.rst``) differs from B1's only in its title and in the register interface and
scan budgets, which scale with the period. ``make check-pin-list-case`` passes B0's list against B1's and fails on B1's list with
``req_valid`` moved by one track::

    FAIL req_valid x: 300.612, reference 300.396
    PIN LIST FAIL: 1 of the compared fields differ

CI
--

Three steps were added to ``make ci`` and timed alone on 4 cores: the grade's bench on its copy of
the RTL (57 s), and ``signoff run --early`` on the grade's synthesized partition (18 s) and hub
(12 s), each synthesized in the step. They add about 1.5 minutes to CI.

Not run
-------

No whole ``make signoff``, ``make record``, ``make release`` or ``make ci`` was run, and no whole
sign-off of any level. ``check-final-table-1080`` was not run here, since it builds through the
partition's final target. The hand-off of the grade was written with its pin list into a scratch
folder and copied to ``handoff/``.
