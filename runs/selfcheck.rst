Scan flush and four-state reset check
=====================================

Two checks of the project's own cover what sign-off does not trace: a scan flush through every
chain of a routed netlist, and a four-state simulation in which no control output of the top is
unknown after reset. Both fail when their netlist or a tool is missing.

Scan flush
----------

``tests/scan_flush.tcl`` counts the scan flops of a netlist by the input port that clocks them,
through buffers, inverters and clock gates. The count gives each chain's expected length, so the
scan wiring itself never sets what the flush expects. A sequential cell other than a scan flop, or
a flop clocked from no port, fails the check. The partition has one chain of all its flops. At the
top, chains 0 to 5 each hold one partition's flops, chain 6 the hub's ``clk`` flops and chain 7 its
``axi_clk`` flops, and the top must hold six partitions.

``tests/scan_flush.sv`` holds ``scan_en`` high, shifts a 64-bit pattern (``1100 1010 0000 1111``
and 48 more bits) into every chain at 100 MHz from a random start state, and records
``scan_out`` for the longest chain's length and twice the pattern. A chain passes when the whole
pattern comes out after exactly its expected number of shifts, in one polarity. The polarity is
reported rather than predicted, since buffers or inverters on the chain may change it. The
simulation runs in Verilator with cell models written from the kit's typical Liberty for all three
thresholds, the testbench's clock-gate model and the macro models.

=========================== ===================================================================
Target                      Netlist
=========================== ===================================================================
``make scan-flush-table``   the partition's routed netlist (``6_final.v`` of its flow)
``make scan-flush-top``     the top's routed netlist, with the partition's routed netlist
``make scan-flush``         any netlist, named by ``SCAN_LEVEL`` (table or top), ``SCAN_NETLIST``
                            and, for the top, ``SCAN_PARTITION_NETLIST``
=========================== ===================================================================

================================ ======= ============ ===================== ========= ========
Run                              Chains  Flops        Polarity              Result    Time
================================ ======= ============ ===================== ========= ========
Partition, routed (run E)        1       2,612        non-inverting         pass      30 s
Partition, one scan input        1       2,612        (seen after 2,611)    fail      27 s
rewired to skip a flop
Top, placed, with the routed     8       6 x 2,612,   chain 6 inverting,    pass      87 s
partition                                2,497, 56    others non-inverting
Top, routed                      8                                          not run
================================ ======= ============ ===================== ========= ========

The broken copy of the partition's netlist connected the scan input of
``u_queue.entry[18][3]`` to the net that fed the scan input of the flop before it, so that
``u_queue.entry[20][3]`` left the chain. The flush reported::

    scan flush: chain 0 FAILS, pattern seen after 2611 shifts, expected 2612
    SCAN FLUSH FAIL: 1 of 1 chains

The top's routed netlist did not exist while the check was written, and ``make scan-flush-top``
failed for that reason (``scan flush: no netlist``). The top path was run instead on a netlist
written from the top's placed database, after chain stitching. Its chain counts (2,497 and 56)
equal the stitcher's. That netlist gives a clock trunk buffer and the net it drives the same name
(``clk_trunk_0`` to ``clk_trunk_3``, ``axi_clk_trunk_0`` to ``axi_clk_trunk_3``), which Verilator
refuses. The run took a copy with those buffers renamed and the tap cells removed. A routed netlist
with the same names will stop the flush, and sign-off's netlist simulation, in the same way.

Four-state reset check
----------------------

``tests/xcheck.sv`` runs the top in the simulator in four states from an unknown start. Both
resets are low for their minimum length (8 ``clk`` cycles, 4 ``axi_clk`` cycles) and rise together
at a falling edge of ``clk``, with the clocks at 1.041667 and 2.083333 ns and every other input at 0.
From the first rising edge after reset, every edge checks that ``req_ready``, ``upd_ready``,
``pred_valid``, ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid``
and ``scan_out`` are neither X nor Z, and that both readys are low at that first edge. The check
waits for ``req_ready`` after the table clear, runs 300 idle cycles, sends 12 requests and checks
every ``pred_*`` field at each edge where ``pred_valid`` is high, and that 12 predictions arrive.

========================== =====================================================================
Target                     Design
========================== =====================================================================
``make xcheck-rtl``        the RTL with the macro models and the clock-gate model;
                           ``XCHECK_RTL_DIR`` names another RTL folder
``make xcheck-table``      the hub's RTL with the partition's routed netlist, on cell models from
                           Liberty without delays
========================== =====================================================================

============================== ========= =========== ============= ========== =================
Run                            Cycles    Clear ends  Predictions   Unknowns   Result
                               checked   (cycles)
============================== ========= =========== ============= ========== =================
RTL                            612       261         12            0          pass
Hub RTL, routed partitions     612       261         12            0          pass
RTL copy, ``bvalid_q`` reset   612       261         12            612        fail
dropped in ``bpu_axi``
RTL copy, ``pred_valid_q``     612       261         12            3          fail
reset dropped in
``bpu_predict``
============================== ========= =========== ============= ========== =================

Without its reset, ``axi_bvalid`` stays unknown for the whole run. Without the reset of
``pred_valid_q``, ``pred_valid`` is unknown at edges 9 to 11, until the register loads the
pipeline's valid bit, which shows that the check starts at the first cycle that the specification
defines::

    xcheck: pred_valid is x in cycle 9
    xcheck: pred_valid is x in cycle 10
    xcheck: pred_valid is x in cycle 11
    XCHECK FAIL: 3 unknown or wrong values

Not run
-------

The scan flush and the four-state check were not run on the top's routed netlist, which did not
exist yet. Each check ran from one seed. The four-state check drives no updates, redirects or
register transfers, so it covers reset and idle prediction only.
