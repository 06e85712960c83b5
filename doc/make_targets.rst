Make targets
============

The Makefile reads every include of ``mk/`` and ``tools/``. Each revision is
built as a level of its own, from synthesis or by an ECO on the level before it,
into a folder of ``build/`` named after it, and each level is signed off by the
``signoff`` command with its configuration in ``signoff/``. The default goal,
``make check``, runs the testbench. ``make clean`` removes everything in the build
folder.

Levels
------

The partition of A0, B0 and B1 (run G, ``bpu_table``) is built by the stock flow
from the synthesized netlist, and its hand-off views are what the tops read:

================= ========================================================================
Target            Result
================= ========================================================================
``synth-table``   The synthesized partition in ``build/bpu_table/synth``
                  (``TABLE_UQ_DEPTH=N`` synthesizes another queue depth apart)
``gp-table``      The partition to global placement
``place-table``   The placed partition (``3_place``)
``cts-table``     The partition's clock tree
``grt-table``     The partition's global route
``route-table``   The partition's detailed route
``final-table``   The final database, DEF, netlist, SPEF and GDS, written again only when
                  the routed database is newer
``views-table``   LEF, Liberty at the slow, typical and fast corners (each corner in a
                  session of its own), GDS, netlist, SPEF and SDC in
                  ``build/bpu_table/views``, written by ``views-table-write`` when the GDS
                  is newer
``report-table``  Slack, hold, cells and utilization of the stage ``TABLE_STAGE`` (default
                  ``5_1_grt``) at both corners
``check-table``   Placement checks of the placed partition with its constraints, the
                  floorplan and scan check on its DEF, then ``early-table``
``early-table``   ``signoff run --early`` on the placed DEF
``picture-table`` ``runs/bpu_table.png``
================= ========================================================================

The A0 top (``bpu``) is synthesized with the partitions by their timing views
and laid out by the stock flow with the settings of ``flow/bpu``:

========================= ========================================================================
Target                    Result
========================= ========================================================================
``synth-top``             The synthesized hub in ``build/bpu/synth``
``abstract-top-table``    A provisional partition abstract from the stage ``TOP_ABSTRACT_STAGE``
                          (default ``3_place``) of the partition's run, for a top built before the
                          partition's views
``floorplan-top``         The top's floorplan
``gp-top``                The top to global placement
``place-top``             The placed top
``cts-top``               The top's clock tree
``grt-top``               The top's global route
``route-top``             The top's detailed route
``final-top``             The top's final database, DEF, netlist, SPEF and GDS
``timing-top``            Placed timing at the slow corner
``def-top``               The placed database as a DEF
``early-top``             ``signoff run --early`` on the placed DEF
``picture-top``           ``runs/bpu.png``
``picture-top-placement`` ``runs/bpu_top.png``, the routed top without its nets
========================= ========================================================================

B0 and B1 are ECOs on the routed A0 and B0 tops (``eco/README.rst``), and B1's RTL,
model and bench are the frozen ones with the patches of ``eco/b1/``:

============== ========================================================================
Target         Result
============== ========================================================================
``eco-b0``     The B0 ECO on the routed A0 top, ``build/bpu_b0``
``final-b0``   B0's final database, DEF, netlist, SPEF and GDS
``b1-src``     The B1 copy of the RTL, model and bench in ``build/bpu_b1/src``
``synth-b1``   The synthesized B1 RTL, which the sign-off proves B1 against
``eco-b1``     The B1 ECO on the routed B0 top, run again only when the content of one
               of its inputs changes
``final-b1``   B1's final database, DEF, netlist, SPEF and GDS
``picture-b1`` ``runs/bpu_b1_eco.png``, the added cells in red
============== ========================================================================

The 1,080 MHz grade is B1's RTL with the grade's own patches of ``eco/1080/``,
built from synthesis at 925.9 ps on both levels:

======================== ========================================================================
Target                   Result
======================== ========================================================================
``src-1080``             The grade's copy of the sources in ``build/bpu_1080/src``
``synth-table-1080``     The grade's partition synthesized at its period
``gp-table-1080``        The grade's partition to global placement
``place-table-1080``     The grade's placed partition
``cts-table-1080``       The grade's partition clock tree
``grt-table-1080``       The grade's partition global route
``route-table-1080``     The grade's partition detailed route
``final-table-1080``     The grade's partition to GDS
``views-table-1080``     The grade's partition views, written by ``views-table-1080-write``, and
                         the grade's copy of the sources, which the level's sign-off reads
``report-table-1080``    Slack, hold, cells, utilization and threshold mix of ``TABLE1080_STAGE``
``classes-table-1080``   Worst slack by path class of the final partition
``check-table-1080``     Placement, floorplan and scan checks of the placed partition, then
                         ``early-table-1080``
``early-table-1080``     ``signoff run --early`` on the grade's placed partition
``picture-table-1080``   ``runs/bpu_table_1080.png``
``synth-1080``           The grade's hub synthesized on the grade's partition views
``place-1080``           The grade's placed top
``cts-1080``             The grade's top clock tree
``grt-1080``             The grade's top global route
``route-1080``           The grade's top detailed route
``final-1080``           The grade's top to GDS
``report-1080``          Worst slack by path class of the stage ``STAGE``
``classes-1080``         Worst slack by path class of the routed top, flat with the partitions,
                         under the name ``CLASS_RUN``
``retime-1080``          The released partition and B1 timed at 925.9 ps with the grade's
                         constraints
``table-insertion-1080`` The partition's own clock insertion behind its clock pin, which the
                         hub's tree is balanced to
``check-pins-1080``      The routed top's pins against B1's final DEF, layer and rectangle of
                         each
``def-1080``             The grade's placed top as a DEF
``early-1080``           ``signoff run --early`` on the grade's placed top
``picture-1080``         ``runs/bpu_1080.png``
======================== ========================================================================

C0 is the spare ECO (``eco/c0.tcl``) on run G and on the routed B1 top, and C1 is
the metal-only fix on the routed C0 top, on B1's RTL with the patches of
``eco/c1/``:

================== ========================================================================
Target             Result
================== ========================================================================
``eco-table-c0``   The spare ECO on run G's routed partition, ``build/bpu_table_c0``
``final-table-c0`` The C0 partition's final database, DEF, netlist, SPEF and GDS
``views-table-c0`` The C0 partition's views
``eco-c0``         The spare ECO on the routed B1 top with the C0 partition's views
``final-c0``       The C0 top's final database, DEF, netlist, SPEF and GDS
``c1-src``         The C1 copy of the RTL, model and bench in ``build/bpu_c1/src``
``synth-c1``       The synthesized C1 RTL, which the sign-off proves C1 against
``patch-c1``       C1's allocation select synthesized to the hub's spare types
``eco-c1``         The C1 fix on the routed C0 top
``final-c1``       C1's final database, DEF, netlist, SPEF and GDS
``pictures-c``     ``runs/bpu_table_c0.png`` and ``runs/bpu_c0.png`` with the spares
                   marked, and ``runs/bpu_c1.png`` with the spares that C1 took
================== ========================================================================

D0 is C1's RTL with the patch of ``eco/d0/``, built from synthesis. Its partition
takes the spare ECO of ``eco/spares.tcl`` before its views are written, and its top
takes it after routing (``flow/bpu_d0/README.rst``):

========================= ========================================================================
Target                    Result
========================= ========================================================================
``d0-src``                The D0 copy of the RTL, model and bench in ``build/bpu_d0/src``
``synth-table-d0``        The D0 partition synthesized from the copy with the released constraints
``gp-table-d0``           The D0 partition to global placement
``place-table-d0``        The placed D0 partition and its SDC
``cts-table-d0``          The D0 partition's clock tree
``grt-table-d0``          The D0 partition's global route
``route-table-d0``        The D0 partition's detailed route
``final-table-d0``        The D0 partition to GDS, before its spares
``spares-table-d0``       The spare ECO on the routed D0 partition, ``build/bpu_table_d0/spares``
``final-spares-table-d0`` The final database, DEF, netlist, SPEF and GDS with the spares
``views-table-d0``        The D0 partition's views, from the layout with its spares
``report-table-d0``       Slack, hold, cells, utilization and threshold mix of ``TABLE_D0_STAGE``
``picture-table-d0``      ``runs/bpu_table_d0.png``
``synth-d0``              The D0 hub synthesized on the D0 partition's views
``place-d0``              The placed D0 top
``cts-d0``                The D0 top's clock tree
``grt-d0``                The D0 top's global route
``route-d0``              The D0 top's detailed route and fill
``eco-d0``                The spare ECO on the routed D0 top, which writes its routed stage again
``final-d0``              The D0 top's final database, DEF, netlist, SPEF and GDS
``report-d0``             Worst slack by path class of ``STAGE`` (default ``5_1_grt``), and from
                          the clock tree on the window's terms and the clock arrivals with the
                          gated registers apart
``table-insertion-d0``    The D0 partition's clock insertion at its port registers, which the
                          hub's tree is balanced to
``check-pins-d0``         The routed top's pins against B1's final DEF
``def-d0``                The placed D0 top as a DEF
``early-d0``              ``signoff run --early`` on the placed D0 top
``picture-d0``            ``runs/bpu_d0.png``
========================= ========================================================================

Testbench and proofs
--------------------

The testbench runs are ``workload``, ``loops``, ``redirect``, ``reuse``, ``parity``,
``axi``, ``reset_core``, ``reset_axi``, ``reset_both``, ``review``, ``tagged`` and
``review2``. A run passes when its last line is ``BENCH PASS``.

=============== ========================================================================
Target          Result
=============== ========================================================================
``bench``       Every run on the RTL against the reference model
``bench-depth`` The sustained workload at ``UQ_DEPTH`` 24 and 40, which must predict one
                block per cycle
``bench-b1``    Every run on the B1 copy, which fails when the workload gives no figures
                of disabled tables
``bench-c1``    Every run on the C1 copy
``bench-d0``    Every run on the D0 copy
``workload-d0`` The sustained workload on the D0 copy at ``UQ_DEPTH`` 24 and 40
                (``workload-d0-24``, ``workload-d0-40``)
``formal``      The queue's drain and occupancy-bound proofs (``formal-drain``,
                ``formal-bound``), with every planted fault failing on its assertion
``formal-d0``   Both proofs and the planted faults on the D0 copy at ``UQ_DEPTH`` 24 and
                40 (``formal-d0-24``, ``formal-d0-40``)
``model``       The Murphi models of the messages and of the merge queue
                (``model-bpu_messages``, ``model-bpu_merge``), each cut at
                ``MODEL_TIME_LIMIT`` (300 s)
``equiv-table`` The synthesized partition proved equal to the RTL
``equiv-b0``    B0's final netlist proved equal to the A0 layout's netlist and to A0's
                synthesized netlist
``equiv-b1``    B1's final netlist proved equal to the synthesized B1 RTL
=============== ========================================================================

``make model`` runs outside CI and the release. ``bench-depth`` runs in neither.


Own checks
----------

The own checks cover the targets that the sign-off command does not measure.
``make signoff`` and ``make release`` run the list ``OWN_CHECKS`` of
``mk/signoff.mk`` in the lanes described under Sign-off and release, and name
each that fails. A check run on its own reads the layouts and sign-off runs that are in the
build folder. A target ending in ``-case`` feeds a
check a bad input and passes only when the check fails on it.

============================ ========================================================================
Target                       Result
============================ ========================================================================
``check-final-table``        Utilization, keep-outs, pins and the chain of the routed partition
``check-final-table-1080``   The same for the grade's partition
``check-final-table-c0``     The same for the C0 partition, its spare flops left out
``check-final-table-d0``     The same for the D0 partition, on its own outline
``check-placed-table-d0``    The placed D0 partition, which must lie 1 to 5 points below the final
                             52%
``check-floorplan-d0-case``  D0's layout against the released partition's settings must fail on its
                             outline and bank edges
``check-targets-table``      Utilization, SLVT share, pin sides and layers of the partition
``check-targets-table-1080`` The same for the grade's partition
``check-targets-table-c0``   The same for the C0 partition
``check-targets-table-d0``   The same for the D0 partition
``check-targets-top``        Channels, SLVT share, layers and pin sides of the A0 top
                             (``TOP_TARGETS_STAGE``, default ``6_final``)
``check-targets-b0``         The same for B0, with the update bus in the middle third of the south
                             edge
``check-targets-b1``         The same for B1
``check-targets-1080``       The same for the grade's top
``check-targets-c0``         The same for the C0 top
``check-targets-c1``         The same for the C1 top
``check-targets-d0``         The same for the D0 top
``check-clocks-table``       Clock insertion, skew, port registers, banks and clock-path slew of the
                             routed partition, each corner and mode
``check-clocks-top``         The same for the A0 top
``check-clocks-b1``          The same for B1, with the ``TBL_DIS`` registers on their leaf
``check-clocks-table-1080``  The same for the grade's partition
``check-clocks-1080``        The same for the grade's top
``check-clocks-table-c0``    The same for the C0 partition, the spare flops among the sinks
``check-clocks-c0``          The same for the C0 top
``check-clocks-c1``          The same for the C1 top
``check-clocks-table-d0``    The same for the D0 partition under the sign-off's constraints, both
                             modes in full and an arrival needed at every register
``check-clocks-d0``          The same for the D0 top
``check-clocks-case``        The partition with a clock-path slew limit far below the tree's must
                             fail on the slew
``check-clocks-d0-case``     Both D0 levels in shift with ``scan_en`` held at the port (the released
                             shift constraints) must fail on the registers behind the gates
``flat-timing``              The A0 top's netlist and parasitics with the partition's under each
                             instance, both modes at both corners
``flat-timing-b0``           The same for B0
``flat-timing-b1``           The same for B1
``flat-timing-1080``         The same for the grade
``flat-timing-c0``           The same for C0, with the C0 partition
``flat-timing-c1``           The same for C1, with the C0 partition
``flat-timing-d0``           The same for D0 on its shift constraints, with every register clock
                             pin needing an arrival
``flat-timing-table``        The partition alone through the same script (not in ``make own-checks``)
``flat-timing-table-d0``     The D0 partition alone
``flat-timing-case``         A0's netlist with B0's parasitics must fail on the nets without
                             parasitics
``flat-timing-d0-case``      The D0 partition in shift with ``scan_en`` held at the port must fail on
                             the gated registers' clock pins
``b0-budgets``               The routed A0 top against the B0 budgets, with the sign-off run's
                             parasitics
``timing-b0``                Request, prediction and update paths of A0 and B0 at both corners
                             against the B0 budgets
``timing-b1``                The paths that B1 changes, in B0 and B1, and each added cell's worst
                             paths
``scan-flush``               A shift through every chain of one netlist from a random start, given by
                             ``SCAN_LEVEL``, ``SCAN_NETLIST`` and ``SCAN_PARTITION_NETLIST``
``scan-flush-table``         The scan flush of the routed partition
``scan-flush-top``           The scan flush of the A0 top with the partition's netlist
``scan-flush-b1``            The scan flush of B1
``scan-flush-table-1080``    The scan flush of the grade's partition
``scan-flush-1080``          The scan flush of the grade's top
``scan-flush-table-c0``      The scan flush of the C0 partition
``scan-flush-c0``            The scan flush of the C0 top
``scan-flush-c1``            The scan flush of the C1 top
``scan-flush-table-d0``      The scan flush of the D0 partition, whose chain must hold 2,690 flops
``scan-flush-d0``            The scan flush of the D0 top, whose partition chains must hold 2,690
                             flops and whose ``clk`` chain its 384 gated flops
``xcheck-rtl``               A four-state run of the top after both resets, in which no control
                             output may be unknown
``xcheck-table``             The same with the routed partition in place of its RTL (not in ``make
                             own-checks``)
``xcheck-1080``              The same on the grade's copy of the RTL
``xcheck-c0``                The same on B1's copy, which is C0's RTL
``xcheck-c1``                The same on the C1 copy
``xcheck-d0``                The same on the D0 copy
``xcheck-table-d0``          The same on the D0 copy with the routed D0 partition
``eco-inventory``            Clock networks and cells of two top and two partition databases, A0's
                             and B0's unless named
``eco-clocks``               The clock cells, places, orientations and connections of both, which
                             must be equal but for ``ECO_ADDED_SINKS``
``eco-size``                 Added, removed, moved and resized cells, failing when the added, removed
                             and moved ones exceed 3% of the top's cells or 1% of the partition's
``eco-cases``                Both checks pass A0 against itself and fail on a moved clock buffer and
                             on 3.5% and 1.5% of cells moved
``eco-checks-b1``            Both checks on B1 against B0, with the ``TBL_DIS`` registers as the only
                             new sinks and a limit of 1%, failing without that list
``check-spares-table-c0``    The C0 partition's spares against the plan (share, groups, mix, ties,
                             flops, reach)
``check-spares-c0``          The C0 top's spares against the plan
``check-spares-c1``          The spares after C1, the taken ones listed and the reach of those left
``check-spares-table-d0``    The D0 partition's spares, none of them behind a gate
``check-spares-d0``          The D0 top's spares
``check-spares-case``        A missing, an untied and a gated spare must fail
``check-spares-d0-case``     A spare flop of D0 moved behind a bank's gate must fail
``check-spare-scan-case``    The floorplan check and the scan flush leave out a tied spare flop and
                             fail on a stitched, an enabled and a renamed one
``classes-b1-960``           B1's crossing classes at 960 MHz, the reference of the C and D0 windows,
                             which the window checks run first
``check-window-1080``        The grade's clock-alignment window against B1's
``check-window-case``        B1 against the grade's window must fail
``check-window-c0``          C0's window against B1's
``check-window-c1``          C1's window against B1's
``check-window-c-case``      C0's classes with the early hold 1 ps short of B1's must fail
``window-paths-c1``          Every ``clk`` endpoint that an ``axi_clk`` path reaches below B1's late
                             side in C1 (a report, not in ``make own-checks``)
``check-window-d0-cts``      D0's window on the clock-tree database, with 3 ps to spare on each side
``check-window-d0``          D0's window at the end, flat with the partitions
``window-paths-d0``          No ``clk`` endpoint reached from ``axi_clk`` with setup, nor ``axi_clk``
                             endpoint reached from ``clk`` with hold, below 66.1 ps in D0
``check-pin-list-1080``      The grade's pin list against ``handoff/pins_B1.rst``
``check-pin-list-c0``        C0's pin list against B1's
``check-pin-list-c1``        C1's pin list against B1's
``check-pin-list-d0``        D0's pin list (``handoff/pins_D0.rst``) against B1's
``check-pin-list-case``      The comparison passes B0's list and fails on B1's with ``req_valid``
                             moved by one track
``enables-table-d0``         Each gate's enable setup against the gate's own clock arrival in the D0
                             partition, and the setup of the registers that later gates would take,
                             slow corner with the sign-off's derate
``enables-d0``               The same for the D0 hub's gates, with each partition as routed under it
``enables-d0-case``          The partition's enables with a margin 1 ps above its worst gate must
                             fail on that gate
``check-released``           The sources, record rows and build files of releases 1.1 to 1.5 against
                             ``tests/released_*.sums``; D0's items that changed after release 1.5
                             are checked in the release's commit, and its top's builds are not
                             checked
``check-released-case``      The check passes an unchanged copy and fails on a byte changed in each
                             held item
``released-sums``            A release's checksums, written once from its clean release build
                             (``SUMS_RELEASE``, ``RELEASED_BUILD``), not in ``make own-checks``
============================ ========================================================================

``check-pins-1080`` and ``check-pins-d0`` (under Levels) are not in ``make
own-checks`` either.


Power
-----

Power is compared on the basis of the specification's Power measurement: the
workload run up to 5,256 ns, typical corner, functional mode, and table 0 for a
partition. The runs go to ``build/signoff/power.*`` and the tables to
``build/power``.

======================= ========================================================================
Target                  Result
======================= ========================================================================
``power-basis``         ``power-basis-b1`` and ``power-basis-c1``
``power-basis-b1``      Run G's partition under the B1 bench and the B1 top counted on that
                        figure
``power-basis-c1``      The C0 partition under the C1 bench and the C1 top
``power-tables``        Every table, 0 to 5, of B1 and of C1
``power-basis-d0``      D0's configurations hold the basis and state no partition figure
``power-basis-d0-case`` A configuration that states a partition figure or measures another table
                        must fail
``power-tables-d0``     Every table of D0
``power-top-d0``        The D0 top, counting the partition's own sign-off run, which must equal
                        table 0 on the basis
``power-table``         Every table, the top and the hub's part of B1, C1 and D0 side by side
``power-split``         Each level's power by unit, macro and register group, D0's where its
                        runs have been made
``power-split-d0``      D0's split by unit beside B1's, table 0 and the top
``power-split-case``    A cut-short ``instances.tsv`` must be refused
``power-duty``          Each register group's write-enable duty on the C1 RTL's workload
``power-table0-c0``     The C0 partition measured on ``u_table0``, as run G was
======================= ========================================================================

The D0 targets (``power-basis-d0`` to ``power-split-d0`` and ``power-table``) and
``power-tables`` and ``power-basis``, whose runs ``power-table`` reads, are in
``make own-checks``.


Hand-off
--------

Each revision's views go to ``build/handoff/REVISION``: the GDS, LEF, Liberty at
the slow and fast corners, netlist, SPEF and SDC of both modes, with the
partition's views beside them, and the pin list to ``handoff/pins_REVISION.rst``.
The timing models must agree with the layout's port slack within 1% of the
period. A revision's layout is built first when ``HANDOFF_REVISION_DB`` names the
project's own database (``handoff-REVISION-layout``).

================ ========================================================================
Target           Result
================ ========================================================================
``handoff``      The views of A0, B0, B1, the grade, C0, C1 and D0
``handoff-A0``   A0's views
``handoff-B0``   B0's views
``handoff-B1``   B1's views
``handoff-1080`` The grade's views
``handoff-C0``   C0's views
``handoff-C1``   C1's views and the free spares in ``handoff/spares_C1.rst`` and
                 ``handoff/spares_C1_table.rst``
``handoff-D0``   D0's views with its shift constraints, the model judged one-sided at
                 ``scan_en`` in shift
``handoff-case`` The model check must fail on a model of the wrong corner, and the
                 constraints check on the sign-off's own port slack
================ ========================================================================

CI
--

``make ci`` is the test command. CI runs it through ``.ci/run``, which makes a
home folder when ``HOME`` is empty or missing and installs make, python3, rsync
and z3 first. Each step is a target ``ci-STEP``, run in one of two lanes side
by side, each lane in order, and the last line counts the passed and failed
steps and gives the time. A lane holds the steps that build what its later
steps read, so that no two makes build one file.

============================= ========================================================================
Target                        Result
============================= ========================================================================
``ci-mutants-top``            The top's mutants
``ci-bench-top``              ``--only lock,design,bench,coverage`` on the top
``ci-bench-table``            ``--only lock,design,bench`` on the partition
``ci-bench-1080``             The grade's copy, then its bench
``ci-early-table-1080-synth`` ``--early`` on the grade's synthesized partition
``ci-early-1080-synth``       The grade's hub synthesized in a folder of CI's own, then ``--early`` on
                              it
``ci-bench-b1``               The B1 copy, then its bench with coverage
``ci-bench-c1``               The C1 copy, then its bench with coverage
``ci-place-table``            ``check-table``, the partition through placement with its checks
``ci-equiv-table``            The netlist of the placed partition (``3_place.odb``), with its scan
                              flops, chain and repair, proved equal to the RTL, with ``scan_en`` held
                              at 0 and ``scan_out`` taken off both sides
``ci-early-table``            ``early-table``
``ci-early-table-c0-synth``   ``--early`` of the C0 partition on the released partition's netlist
``ci-early-top-synth``        ``--early`` on the synthesized top
``ci-early-b1-synth``         ``--early`` on the synthesized B1 top
``ci-early-c0-synth``         ``--early`` of C0 on B1's synthesized netlist
``ci-early-c1-synth``         ``--early`` on the synthesized C1 top
``ci-bench-d0``               The D0 copy, then the D0 partition's bench with coverage
``ci-place-table-d0``         The D0 partition through global placement, its constraints, macros and
                              supplies checked, the floorplan check at the placed stage with D0's own
                              settings (utilization, chain), and ``--early`` on the placed DEF, which
                              goes to ``build/bpu_table_d0/checks``
``ci-equiv-table-d0``         The netlist of the placed D0 partition proved equal to D0's RTL, as in
                              ``ci-equiv-table``
``ci-early-d0-synth``         The D0 hub synthesized in a folder of CI's own, then ``--early`` on it
============================= ========================================================================

On 4 cores (``taskset -c 0-3``), from a clean clone of commit ``66fb468`` and an
empty build folder (``CI=true``, empty ``HOME``), while power runs used the
machine's other cores, each step took:

=========================== ======= ========================== =======
Lane 1                      Time    Lane 2                     Time
=========================== ======= ========================== =======
``mutants-top``             436 s   ``bench-b1``               167 s
``bench-top``               124 s   ``bench-c1``               225 s
``bench-table``             64 s    ``place-table``            101 s
``bench-d0``                169 s   ``equiv-table``            8 s
``place-table-d0``          98 s    ``early-table``            64 s
``equiv-table-d0``          7 s     ``early-table-c0-synth``   34 s
``early-d0-synth``          41 s    ``early-top-synth``        43 s
..                                  ``early-b1-synth``         50 s
..                                  ``early-c0-synth``         48 s
..                                  ``early-c1-synth``         43 s
..                                  ``bench-1080``             88 s
..                                  ``early-table-1080-synth`` 41 s
..                                  ``early-1080-synth``       47 s
Lane total                  939 s   Lane total                 959 s
=========================== ======= ========================== =======

The whole run took 959 s (16.0 minutes), 20 passed, within the 20-minute aim. The queue
occupancy proof took 1,330 s of a 1,660-second run on 4 cores with it, so
``formal`` and ``formal-d0`` run with the own checks of ``make signoff`` and
``make release`` instead, and so do D0's mutants. If CI grows past 20 minutes
again, the top's mutants, the longest step, give way next.


Sign-off and release
--------------------

``make signoff`` and ``make release`` run in six lanes side by side
(``mk/lane.sh``), each in its own order, a step starting once the steps that it
reads have ended in any lane. A step that fails is noted and the next steps
still run, and the last lines give each level's verdict and the count of
passed, open and failed steps.

====== ====================================================================================
Lane   Steps
====== ====================================================================================
B      Every level's build, each in a make of its own and one after another:
       ``bpu_table``, ``bpu_table_d0``, ``bpu``, ``bpu_b0``, ``bpu_b1``, ``bpu_d0``,
       ``bpu_table_c0``, ``bpu_c0``, ``bpu_c1``, ``bpu_table_1080``, ``bpu_1080``
S      Each level's sign-off as its build ends, one at a time
K1     The checks of A0, B0, B1 and the grade, then those that read the sign-offs'
       parasitics, the grade's pin lists and ``check-released``
K2     ``handoff``, then D0's checks and C's, then the pin lists of C0, C1 and D0
W      The power runs of B1, C1 and D0, one at a time on two cores, then
       ``power-table`` and ``power-split-d0``
P      ``formal``, ``formal-d0`` and ``workload-d0``
====== ====================================================================================

The source copies and cell models that several lanes read are made before the
lanes start. The check lanes start once every level is built, since their
makes walk the build chains. D0's partition reads no other level, and the
grade's and D0's tops read B1's final DEF through their flow settings, which
make cannot order, so they build after B1. Every window check that rewrites
B1's crossing classes, and every make through a D0 or C build chain, stands in
lane K2. No two whole sign-offs share the machine.

================= ========================================================================
Target            Result
================= ========================================================================
``signoff``       Every level from a clean checkout to GDS, ECOs included, the ``signoff``
                  command on each, then every own check
``own-checks``    The same as ``make signoff``, since the own checks read the built and
                  signed-off levels
``record``        Every level, or those named in ``RECORD_LEVELS``, built and signed off,
                  those that no release holds with ``--record``, which rewrites their rows
                  of ``runs/signoff.csv``, then ``check-released``
``release``       From a clean clone and an empty build folder, every level with
                  ``--release`` and every own check; a level with a row in
                  ``signoff/pending`` runs without ``--release`` and shows SIGNOFF OPEN,
                  and ``GRADE_OPEN=1`` runs the grade's levels without it
``signoff-LEVEL`` One level built and signed off after the levels before it in
                  ``SIGNOFF_LEVELS``, as ``make record`` runs them, such as ``signoff-bpu_d0``
================= ========================================================================

``steps-start`` is the step that these targets share. A
release must start from a checkout without changes and an empty build folder,
or it stops.


Settings
--------


=============================== ==================================================
Variable                        Use
=============================== ==================================================
``BUILD``                       The build folder, ``build`` by default
``FLOW_THREADS``                Threads of synthesis and the layout flows (8)
``ECO_THREADS``                 Threads of the ECOs and their final steps (4)
``SIM_THREADS``                 Threads of the testbench build (4)
``SELFCHECK_THREADS``           Threads of the scan flush and four-state run (2)
``HANDOFF_THREADS``             Threads of the hand-off and ECO checks (2)
``MODEL_THREADS``               Threads of each Murphi verifier (2)
``FORMAL_JOBS``                 Parallel proof tasks (4)
``SELFCHECK_SEED``              Seed of the scan flush and four-state run (1)
``RECORD_LEVELS``               Levels that ``make record`` runs
``GRADE_OPEN``                  ``1`` runs the grade's levels without ``--release``
``SIGNOFF_FLAGS``               Options added to every sign-off run
``POWER_RUN_FLAGS``             Options added to every power run, such as ``-j 2``
``HANDOFF_REVISION_DB``         Another database to hand off, such as
                                ``HANDOFF_A0_DB``
``STAGE``, ``TABLE_STAGE``,     The stage of a report
``TABLE1080_STAGE``,
``TABLE_D0_STAGE``
=============================== ==================================================
