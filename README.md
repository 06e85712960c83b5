# Quarteira-BPU

Quarteira-BPU is the conditional-branch direction predictor of a server
core's front end. Each cycle it takes one 32-byte fetch block and predicts
all eight branch slots from six history tables, keeps the speculative global
history, restores it on a redirect, and trains the tables from retired
blocks in program order. It is built in ASAP7 at 960 MHz as a top level
(`bpu`) that holds six copies of a hardened table partition (`bpu_table`),
four checkpoint macros and the hub logic, and in a 1,080 MHz speed grade
(`bpu_1080` on `bpu_table_1080`). Revision C0 adds spare cells to both
levels for metal-only fixes, and C1 is the first such fix. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and its use on the chip in
[doc/integration.rst](doc/integration.rst).

<img src="runs/bpu_top.png" width="600" alt="Routed top level: partitions in blue, checkpoint macros in green, hub cells in orange">

Release 1.4 is commit `faa5194`. Three revisions at 960 MHz, a speed grade
at 1,080 MHz, revision C0 and the metal-only fix C1 are signed off: the
partition and the A0, B0 and B1 tops, the grade's partition and top, C0's
partition and top, and C1, each give SIGNOFF PASS with `signoff run ...
--release` in one `make release` from a clean clone, and every own check of
theirs passes, with [signoff/pending](signoff/pending) empty
([runs/release_1_4.rst](runs/release_1_4.rst)). Release 1.3 is commit
`600da01`, in which C1 was not signed off
([runs/release_1_3.rst](runs/release_1_3.rst)). Release 1.2 is commit `22e38e3`
([runs/release_1_2.rst](runs/release_1_2.rst)). A0 is
the layout of the RTL. B0 is an ECO of the routed A0 top that moves the
update bus to the south edge and takes the B0 budgets. B1 is a functional
ECO of the routed B0 top that adds `TBL_DIS`, a disable bit for each tagged
table ([eco/README.rst](eco/README.rst)). The 1,080 MHz grade is B1 built
again from synthesis at 925.9 ps, a drop-in part with B1's function,
register map, pins, outline and bumps
([runs/bpu_1080.rst](runs/bpu_1080.rst)). The released revisions are built
exactly as releases 1.1 to 1.3 built them, which `make check-released` holds
to checksums. `make handoff` writes the views of all four and of C0 and C1,
and their pin lists are in [handoff/](handoff/).

C0 is B1 with 420 spare cells in the partition
(`bpu_table_c0`) and 420 in the hub (`bpu_c0`), added by an ECO on the
routed layouts with none of B1's cells moved; both levels give SIGNOFF PASS
with `--record` ([runs/bpu_c0.rst](runs/bpu_c0.rst)). C1 (`bpu_c1`) lets an
allocation pass over disabled tables, as a metal-only fix on C0: it is proved
equal to its RTL, passes its bench, and gives SIGNOFF PASS with `--release`
on its fifth attempt (`top_C1_5`, setup +17.2 ps, hold +9.7 ps), with the
table enables taken at their registers through spare buffers of the fix's own
and the mapping to spares planned as a whole
([runs/bpu_c1.rst](runs/bpu_c1.rst)).

## Targets and results

The C0 column is release 1.3's, commit `600da01`, which release 1.4 repeats,
and the C1 column is release 1.4's, commit `faa5194` (run `top_C1_5`); the other
figures come from the release 1.2 build of commit `22e38e3` (partition run
G, top run 14, B0 `top_B0`, B1 `top_B1`; grade partition run 1080_B and top
`top_1080_3`) and its records in [runs/](runs/) and
[runs/signoff.csv](runs/signoff.csv). The released revisions' figures are
those of release 1.1, which the release 1.2 build repeats. The C0 column
comes from runs C0_B and `top_C0_B` (commit `e3d21ab` and its records),
built from the release 1.2 build and signed off with `--record`, and
releases 1.3 and 1.4 repeat them; C0 uses B1's RTL, and the partition's
mutants and power are taken on table 1 there. The C1 column's record
(commit `5db4395`) and release 1.4 give the same figures.

| Target | Required | A0 | B0 | B1 | 1,080 MHz | C0 | C1 | Source |
|---|---|---|---|---|---|---|---|---|
| Sign-off, partition `bpu_table` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | as A0 | as A0 | SIGNOFF PASS, 29 checks (`bpu_table_1080`) | SIGNOFF PASS, 29 checks (`bpu_table_c0`) | as C0 | `signoff run signoff/bpu_table.toml --release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | `signoff run signoff/bpu*.toml --release` |
| Clock | 960 MHz (1,080 MHz for the grade) at SS, 0.63 V, 100 C | setup +48.5 ps (partition), +57.3 ps (top) | +47.1 ps | +46.7 ps | +38.1 ps (partition), +87.5 ps (top) | +48.3 ps (partition), +47.0 ps (top) | +17.2 ps (top) | sign-off slack |
| Hold, fast corner | 0 ps or more | +18.0 ps (partition), +10.9 ps (top) | +10.9 ps | +10.9 ps | +18.4 ps (partition), +10.7 ps (top) | +18.0 ps (partition), +9.7 ps (top) | +9.7 ps (top) | sign-off slack |
| Request input budget | 400 ps A0, 470 ps B0, B1 and 1,080 MHz | met | met | met | met | met | met | sign-off port budgets |
| Prediction output budget | 420 ps A0, 520 ps B0, B1 and 1,080 MHz | met | met | met | met | met | met | sign-off port budgets |
| Update and redirect inputs | 440 ps | met | met | met | met | met | met | sign-off port budgets |
| Flat timing across the hierarchy, both modes | 0 ps or more | setup +50.7 ps, hold +11.1 ps | +46.4 ps, +11.1 ps | +46.2 ps, +11.1 ps | +44.4 ps, +11.0 ps | +47.5 ps, +9.5 ps | +5.3 ps, +9.5 ps | `make flat-timing`, `-b0`, `-b1` |
| Throughput | 1 block per cycle | 1.000 (also at `UQ_DEPTH` 24 and 40) | same RTL | 1.000, also with tables disabled | 1.000 at 925.9 ps | B1's RTL | 1.000, also with tables disabled | bench `workload` |
| Latency, request to registered result | 7 cycles at most | 6 | same RTL | 6 | 6 | 6 | 6 | every bench run |
| Partition utilization | 52% | 52.6% | unchanged | unchanged | 52.6% | 53.7% | as C0 | `make check-targets-table` |
| Channels between partitions | 12 um at most | 5.4 um | unchanged | unchanged | 5.4 um | 5.4 um | 5.4 um | `make check-targets-top` |
| SLVT share | 35% at most | 1.6% (partition), 3.7% (top) | 3.7% | 3.6% | 4.2% (partition), 5.0% (top) | 1.5% (partition), 3.5% (top) | 3.5% | `make check-targets-*` |
| Static IR drop | 1% partition, 2% top | 0.31%, 1.33% | 1.33% | 1.35% | 0.32%, 1.52% | 0.33%, 1.35% | 1.35% | sign-off ir |
| Clock insertion, slow corner | about 350 ps | 301.0 ps mean (297.9 to 311.2) | clock tree as A0 | 301.8 ps mean, 5 new sinks | 126.4 ps (partition), 291.4 ps mean (top) | 127.1 ps (partition), 303.4 ps mean (top) | clock tree as C0 | `make check-clocks-top`, `make check-clocks-b1`, `make eco-checks-b1` |
| ECO size | B0: 3% top, 1% partition; B1: 1% | | 1.97% top, 0% partition | 0.71% top, 0% partition | new layout | 420 spares in each level (2.45%, 2.93%), none of B1's cells moved | no cell added or moved, 54 spares taken | `make eco-size`, `make eco-checks-b1` |
| ECO netlist proved | equivalent | | EQUIVALENT to A0 | EQUIVALENT to the B1 RTL | sign-off equiv against its RTL | sign-off equiv against B1's RTL | sign-off equiv against the C1 RTL | `make equiv-b0`, `make equiv-b1`, sign-off equiv |
| Coverage | 90% of lines and branches | 99.72% and 99.30% | same RTL | 99.72% and 99.65% | 99.72% and 99.65% (top), 100% and 100% (partition) | as B1 | 99.72% and 99.65% | sign-off coverage |
| Mutants | 85% and 70% | 29 of 30 (top), 26 of 30 (partition) | same RTL | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (top), 26 of 30 (partition) | 30 of 30 (top), 26 of 30 (partition, drawn in table 1) | 30 of 30, 20 of 20 (C1 copy) | sign-off mutants |
| Queue occupancy bound | no overflow | proved with `UQ_DEPTH + 4` credits | same RTL | same queue | same queue | same queue | same queue | `make formal` |
| Outline | 602.1 x 120.42 um, 85.32 x 89.64 um | held | held | held | held, pins and bumps as B1 | held, pins and bumps as B1 | held, pins and bumps as B1 | sign-off goals |
| Cells | about 22,000 a partition, 15,000 top | 15,536 a partition, 10,774 hub (synthesis) | 14,228 placed at the top | 10,818 hub (synthesis), 14,329 placed | 15,487 a partition, 10,786 hub (synthesis), 14,363 placed | 17,593 a partition, 14,749 at the top (placed) | as C0 | see below |

The design came out smaller than estimated: with every unit at the
requirements' size and `UQ_DEPTH` at its largest accepted value, a
partition synthesizes to 15,536 cells and the hub to 10,774. No logic was
added to make up the size. The power figure (198.3 mW for A0 on the
sustained workload at the typical corner, 199.3 mW for B1) rests on
typical-only SRAM views and is an estimate. Of B1's 199.3 mW the SRAMs draw
158.4 mW (their stated 96 mW and 62.4 mW of Liberty clock energy) and the
standard cells 40.9 mW; the released records that counted the logic at
103.3 mW carry a correction.

## Closed in release 1.2

- The 1,080 MHz grade: the released layouts re-timed at 925.9 ps and their
  failing paths listed by class, the plan in the specification's section
  Speed grade 1,080 MHz, reviewed (findings 35 to 43 of
  [doc/design_review.rst](doc/design_review.rst)), and both levels built from
  synthesis at the grade's period and signed off
  ([runs/bpu_1080.rst](runs/bpu_1080.rst)). Both closed at their first
  layout, with no skew schedule and no RTL patch (`eco/1080/` is empty).
- The grade's own checks as A0's, and two more: its clock-alignment window
  must contain B1's (`make check-window-1080`), and its pin list must equal
  B1's (`make check-pin-list-1080`); each is seen to fail on a bad input
  ([runs/own_checks_1080.rst](runs/own_checks_1080.rst)).
- `make check-released` holds release 1.1's sources, its rows of
  `runs/signoff.csv`, and its synthesized netlists and final DEFs to
  committed checksums; `make record RECORD_LEVELS=...` records chosen levels
  alone; the own clock checks take their windows from the clock period.

## Closed in release 1.3

- The spare-cell plan in the specification's section Revisions C0 and C1,
  from the design's own cell mix and the measured cost of a spare's wires,
  reviewed (findings 44 to 56 of
  [doc/design_review.rst](doc/design_review.rst)), its mix revised after
  C1's first three attempts (each group's AOI and OAI gates by the shapes
  that the level's gates have, so that two products form in one spare), and
  C0 built by it:
  30 groups of 14 spares in the partition and 30 in the hub, every logic
  cell of the regions within 20 um of a spare of each type
  (`make check-spares-table-c0`, `make check-spares-c0`, seen to fail by
  `make check-spares-case`). The scan checks leave out tied spare flops and
  fail on one stitched in (`make check-spare-scan-case`), and the chains keep
  B1's lengths.
- C1's interface text, its model and bench patches written from it and
  committed before the RTL patch, the RTL patch, and the metal-only ECO with
  the select written in the spare types (two spares on each decode's path)
  and mapped to the nearest free spares; C1's netlist is proved equal to the
  C1 RTL, and the bench, gate simulation and four planted faults pass.
- Both C revisions' own checks as B1's, their clock-alignment windows
  against B1's (`make check-window-c0`, `make check-window-c1`, seen to fail
  by `make check-window-c-case`), hand-off views with pin lists equal to
  B1's, and the free spares after C1 in
  [handoff/spares_C1.rst](handoff/spares_C1.rst).
- `make check-released` holds release 1.2 as well as 1.1, and `make
  record RECORD_LEVELS=...` records the C levels alone.

## Closed in release 1.4

- C1, on its fifth attempt (`top_C1_5`): each table enable is taken at its
  register's output through an x4 spare buffer of the fix's own (and an x2
  after it), so that B1's repeaters keep C0's loads, and the select's
  mapping to spares is planned as a whole by a stage model before any wire
  is made. SIGNOFF PASS with `--release` (setup +17.2 ps, hold +9.7 ps), flat
  timing +5.3 ps, and a clock-alignment window of 66.2 ps late and 32.7 ps
  early against B1's 66.1 and 32.7 ps; every path from `axi_clk` into `clk`
  has 113.9 ps or more in the window's timer (`make window-paths-c1`)
  ([runs/bpu_c1.rst](runs/bpu_c1.rst), findings 51, 57 to 59 and 67 to 73).
- `make check-released` holds release 1.3's C0 levels and release 1.4's C1
  (written from the clean release build of `faa5194`) as well as releases
  1.1 and 1.2.

## Power study and revision D0

The block's power is now compared on one basis, stated in the specification
(Power measurement): the workload run of each revision's own bench from 0 to
5,256 ns, where every bench runs the same sustained workload, at the typical
corner in functional mode, with table 0 as the partition's instance
(`make power-basis`, commit `3bbefb1`). On it B1 draws 24.591 mW in the
partition and 198.34 mW at the top, and C1 24.635 and 198.66 mW; the six
tables of B1 draw 22.36 to 24.59 mW, so six times table 0's figure stands
9.1 mW above their sum ([runs/power_study.rst](runs/power_study.rst)).

In the partition the banks draw 19.06 mW (12 mW stated, 7.06 mW Liberty at
2.51 pulses a cycle, the function's own accesses) and the standard cells
5.53 mW, most of it the clock of registers that hold: the update queue's
1,722 registers 2.10 mW, the merge registers 0.78 mW and the clock tree
1.30 mW. At the top the checkpoint macros draw 43.5 mW and the hub's cells
7.3 mW (`make power-split`, `make power-duty`, commit `51eab28`).

Revision D0 is planned and not yet built (the specification's Revision D0).
Its trial partition, with the queue as a ring of gated slots, gated merge
registers and a scan chain ordered by gate, draws 21.230 mW on the basis
against run G's 24.591 mW (standard cells 2.18 against 5.53 mW), with setup
+34.2 ps, hold +17.2 ps, and 27 of 30 and 20 of 20 mutants caught
([runs/bpu_table_d0.rst](runs/bpu_table_d0.rst), trial 3, commit `98011e0`). D0's proposed
targets are 21.5 mW for the partition, 51.0 mW for the hub's part and
180.0 mW for the top, on the basis; its partition stands at about 46%
utilization against the 52% target, since the outline is B1's.

## Open

- C1's wires move the clock arrivals of five crossing registers by 0.146 to
  0.173 ps at the slow corner, beyond the 0.1 ps that the window check
  resolves; none moves by more than 0.1 ps at the fast corner, where the
  window's limits are set, and the window holds (finding 68).
- C0's clock-alignment window equals B1's at the 0.1 ps to which the check
  compares it. On the first C0 layout (`top_C0`) the early side was 0.04 ps
  narrower at three decimals (32.694 ps against 32.729 ps); `top_C0_B` moved
  the clock arrivals by as much (1.13 ps at most), and the finer comparison
  was not repeated for it.
- The partition's four mutant survivors survive in table 1 as they do in
  table 0 (`bpu_table_c0` draws in `u_table1`): they need two operations on
  one entry in states that the locked bench does not make.
- The ECO's own timing read +83.0 ps for C1's first layout, where the
  sign-off read -110.2 ps, because it timed without the sign-off's derates;
  it now applies them and reads 17.6 to 23.3 ps below the sign-off on the
  fifth attempt's decode paths, and the window's timer 5.9 to 11.9 ps above
  it.

- One drawn mutant survives at the top of A0 (a counter step inside the fill
  of table 2) and four in the partition's draw, in A0 and in the grade alike
  (the same RTL); the four lie in allocation and replacement logic that
  table 0, the instance the partition's bench mutates, never uses. The B1
  and grade draws catch all 30, but none of their mutants fell in the B1
  logic; the two planted faults of the masks stand in.
- The bench's model lists of dirty registers collect those of lower tables
  too, through Verilator's handling of arrays of queues. It does no harm
  while only one table is dirty at a clear, and the locked bench is kept.
- The B1 bench does not check that a disabled table's parity errors still
  count in `PERRn`, and checks a disabled table's credit return only through
  `upd_ready`. The grade runs the same bench.
- With table `j` disabled, a slot provided below `j` allocates nowhere when
  it would allocate in `j` (finding 29, kept by design).
- The grade's flat timing takes its reference arrival from every register of
  the hierarchy, so its port figures differ from the sign-off's by up to
  about 15 ps at the fast corner (finding 39); port budgets are judged by the
  sign-off.
- D0 is planned and not built. Its partition would stand near 46%
  utilization against the 52% target and its band of 2 points, and placed
  below the placed check's 47% to 51%, since the outline is B1's and the ring
  removes logic; both misses are to stand in D0's pending list. Its hub items
  (the checkpoint's valid and displaced bits) are estimated, not tried.
- A top's power run of the check alone counts its partitions at nothing
  unless their figure is stated, so `make power-basis` states table 0's
  figure in the tops' copies of their configurations
  ([runs/power_study.rst](runs/power_study.rst)).
- [signoff/pending](signoff/pending) is empty.

## Building and testing

The test command, which CI runs, is

    make ci

It runs, in two lanes side by side, `signoff run --only lock,design,bench`
on both levels, on B1, C1 and the 1,080 MHz top (with coverage on the top, B1
and C1), the top's mutants, the partition's flow through global placement
with its floorplan and scan checks, the equivalence check of that netlist
against the RTL, and `signoff run --early` on the partition, the top, B1, the
grade's two synthesized levels and the three C levels, and ends with a line
of passed and failed steps and the time. On 4 cores, from a clean clone of
commit `b9fdc52` (CI=true, empty HOME), each step took:

| Lane 1 | Time | Lane 2 | Time |
|---|---|---|---|
| `mutants-top` | 513 s | `bench-b1` | 186 s |
| `bench-top` | 130 s | `bench-c1` | 240 s |
| `bench-table` | 65 s | `place-table` | 121 s |
| `bench-1080` | 96 s | `equiv-table` | 6 s |
| `early-table-1080-synth` | 46 s | `early-table`, `early-table-c0-synth` | 70 s, 37 s |
| `early-1080-synth` | 51 s | `early-top-synth`, `early-b1-synth` | 50 s, 58 s |
| | | `early-c0-synth`, `early-c1-synth` | 53 s, 55 s |
| **Lane total** | **901 s** | **Lane total** | **876 s** |

The whole run took 901 s (15.0 minutes), within the 20-minute aim. The queue
occupancy proof (`make formal`) took 1,330 s of a 1,660-second run on 4 cores
with it, so it runs with the own checks of `make signoff` and `make release`
instead. If CI grows past 20 minutes again, the top's mutants, the longest
step, give way next. Other targets:

| Target | What it does |
|---|---|
| `make bench`, `make bench-b1`, `make bench-c1` | every testbench run on the RTL, or on the B1 or C1 RTL, against the reference model |
| `make bench-depth` | the sustained workload at `UQ_DEPTH` 24 and 40 |
| `make model` | the Murphi models of the messages and of the merge queue (outside CI) |
| `make place-table`, `make final-table` | the partition to placement, or to GDS |
| `make views-table` | the partition's abstract and timing views, one corner a session |
| `make final-top` | the top level to GDS |
| `make signoff` | every level and revision from a clean checkout to GDS, the sign-off command on each, the hand-off and the own checks |
| `make record`, `make release` | every level, or those in `RECORD_LEVELS`, signed off with `--record` (rewrites their rows of `runs/signoff.csv`), or from a clean clone with `--release` and the own checks (`GRADE_OPEN=1` runs the grade's levels without `--release`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of A0, B0, B1 and the 1,080 MHz grade, with the pin lists |
| `make eco-b0`, `make final-b0` | the B0 ECO on the routed A0 top, and its final steps |
| `make b1-src`, `make synth-b1`, `make eco-b1`, `make final-b1` | the B1 copy of the RTL, its synthesis, the B1 ECO on the routed B0 top, and its final steps |
| `make flat-timing`, `make flat-timing-b0`, `make flat-timing-b1` | a revision timed flat with the partitions' netlists and parasitics, both modes and corners |
| `make eco-table-c0`, `make views-table-c0`, `make eco-c0`, `make final-c0` | the spare ECO on partition run G and on the B1 top, with the C0 partition's views |
| `make c1-src`, `make bench-c1`, `make synth-c1`, `make eco-c1`, `make final-c1` | the C1 copy of the RTL, model and bench, its bench and synthesis, and the metal-only C1 fix on the C0 top |
| `make check-spares-table-c0`, `make check-spares-c0`, `make check-spares-c1` | each level's spares against the plan, and after C1 the spares taken and the reach of those left |
| `make check-window-c0`, `make check-window-c1`, `make window-paths-c1` | the C revisions' clock-alignment windows against B1's, and every path from `axi_clk` into `clk` below B1's late side in the window's timer |
| `make formal` | the proof of the update queue's occupancy bound |
| `make src-1080`, `make final-table-1080`, `make views-table-1080`, `make final-1080` | the grade's copy of the B1 sources, its partition to GDS and views, and its top to GDS |
| `make retime-1080`, `make classes-1080`, `make classes-table-1080` | worst slack by path class of the released layouts at 925.9 ps, and of the grade's |
| `make handoff-1080`, `make check-window-1080`, `make check-released` | the grade's views and pin list, its clock-alignment window against B1's, and the checksums of releases 1.1 to 1.4 |
| `make power-basis`, `make power-split`, `make power-duty` | B1's and C1's power on the basis, every table and both tops; the split by unit, macro and register group; each group's write-enable duty on the RTL |
| `make d0-src`, `make bench-d0`, `make final-table-d0`, `make enables-table-d0`, `make power-tables-d0` | the D0 copy of the sources, its bench, the trial partition to GDS, its gates' enable timing, and its power in each table |
| `make own-checks` | the checks of targets that the sign-off command does not measure |

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, OpenSTA, Verilator 5, ImageMagick 7 for the pictures,
rumur for `make model`, and tcllib for `make power-split`. Results go to `build/`.
