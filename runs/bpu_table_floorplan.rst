Table partition, outline for 52% at the final layout
====================================================

The outline is sized so that the standard cells and taps fill 52% of the core less the four banks
once the clock tree, the repairs and the hold buffers are in. The height stays at 88.56 um (328
rows), which holds the two stacked banks of each column and the east pins above them, so only the
width follows the netlist. The banks stay flush with the east and west edges with their pins
inward, the pins keep their sides, routing stays on M2 to M6 and the supply pins on M6.

Derivation
----------

The outline is derived from the synthesized netlist in three steps, with areas of standard cells
alone:

1. Scan netlist: the synthesized cells, plus 0.0729 um2 for each ``DFFHQNx1`` that becomes an
   ``SDFHx1`` (0.0583 um2 for an ``x2``), plus 821 taps of 0.0292 um2.
2. Growth to the final layout: 12.3% over the scan netlist, as measured on the routed layout of
   run C below (1,773 um2 to 1,991 um2). The stock figures for this kit put it at 8 to 24%, the
   more the further timing is missed. Here it splits into about 7% at placement (port buffers,
   timing and hold repair with ideal clocks), 4% at the clock tree (70 to 110 clock buffers and
   800 to 900 hold buffers at a 20 ps hold margin) and under 1% at global route.
3. Core width = (final area / 0.52 + 2,809 um2 of banks) / 88.56 um, rounded up to a whole site
   (0.054 um). The die adds 0.432 um at each side and 0.54 um at top and bottom.

For the netlist of run D (15,189 cells, 1,946 um2, 2,612 registers) this gives 2,160 um2 of scan
netlist, 2,426 um2 at the end, and a core of 84.456 by 88.56 um (die 85.32 by 89.64 um, core less
banks 4,670 um2). The east banks' edge then lies 1.3 um from the nearest M5 strap pair, so no strap
straddles it.

Runs
----

The partition's RTL changed between the runs, and the flow re-synthesizes whenever it does. Each
run below names its netlist: run A is the RTL of commit 5117d36 and run E that of commit f8f6c3f,
while runs B2 to D took intermediate states of the merge queue. Cell counts include taps and areas are standard cells and taps, no
fill. Slack is the flow's own estimate (placement or global-route parasitics, both corners) except
where sign-off is named.

=== ============ ========= ============== ========= ========== ========== ==========================
Run Netlist      Core      Stage          Cells     Area um2   Util.      Setup / hold (ps)
    cells        width um
=== ============ ========= ============== ========= ========== ========== ==========================
A   11,686       73.386    clock tree     13,553    1,849      50.1%      +9.0 / +10.0
A   11,686       73.386    global route   13,849    1,899      51.5%      +13.6 / +10.8
B   11,686       72.954    global route   13,863    1,888      51.7%      +13.3 / +10.1
B2  12,379       72.954    final          14,324    1,967      53.9%      not signed off
C   12,379       74.844    final          14,834    1,991      52.1%      +22.0 / +17.7 sign-off
C2  15,189       74.844    global route   17,877    2,427      63.5%      +15.2 / +20.0
D   15,189       84.456    final          17,837    2,426      51.9%      +30.9 / +16.2 sign-off
E   14,900       84.456    final          17,674    2,398      51.3%      +36.0 / +15.4 sign-off
=== ============ ========= ============== ========= ========== ========== ==========================

Run A took the first estimate of growth (about 15.5% with taps, from the stock figures) and came
out 0.5 points low at global route with a hold margin of 10 ps. Run B narrowed the core so that run
A's global-route area would fill 52%. Its routed pass, B2, took a new netlist of 12,379 cells that
the make rules picked up, and landed at 53.9%. Run C widened the core for that netlist and raised
the hold margin to 20 ps (see the routing record), which took the hold buffers from 316 to 910, and
reached 52.1%. Run C2 is the netlist of 15,189 cells (eight merge registers) on that core, at 63.5%.
Run D was sized for it by the derivation above and reached 51.9%. Run E is the same outline with the
following netlist, 289 cells smaller, at 51.3%, and is the layout from which the views are written.

The floorplan check reads 51.3% on run E's final DEF (2,398 um2 of 4,670 um2) and passes, since it
allows 2 points at the final layout. The clock tree and the later repairs added about 2 points after
placement in runs C to E (50.0, 49.6 and 49.2% placed), so on a placed layout the check now asks for
47% to 51%. It passes run E's placed DEF (49.2%) and failed as it should on run E's final DEF read as
a placed one (51.3%, one failure, exit 1). Its scan trace failed on run B2 with 60 flops whose
``SE`` came through a ``CKINVDCx20`` that repair had put on ``scan_en``. The trace now passes
clock inverters as well, and finds all 2,612 flops in one chain on run E.

The outline must be derived again when the partition's RTL is frozen: at 14,900 cells the same
core gives 51.3%, and each 100 um2 of synthesized area moves utilization by about 2.4 points.
