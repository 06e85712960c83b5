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

![Routed top level](runs/bpu.png)

Release 1.0 is commit `c35f040`. Both revisions are signed off: the
partition, the A0 top and the B0 top each give SIGNOFF PASS with
`signoff run ... --release`, B0 against its own budgets, and every own
check passes ([runs/release_1_0.rst](runs/release_1_0.rst)). A0 is the
layout of the RTL; B0 is an ECO of the routed A0 top that moves the update
bus to the south edge and takes the B0 budgets
([eco/README.rst](eco/README.rst)). `make handoff` writes the views of both
revisions, and their pin lists are in [handoff/](handoff/).

## Targets and results

Figures come from the build of release 1.0 (partition run G, top run 14,
B0 `top_B0`) and its records in [runs/](runs/) and
[runs/signoff.csv](runs/signoff.csv).

| Target | Required | A0 | B0 | Source |
|---|---|---|---|---|
| Sign-off, partition `bpu_table` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | as A0 (unchanged) | `signoff run signoff/bpu_table.toml --release` |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | `signoff run signoff/bpu.toml`, `signoff/bpu_b0.toml --release` |
| Clock | 960 MHz at SS, 0.63 V, 100 C | setup +48.5 ps (partition), +57.3 ps (top) | +47.1 ps (top) | sign-off slack |
| Hold, fast corner | 0 ps or more | +18.0 ps (partition), +10.9 ps (top) | +10.9 ps | sign-off slack |
| Request input budget | 400 ps A0, 470 ps B0 | met | met | sign-off port budgets |
| Prediction output budget | 420 ps A0, 520 ps B0 | met | met | sign-off port budgets |
| Update and redirect inputs | 440 ps | met | met | sign-off port budgets |
| Flat timing across the hierarchy | 0 ps or more | setup +50.7 ps, hold +11.1 ps | not run on the release build | `make flat-timing` |
| Throughput | 1 block per cycle | 1.000 (also at `UQ_DEPTH` 24 and 40) | same RTL | bench `workload` |
| Latency, request to registered result | 7 cycles at most | 6 | same RTL | every bench run |
| Partition utilization | 52% | 52.6% | unchanged | `make check-targets-table` |
| Channels between partitions | 12 um at most | 5.4 um | unchanged | `make check-targets-top` |
| SLVT share | 35% at most | 1.6% (partition), 3.7% (top) | 3.7% | `make check-targets-*` |
| Static IR drop | 1% partition, 2% top | within 1%, 1.33% VDD, 1.24% VSS | 1.33%, 1.24% | sign-off ir |
| Clock insertion, slow corner | about 350 ps | 301.0 ps mean (297.9 to 311.2) | clock tree identical | `make check-clocks-top`, `make eco-clocks` |
| ECO size | 3% top, 1% partition | | 1.97% top, 0% partition | `make eco-size` |
| B0 netlist equal to A0's | proved | | EQUIVALENT | `make equiv-b0` |
| Coverage | 90% of lines and branches | 99.72% and 99.30% | same RTL | sign-off coverage |
| Mutants | 85% and 70% | 29 of 30 (top), 26 of 30 (partition) | same RTL | sign-off mutants |
| Queue occupancy bound | no overflow | proved with `UQ_DEPTH + 4` credits | same RTL | `make formal` |
| Outline | 602.1 x 120.42 um, 85.32 x 89.64 um | held | held | sign-off goals |
| Cells | about 22,000 a partition, 15,000 top | 15,536 a partition, 10,774 hub (synthesis) | 14,341 placed at the top | see below |

The design came out smaller than estimated: with every unit at the
requirements' size and `UQ_DEPTH` at its largest accepted value, a
partition synthesizes to 15,536 cells and the hub to 10,774. No logic was
added to make up the size. The power figure (198.3 mW on the sustained
workload at the typical corner) rests on typical-only SRAM views and is an
estimate.

## Closed in release 1.0

- The update path's second review (findings 16 to 20 of
  [doc/design_review.rst](doc/design_review.rst)) changed the RTL after
  freeze, with the outlines kept; every case of the reference model's drain
  table predicts one block per cycle.
- The top's clock insertion (354 ps before) meets about 350 ps with SLVT
  trunk and tree buffers and pads trimmed on extracted arrivals
  ([runs/bpu_clock_insertion.rst](runs/bpu_clock_insertion.rst)).
- The router's crosstalk repair, which no limit asks for, is off; it had
  added 4,800 buffers at the top
  ([runs/bpu_repair_buffers.rst](runs/bpu_repair_buffers.rst)).
- B0 by ECO, reviewed (findings 21 to 27), with its sign-off, equivalence,
  clock comparison and size check
  ([runs/bpu_b0_eco.rst](runs/bpu_b0_eco.rst)).

## Open

- One drawn mutant survives at the top (a counter step inside the fill of
  table 2) and four in the partition's draw; the four lie in allocation and
  replacement logic that table 0, the instance the partition's bench
  mutates, never uses.
- Flat timing was run on A0 only, not on B0.
- In release 1.0's build, `b0-budgets` and `timing-b0` ran before the
  sign-off parasitics existed and failed for that reason; they were not run
  again.
- [signoff/pending](signoff/pending) is empty.

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench` on both levels (with
coverage on the top, since RTL freeze), the top's mutants, the
partition's flow through global placement with its floorplan and scan
checks, the equivalence check of that netlist against the RTL, and
`signoff run --early` on both levels, and ends with a line of passed and
failed steps. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every testbench run on the RTL against the reference model |
| `make bench-depth` | the sustained workload at `UQ_DEPTH` 24 and 40 |
| `make model` | the Murphi models of the messages and of the merge queue (outside CI) |
| `make place-table`, `make final-table` | the partition to placement, or to GDS |
| `make views-table` | the partition's abstract and timing views, one corner a session |
| `make final-top` | the top level to GDS |
| `make signoff` | both levels and B0 from a clean checkout to GDS, the sign-off command on each, the hand-off and the own checks |
| `make record`, `make release` | every level signed off with `--record` (rewrites `runs/signoff.csv`), or from a clean clone with `--release` and the own checks |
| `make flat-timing`, `make flat-timing-b0` | A0 or B0 timed flat with the partitions' netlists and parasitics, both modes and corners |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of A0 and B0, with the pin lists |
| `make eco-b0`, `make final-b0` | the B0 ECO on the routed A0 top, and its final steps |
| `make formal` | the proof of the update queue's occupancy bound |
| `make own-checks` | the checks of targets that the sign-off command does not measure |

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator 5, and rumur for `make model`. Results go to
`build/`.
