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
Partition outline                         73.818 x 89.64 The partition's floorplan (``UQ_DEPTH`` 40)
Hub cells, first synthesis                9,455          Synthesis at the slow corner, 2,553 registers,
                                                         ten macros among the cells
Hub cell area                             1,393 um2      The same, without macros
Hub cell area with scan flops and taps    1,595 um2      SDFHx1 adds 0.073 um2 a flop; taps about 1%
Checkpoint macros with 1.08 um keep-outs  1,269 um2      Four ``fakeregfile_64x64`` of 8.36 x 28 um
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
Channels between partitions                 10.8 um      Six channels, under the 12 um limit
End margins                                 2.16 um      West of table 2 and east of table 5
Hub width                                   90.07 um     602.1 - 6 x 73.818 - 6 x 10.8 - 2 x 2.16
Hub at 52%                                  48.4 um      (1,595 / 0.52 + 1,269) / 89.64
Hub utilization at this width               23%          1,595 / (90.07 x 89.64 - 1,269)
=========================================== ============ =================================================

The hub at 52% would need a row of 560 um, a die 112 um high and strips of 11.2 um, on which the
busiest strip would fill 68% of its M4 and M6 tracks before repeaters. The strips therefore set the
outline, and the hub gets 42 um more than 52% asks. That room holds the hub's growth toward the plan's
15,000 cells (about 68 um at 52%) and lets the request and prediction pins spread over 90 um of the
north edge.

The request and prediction pins lie over the hub, from 257 to 345 um, inside the middle third of the
north edge (200.7 to 401.4 um).

Bump pattern
------------

The top's supplies come from M9 bumps of 16 um, 20 um apart along a row and alternating VDD and VSS,
so that each rail has a bump every 40 um. The three rows stand at 20.07, 60.21 and 100.35 um, 40.14 um
apart. VDD bumps are at x = 10 + 40k um (15 bumps a row) and VSS bumps at x = 30 + 40k um (15 a row),
each over an M9 strap of its rail, which the grid places at a 40 um pitch for that reason. Each bump
feeds its strap at three points 6 um apart, as ``[power] sources`` of the sign-off configuration
lists them. The drop that this pattern gives has not been measured yet.
