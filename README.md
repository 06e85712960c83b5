# Quarteira-BPU

Quarteira-BPU is the conditional-branch direction predictor of a server
core's front end. Each cycle it takes one 32-byte fetch block and predicts
all eight branch slots from six history tables, keeps the speculative global
history, restores it on a redirect, and trains the tables from retired
blocks in program order. It is built in ASAP7 at 960 MHz as a top level
(`bpu`) that holds six copies of a hardened table partition (`bpu_table`),
four checkpoint macros and the hub logic. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and its use on the chip in
[doc/integration.rst](doc/integration.rst).

<img src="runs/bpu_top.png" width="600" alt="Routed top level: partitions in blue, checkpoint macros in green, hub cells in orange">

Release 1.4 is commit `faa5194` ([runs/release_1_4.rst](runs/release_1_4.rst)).
It signs off revisions A0, B0 and B1 at 960 MHz, a 1,080 MHz speed grade of
B1 (`bpu_1080` on `bpu_table_1080`), revision C0, which adds spare cells to
both levels, and C1, the first metal-only fix on C0: every level gives
SIGNOFF PASS with `signoff run ... --release` in one `make release` from a
clean clone, and every own check passes. A0 is the layout of the RTL, B0 an
ECO of it with the B0 port budgets and the update bus on the south edge, B1
a functional ECO that adds a disable bit for each tagged table
([eco/README.rst](eco/README.rst)). The released revisions are built exactly
as their releases built them, which `make check-released` holds to
checksums.

Revision D0, built after release 1.4 and not yet released, takes power out
by clock gating at 960 MHz: C1's function, B1's pins, outline and bumps, a
partition on an outline derived from its own netlist, and spares. Both of
its levels give SIGNOFF PASS at their first full pass (`bpu_table_d0`,
`bpu_d0`), and it draws 178.21 mW on the power basis against C1's
198.66 mW.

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
(commit `5db4395`) and release 1.4 give the same figures. The D0 column is
D0's first full pass (partition run D0_2, top `top_D0_5`), signed off with
`--record` and not yet released; its own checks are `make own-checks`' D0
part.

| Target | Required | A0 | B0 | B1 | 1,080 MHz | C0 | C1 | D0 | Source |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off, partition `bpu_table` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | as A0 | as A0 | SIGNOFF PASS, 29 checks (`bpu_table_1080`) | SIGNOFF PASS, 29 checks (`bpu_table_c0`) | as C0 | SIGNOFF PASS, 28 checks (`bpu_table_d0`) | `signoff run signoff/bpu_table.toml --release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 29 checks | `signoff run signoff/bpu*.toml --release` |
| Clock | 960 MHz (1,080 MHz for the grade) at SS, 0.63 V, 100 C | setup +48.5 ps (partition), +57.3 ps (top) | +47.1 ps | +46.7 ps | +38.1 ps (partition), +87.5 ps (top) | +48.3 ps (partition), +47.0 ps (top) | +17.2 ps (top) | +50.5 ps (partition), +93.5 ps (top) | sign-off slack |
| Hold, fast corner | 0 ps or more | +18.0 ps (partition), +10.9 ps (top) | +10.9 ps | +10.9 ps | +18.4 ps (partition), +10.7 ps (top) | +18.0 ps (partition), +9.7 ps (top) | +9.7 ps (top) | +16.2 ps (partition), +9.8 ps (top) | sign-off slack |
| Request input budget | 400 ps A0, 470 ps B0, B1 and 1,080 MHz | met | met | met | met | met | met | met | sign-off port budgets |
| Prediction output budget | 420 ps A0, 520 ps B0, B1 and 1,080 MHz | met | met | met | met | met | met | met | sign-off port budgets |
| Update and redirect inputs | 440 ps | met | met | met | met | met | met | met | sign-off port budgets |
| Flat timing across the hierarchy, both modes | 0 ps or more | setup +50.7 ps, hold +11.1 ps | +46.4 ps, +11.1 ps | +46.2 ps, +11.1 ps | +44.4 ps, +11.0 ps | +47.5 ps, +9.5 ps | +5.3 ps, +9.5 ps | +42.1 ps, +9.9 ps | `make flat-timing`, `-b0`, `-b1` |
| Throughput | 1 block per cycle | 1.000 (also at `UQ_DEPTH` 24 and 40) | same RTL | 1.000, also with tables disabled | 1.000 at 925.9 ps | B1's RTL | 1.000, also with tables disabled | 1.000, also at `UQ_DEPTH` 24 and 40 and with tables disabled | bench `workload` |
| Latency, request to registered result | 7 cycles at most | 6 | same RTL | 6 | 6 | 6 | 6 | 6 | every bench run |
| Partition utilization | 52% | 52.6% | unchanged | unchanged | 52.6% | 53.7% | as C0 | 51.7% (49.5% placed) | `make check-targets-table` |
| Channels between partitions | 12 um at most | 5.4 um | unchanged | unchanged | 5.4 um | 5.4 um | 5.4 um | 5.24 to 5.67 um | `make check-targets-top` |
| SLVT share | 35% at most | 1.6% (partition), 3.7% (top) | 3.7% | 3.6% | 4.2% (partition), 5.0% (top) | 1.5% (partition), 3.5% (top) | 3.5% | 5.3% (partition), 2.8% (top) | `make check-targets-*` |
| Static IR drop | 1% partition, 2% top | 0.31%, 1.33% | 1.33% | 1.35% | 0.32%, 1.52% | 0.33%, 1.35% | 1.35% | 0.28%, 1.34% | sign-off ir |
| Clock insertion, slow corner | about 350 ps | 301.0 ps mean (297.9 to 311.2) | clock tree as A0 | 301.8 ps mean, 5 new sinks | 126.4 ps (partition), 291.4 ps mean (top) | 127.1 ps (partition), 303.4 ps mean (top) | clock tree as C0 | 132.4 ps (partition), 302.4 ps mean (top) | `make check-clocks-top`, `make check-clocks-b1`, `make eco-checks-b1` |
| ECO size | B0: 3% top, 1% partition; B1: 1% | | 1.97% top, 0% partition | 0.71% top, 0% partition | new layout | 420 spares in each level (2.45%, 2.93%), none of B1's cells moved | no cell added or moved, 54 spares taken | new layout; 364 and 420 spares (2.95%, 2.96%) | `make eco-size`, `make eco-checks-b1` |
| ECO netlist proved | equivalent | | EQUIVALENT to A0 | EQUIVALENT to the B1 RTL | sign-off equiv against its RTL | sign-off equiv against B1's RTL | sign-off equiv against the C1 RTL | sign-off equiv against the D0 RTL | `make equiv-b0`, `make equiv-b1`, sign-off equiv |
| Coverage | 90% of lines and branches | 99.72% and 99.30% | same RTL | 99.72% and 99.65% | 99.72% and 99.65% (top), 100% and 100% (partition) | as B1 | 99.72% and 99.65% | 100% and 100% (partition), 99.72% and 99.65% (top) | sign-off coverage |
| Mutants | 85% and 70% | 29 of 30 (top), 26 of 30 (partition) | same RTL | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (top), 26 of 30 (partition) | 30 of 30 (top), 26 of 30 (partition, drawn in table 1) | 30 of 30, 20 of 20 (C1 copy) | 27 of 30, 20 of 20 (partition), 30 of 30, 20 of 20 (top) | sign-off mutants |
| Queue occupancy bound | no overflow | proved with `UQ_DEPTH + 4` credits | same RTL | same queue | same queue | same queue | same queue | proved at `UQ_DEPTH` 24 and 40 (ring queue) | `make formal` |
| Outline | 602.1 x 120.42 um, 85.32 x 89.64 um | held | held | held | held, pins and bumps as B1 | held, pins and bumps as B1 | held, pins and bumps as B1 | top held, pins and bumps as B1; partition 79.434 x 89.64 um | sign-off goals |
| Power on the basis (typical, workload to 5,256 ns) | 21.5 mW partition, 180.0 mW top (D0) | 24.591 mW (partition) | | 24.591 mW, 198.34 mW | | | 24.635 mW, 198.66 mW | 21.329 mW, 178.215 mW | `make power-table` |
| Cells | about 22,000 a partition, 15,000 top | 15,536 a partition, 10,774 hub (synthesis) | 14,228 placed at the top | 10,818 hub (synthesis), 14,329 placed | 15,487 a partition, 10,786 hub (synthesis), 14,363 placed | 17,593 a partition, 14,749 at the top (placed) | as C0 | 11,117 a partition, 10,129 hub (synthesis), 14,597 at the top (placed) | see below |

The design came out smaller than estimated: with every unit at the
requirements' size and `UQ_DEPTH` at its largest accepted value, a
partition synthesizes to 15,536 cells and the hub to 10,774. No logic was
added to make up the size. The power figure (198.3 mW for A0 on the
sustained workload at the typical corner, 199.3 mW for B1) rests on
typical-only SRAM views and is an estimate. Of B1's 199.3 mW the SRAMs draw
158.4 mW (their stated 96 mW and 62.4 mW of Liberty clock energy) and the
standard cells 40.9 mW; the released records that counted the logic at
103.3 mW carry a correction.

## Revision D0

D0's RTL is C1's with the patch in `eco/d0/`, frozen at commit `d7861d8`:
the update queue as a head register and a ring of 39 gated slots, gated
merge data registers, and in the hub each checkpoint ID's valid and
displaced bits behind one gate. Every enable is the hold multiplexer's own
select. The C1 bench passes all twelve runs on it and on both netlists, the
occupancy proof and the sustained workload hold at `UQ_DEPTH` 24 and 40
(`make formal-d0`, `make workload-d0`, commit `4182de3`), and the mutant
draws catch 27 of 30 in the partition (run G's three survivors) and 30 of 30
at the top.

- Partition, run D0_2 ([runs/bpu_table_d0.rst](runs/bpu_table_d0.rst)):
  outline 79.434 x 89.64 um, derived for 52%; 49.5% placed and 51.7% final.
  Its gates hang on a clock branch of their own, so every register stands at
  124.5 ps at the slow corner (run G: 120.2 ps). SIGNOFF PASS with
  `--record` (commit `216dee8`): setup +50.5 ps, hold +16.2 ps, 21.329 mW.
- Top, run `top_D0_5` ([runs/bpu_d0.rst](runs/bpu_d0.rst)): B1's outline,
  pins and bumps (pin list equal to B1's), the hub's chain ordered by gate,
  and repair targets of their own for the crossing paths, so that the
  clock-alignment window holds B1's with room: 84.7 ps late and 55.1 ps
  early on the clock-tree database, 113.0 and 68.9 ps at the end, against
  B1's 66.1 and 32.7 ps. SIGNOFF PASS with `--record` (commit `8d7f1be`):
  setup +93.5 ps, hold +9.8 ps, 178.21 mW, insertion 289.1 ps at the slow
  corner; flat timing +42.1 ps setup and +9.9 ps hold.
- Every own check of D0 passes on both levels (targets, clocks, flat timing
  in both modes and corners, scan flush, four-state run, spares, floorplan,
  window, enables, pin list, power basis), and each new check is seen to
  fail on a bad input ([mk/checks_d0.mk](mk/checks_d0.mk)).
- Power on the basis ([runs/bpu_d0.rst](runs/bpu_d0.rst), `make
  power-table`): tables 0 to 5 draw 21.329 to 19.280 mW (sum 119.57 mW
  against B1's 138.44 mW), the top 178.215 mW and the hub's part
  50.241 mW, against targets of 21.5, 180.0 and 51.0 mW.

D0's closure and release follow: its partition outline is to join the locked
limits.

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
- D0 is not released, and its partition outline is not yet in the locked
  limits (a ceiling of 7,290 um2 stands there until it is). D0's partition
  draw leaves run G's three survivors (`bpu_table_apply.sv` 66 and 54 in the
  fill's second operation on a just-replaced entry, `bpu_table_fill.sv` 227
  in the held test of a chained fill): each needs a tagged table's chained
  fill, which table 0, the partition's instance, never makes.
- The tree builder resizes D0's clock gates (`ICGx1` to `ICGx8DC`, L and
  SLVT), and the locked bench models only `ICGx4_ASAP7_75t_R`; the project's
  scan flush and four-state run wrap that model for the kit's other gates
  (`build/selfcheck/clock_gates.v`), while the sign-off's gate simulation
  takes every gate from Liberty.
- D0's crossing targets leave its clock-alignment window far wider than
  B1's (116 ps late, 71 ps early, against 66.1 and 32.7), at the cost of
  hold buffers on the crossing paths; the chip needs no new alignment.
- The occupancy proof of D0 leaves the hub's `table_disable` input free in
  every cycle, as the released harness does, which covers more than the
  register can do.
- A top's power run of the check alone counts its partitions at nothing
  unless their figure is stated, so `make power-basis` states table 0's
  figure in the tops' copies of their configurations
  ([runs/power_study.rst](runs/power_study.rst)).
- [signoff/pending](signoff/pending) is empty.

## Releases

Each release record gives what the release closed, its build and its
sign-off lines:
[1.4](runs/release_1_4.rst) (C1 signed off),
[1.3](runs/release_1_3.rst) (C0 and C1's first attempts),
[1.2](runs/release_1_2.rst) (the 1,080 MHz grade),
[1.1](runs/release_1_1.rst) (B1) and
[1.0](runs/release_1_0.rst) (A0 and B0).
The power study, on which D0's targets rest, is
[runs/power_study.rst](runs/power_study.rst).

## Building and testing

The test command, which CI runs, is

    make ci

It runs, in two lanes side by side, `signoff run --only lock,design,bench`
on both levels, on B1, C1, D0's partition and the 1,080 MHz top (with
coverage on the top, B1, C1 and D0), the top's mutants, the partition's flow
through global placement with its floorplan and scan checks, the
equivalence check of that netlist against the RTL, and `signoff run --early`
on the partition, the top, B1, the grade's two synthesized levels, the three
C levels and D0's two synthesized levels, and ends with a line of passed and
failed steps and the time. On 4 cores, from a clean clone of commit
`8d7f1be` (CI=true, empty HOME), each step took:

| Lane 1 | Time | Lane 2 | Time |
|---|---|---|---|
| `mutants-top` | 381 s | `bench-b1` | 154 s |
| `bench-top` | 99 s | `bench-c1` | 198 s |
| `bench-table` | 60 s | `place-table` | 87 s |
| `bench-1080` | 74 s | `equiv-table` | 6 s |
| `early-table-1080-synth` | 39 s | `early-table`, `early-table-c0-synth` | 55 s, 40 s |
| `early-1080-synth` | 46 s | `early-top-synth`, `early-b1-synth` | 46 s, 42 s |
| | | `early-c0-synth`, `early-c1-synth` | 48 s, 44 s |
| | | `bench-d0`, `early-table-d0-synth`, `early-d0-synth` | 123 s, 33 s, 40 s |
| **Lane total** | **699 s** | **Lane total** | **916 s** |

The whole run took 916 s (15.3 minutes), within the 20-minute aim; D0's
mutants run in `make signoff` and `make release`, not in CI. The queue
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
| `make d0-src`, `make bench-d0`, `make formal-d0`, `make workload-d0` | the D0 copy of the sources, its bench, the occupancy proof and the sustained workload at `UQ_DEPTH` 24 and 40 |
| `make final-table-d0`, `make views-table-d0`, `make final-d0` | D0's partition to GDS with its spares and views, and D0's top from synthesis to GDS with its spares |
| `make check-window-d0-cts`, `make check-window-d0`, `make window-paths-d0`, `make enables-table-d0`, `make enables-d0` | D0's clock-alignment window on the clock-tree database and at the end, the paths behind its late side, and every gate's enable setup |
| `make power-table`, `make power-tables-d0`, `make power-split-d0` | power on the basis of B1, C1 and D0 side by side, D0's tables, and D0's split by unit beside B1's |
| `make own-checks` | the checks of targets that the sign-off command does not measure |

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, OpenSTA, Verilator 5, ImageMagick 7 for the pictures,
rumur for `make model`, tcllib for `make power-split`, and Python 3.11 or
later for the power basis check. Results go to `build/`.
