Top level, outline
==================

The outline is 5:1 with the long side east-west. Its height is the partition row plus the two strips,
and its length then follows from the ratio. The row of six partitions, six channels and the hub must
fit in that length, and the hub takes what the row leaves.

Inputs
------

========================================= ============== ===============================================
Figure                                    Value          Source
========================================= ============== ===============================================
Partition outline                         85.32 x 89.64  The routed partition's abstract
Hub cells, synthesis                      9,459          Synthesis at the slow corner, 2,553 registers,
                                                         the partitions by their routed timing views
Hub cells, placed                         12,237         Detailed placement, taps aside
Hub cell area, placed                     1,816 um2      The same, as the placer counts movable cells
Checkpoint macros with 1.08 um keep-outs  1,269 um2      Four ``fakeregfile_64x64`` of 8.36 x 28 um
Checkpoint columns with keep-outs         31.84 um       Two columns of 8.36 um, 12.96 um apart, each
                                                         with 1.08 um on its outer side
Wires across a strip at its busiest       278            North strip beside the hub: 3 x 58 lookup and
                                                         result wires and 104 AXI wires
========================================= ============== ===============================================

Derivation
----------

=========================================== ============ =================================================
Size                                        Value        Derivation
=========================================== ============ =================================================
Strip height, north and south               15.39 um     278 wires on at most half of the M4 and M6 tracks
                                                         (20.8 + 15.6 tracks a micron) need 15.3 um; 57
                                                         rows
Die height                                  120.42 um    89.64 + 2 x 15.39 (446 rows)
Die length                                  602.1 um     5 x 120.42
Partition row                               511.92 um    6 x 85.32
End margins                                 2.16 um      West of table 2 and east of table 5
Channels and hub together                   85.86 um     602.1 - 511.92 - 2 x 2.16
Channels between partitions                 5.4 um       Six channels, under the 12 um limit
Hub width                                   53.46 um     85.86 - 6 x 5.4
Hub at 52%                                  53.1 um      (1,816 / 0.52 + 1,269) / 89.64
=========================================== ============ =================================================

The strips are set by the wires, so the die stays 602.1 x 120.42 um, and the wider partition comes
out of the channels and the hub. With channels at the 12 um limit the hub would be 21.06 um wide,
less than the checkpoint columns alone. A channel of 5.4 um keeps 1.08 um beside each partition and
3.24 um of rows, which carry the partition's east-edge pins (clock, reset, strap and scan) to the
strips, the last repeater of the partition's clock branch, and 112 M5 tracks. The hub then gets
53.46 um, which holds the placed hub at 52% of the column beside the partitions (51.5%), or 35% of
its whole height with the strips. Growth toward the plan's 15,000 cells goes into the strips over
the hub.

The request and prediction pins lie over the hub, from 275.3 to 326.8 um, inside the middle third of
the north edge (200.7 to 401.4 um).

Bump pattern
------------

The top's supplies come from M9 bumps of 16 um, 20 um apart along a row and alternating VDD and VSS,
so that each rail has a bump every 40 um. The three rows stand at 20.07, 60.21 and 100.35 um, 40.14 um
apart. VDD bumps are at x = 10 + 40k um (15 bumps a row) and VSS bumps at x = 30 + 40k um (15 a row),
each over four M9 straps of its rail, 4 um apart, which the grid places at a 40 um pitch for that
reason. Each bump feeds each of its straps at three points 6 um apart, as ``[power] sources`` of the
sign-off configuration lists them. With this pattern the top drops 1.33% on VDD and 1.24% on VSS
(runs/bpu_power.rst).
