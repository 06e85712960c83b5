# Quarteira-BPU

Quarteira-BPU is the conditional-branch direction predictor of a server core's
front end. Each cycle it takes one 32-byte fetch block and predicts all eight
branch slots from six history tables, keeps the speculative global history,
restores it on a redirect, and trains the tables from retired blocks in
program order. It is built in ASAP7 at 960 MHz as a top level (`bpu`) that
holds six copies of a hardened table partition (`bpu_table`), four checkpoint
macros and the hub logic. See the [specification](doc/specification.rst), the
[interface](doc/interface.rst) and the [integration notes](doc/integration.rst).

A0 is the layout of the frozen RTL, B0 an ECO of it with the B0 port budgets
and the update bus on the south edge, and B1 a functional ECO that adds a
disable bit for each tagged table ([eco/README.rst](eco/README.rst)). The
1,080 MHz grade is B1 built again from synthesis at that clock. C0 adds spare
cells to both levels of B1, and C1 is a metal-only fix on C0. D0 is C1 with
clock gates on the registers that hold, built again from synthesis on B1's
outline, pins and bumps, with a partition on an outline of its own.

<img src="runs/bpu_d0.png" width="480" alt="Routed top of D0, run top_D0_7">

## Targets and results

The top columns are runs `top_14` (A0), `top_B0`, `top_B1`, `top_1080_3` (the
grade), `top_C0_B`, `top_C1_5` and `top_D0_7`. The partition columns are runs G
(`bpu_table`, under A0, B0 and B1), 1080_B, C0_B (under C0 and C1) and D0_2.
Every figure is that of the level's release record, but D0's come from its
record run after release 1.5 ([runs/bpu_d0.rst](runs/bpu_d0.rst)). A dash marks a target that does not apply to the level.

| Figure (check) | Required | A0 | B0 | B1 | 1080 | C0 | C1 | D0 | G | 1080_B | C0_B | D0_2 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Sign-off, checks passed | SIGNOFF PASS | PASS 31 | PASS 31 | PASS 32 | PASS 32 | PASS 32 | PASS 32 | PASS 31 | PASS 29 | PASS 29 | PASS 30 | PASS 28 |
| Setup SS / hold FF, ps (sign-off) | 0 or more | +57.3/+10.9 | +47.1/+10.9 | +46.7/+10.9 | +87.5/+10.7 | +47.0/+9.7 | +17.2/+9.7 | +62.6/+10.6 | +48.5/+18.0 | +38.1/+18.4 | +48.3/+18.0 | +50.5/+16.2 |
| Port budgets (sign-off) | request 400/470 ps, prediction 420/520 ps (A0/later), update 440 ps | met | met | met | met | met | met | met | - | - | - | - |
| Flat timing, ps (`flat-timing*`) | 0 or more | +50.7/+11.1 | +46.4/+11.1 | +46.2/+11.1 | +44.4/+11.0 | +47.5/+9.5 | +5.3/+9.5 | +42.1/+10.6 | - | - | - | - |
| Alignment window, ps (`check-window*`) | contains B1's | - | - | 66.1/32.7 | 68.1/41.7 | 66.1/32.7 | 66.2/32.7 | 118.2/64.3 | - | - | - | - |
| Clock insertion, ps (`check-clocks*`) | about 350 | 301.0 | not measured | 301.8 | 291.4 | 303.4 | 303.6 | 302.5 | 127.0 | 126.4 | 127.1 | 132.4 |
| Blocks per cycle (bench) | 1 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 |
| Latency, cycles (bench) | 7 at most | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 | 6 |
| Utilization (`check-targets*`) | 52% | - | - | - | - | - | - | - | 52.6% | 52.6% | 53.7% | 51.7% |
| Channels, um (`check-targets*`) | 12 at most | 5.4 | 5.4 | 5.4 | 5.4 | 5.4 | 5.4 | 5.24-5.67 | - | - | - | - |
| SLVT share (`check-targets*`) | 35% at most | 3.7% | 3.7% | 3.6% | 5.0% | 3.5% | 3.5% | 1.4% (193 of 14,116) | 1.6% | 4.2% | 1.5% | 5.3% |
| Static IR drop (sign-off) | 2% top, 1% partition | 1.33% | 1.33% | 1.35% | 1.52% | 1.35% | 1.35% | 1.34% | 0.31% | 0.32% | 0.33% | 0.28% |
| ECO changes (`eco-size`, ECO log) | B0 3% top, 1% partition; B1 1% | - | 1.97% | 0.71% | - | none moved | none added or moved | - | 0% | - | none moved | - |
| Spares (`check-spares*`) | 3% of cells at most | - | - | - | - | 420, 2.93% | 54 taken | 406, 2.96% | - | - | 420, 2.45% | 364, 2.95% |
| Coverage, lines/branches (sign-off) | 90% | 99.72/99.30 | as A0 | 99.72/99.65 | 99.72/99.65 | as B1 | 99.72/99.65 | 99.72/99.65 | pass | 100/100 | pass | 100/100 |
| Mutants, all and control (sign-off) | 85%, 70% | 29/30 | as A0 | 30/30, 20/20 | 30/30, 20/20 | 30/30 | 30/30, 20/20 | 30/30, 20/20 | 26/30, 20/20 | 26/30 | 26/30, 20/20 (table 1) | 27/30, 20/20 |
| Queue bound (`formal`, `formal-d0`) | no overflow | - | - | - | - | - | - | - | proved | as G | as G | proved at depths 24 and 40 |
| Outline, um (sign-off) | fixed at RTL freeze | 602.1 x 120.42 | held | held | held | held | held | held | 85.32 x 89.64 | held | held | 79.434 x 89.64 |
| Power on the basis, mW (`power-table`) | D0: 180.0 top, 21.5 partition | not measured | not measured | 198.339 | not measured | not measured | 198.659 | 178.200 | 24.591 | not measured | 24.635 | 21.329 |
| Cells at synthesis | about 15,000 top, 22,000 partition | 10,774 | 10,774 | 10,818 | 10,786 | 10,818 | 10,910 | 10,085 | 15,536 | 15,487 | 15,536 | 11,117 |

Clock insertion is the own clocks check's mean late arrival at the slow
corner, with the constraints' derates, over every standard-cell register of
the level (at the top, of both clocks). The sign-off's mean over the `clk`
registers reads 289.2 ps for `top_D0_7` and 124.5 ps for D0_2. B0 has no
clocks check of its own, since `make eco-clocks` finds its clock tree equal to
A0's. The G and C0_B power is
table 0's under the B1 and C1 benches. The SRAMs have typical views only, so
every power figure is an estimate. The bench keeps one block per cycle with
tables disabled from B1 on, and at `UQ_DEPTH` 24 and 40 (`bench-depth`,
`workload-d0`). Every netlist is proved equal to its RTL by the sign-off, and
B0's also to A0's netlists (`make equiv-b0`). The design came out smaller than
estimated; no logic was added to make up the size.

## Open

- D0's crossing targets leave its clock-alignment window far wider than B1's,
  118.2 ps late and 64.3 ps early at the end of `top_D0_7`, at the cost of
  hold buffers on the crossing paths.
- A0 to C1 keep both AXI response valids high for two `axi_clk` cycles of a
  register-interface reset, and `req_ready` and `upd_ready` high in the first
  cycle of a core reset. D0's timing model has up to 38.1 ps less hold
  slack at `scan_en` in shift than its layout (judged one-sided).
- The clock tree step sizes D0's gates (`ICGx1` to `ICGx8DC` in D0_2), and the
  locked bench models only `ICGx4_ASAP7_75t_R`. The scan flush and four-state
  run wrap that model for the other gates, and the sign-off's gate simulation
  reads every gate from Liberty.
- Run G's draw leaves four mutant survivors, C0_B's draw in table 1 the same
  four, and D0_2's three of them. They need two operations on one entry in
  states that the locked bench does not make. One survives at the A0 top (a
  counter step in table 2's fill). The B1 and grade draws catch all 30, but
  none fell in B1's logic, so the two planted faults of its masks stand in.
- The B1 bench does not check that a disabled table's parity errors still
  count in `PERRn`, and checks its credit return only through `upd_ready`.
- The bench's model collects dirty registers of lower tables too
  ([runs/bench_clear_dirty.rst](runs/bench_clear_dirty.rst)).
- Findings 29 (a slot that would allocate in a disabled table allocates
  nowhere), 39 (the grade's flat timing at the ports) and 68 (C1's wires move
  five crossing registers by up to 0.173 ps at the slow corner) stand as the
  design review keeps them.
- [signoff/pending](signoff/pending) is empty.

## Releases

The release records:
[1.0](runs/release_1_0.rst) (A0 and B0, commit `c35f040`),
[1.1](runs/release_1_1.rst) (B1, `3fb6427`),
[1.2](runs/release_1_2.rst) (the 1,080 MHz grade, `22e38e3`),
[1.3](runs/release_1_3.rst) (C0, `600da01`),
[1.4](runs/release_1_4.rst) (C1, `faa5194`) and
[1.5](runs/release_1_5.rst) (D0, `b214b97`). `make check-released` holds
them to checksums.

Release 1.5 holds D0 as runs D0_2 and `top_D0_5`. D0 changed after it, from
`6032a1a` (response valids, shift constraints, planted faults, readys in a
core reset, the hub's spare cover), and is laid out as `top_D0_7` on D0_2 and
signed off by `make record`. That D0 is in
no release; `make check-released` holds release 1.5's D0 items in commit
`b214b97`. D0's power targets rest on
[runs/power_study.rst](runs/power_study.rst).

## Building and testing

The test command is `make ci`. CI runs it through `.ci/run`, which first makes
a home folder when `HOME` is empty or missing and installs make, python3,
rsync and z3. `make ci` runs 20 steps in two lanes: the bench
steps of the sign-off on six levels, the top's mutants, the released and the
D0 partitions through placement with their floorplan and scan checks and
early sign-off runs on the placed DEF, the equivalence of both placed netlists
with their RTL, and early sign-off runs on eight synthesized netlists. The last
line counts passed and failed steps: 20 passed in 959 s on 4 cores, from a
clean clone of `66fb468`.

The sign-off is the machine's `signoff` command, configured in `signoff/` for
each level, and a level is signed off only at SIGNOFF PASS. `make signoff`
builds every level from a clean checkout to GDS, runs the command on each and
every own check, in lanes: the levels are built and signed off one at a time,
and the own checks, power runs and proofs run beside them. `make release` does the same with `--release`, from a
clean clone into an empty build folder. `make record` builds and signs off the
levels, those that no release holds with `--record`, which rewrites their rows
of `runs/signoff.csv`, and then runs `make check-released`. `make handoff`
writes the GDS, LEF, Liberty, netlist, SPEF, SDC and pin list of every
revision. Every target is listed in
[doc/make_targets.rst](doc/make_targets.rst).

The project needs the `signoff` command, the tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, OpenSTA, Verilator 5, ImageMagick 7 for the pictures,
rumur for `make model`, tcllib for `make power-split`, and Python 3.11 or
later for the power basis check. Results go to `build/`.
