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

The design is not signed off: both levels pass the sign-off command, but
the top misses one target that the command does not measure (clock
insertion), and revision B0 is not built yet. The open items are listed
below and in [signoff/pending](signoff/pending).

## Targets and results

Figures come from the layouts of partition run E and top run 12 (the
commit "Top clock branches leave the trunk at each partition's channel"),
both from the frozen RTL `f8f6c3f`, and the sign-off runs recorded in
[runs/signoff_A0.rst](runs/signoff_A0.rst) and
[runs/signoff.csv](runs/signoff.csv); the records under [runs/](runs/) name
each run.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sign-off, partition `bpu_table` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/bpu_table.toml --record` |
| Sign-off, top `bpu` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run signoff/bpu.toml --record` |
| Clock | 960 MHz at SS, 0.63 V, 100 C | setup +36.0 ps (partition), +95.6 ps (top) | sign-off slack |
| Hold, fast corner | 0 ps or more | +15.4 ps (partition), +10.2 ps (top) | sign-off slack |
| Flat timing across the hierarchy | 0 ps or more | setup +27.3 ps, hold +10.3 ps | `make flat-timing` |
| Throughput | 1 block per cycle | 1.000 (also at `UQ_DEPTH` 24 and 40) | bench `workload` |
| Latency, request to registered result | 7 cycles at most | 6 | every bench run |
| Partition utilization | 52% | 51.3% | `make check-targets-table` |
| Channels between partitions | 12 um at most | 5.4 um | `make check-targets-top` |
| SLVT share | 35% at most | 4.3% (partition), 9.6% (top) | `make check-targets-*` |
| Static IR drop | 1% partition, 2% top | within 1% (partition), 1.33% VDD and 1.24% VSS (top) | sign-off ir |
| Port registers from the mean clock arrival | 52 ps | 6.9 ps (partition), 9.1 ps (top) | sign-off clocks |
| Clock insertion, slow corner | about 350 ps | 170 ps (partition), 354 ps (top) | **missed at the top** |
| B0 budgets on the A0 layout | 470 ps in, 520 ps out | +55.9 ps on the request inputs | `make b0-budgets` |
| Coverage | 90% of lines and branches | 99.37% and 98.77% | sign-off coverage |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | sign-off mutants |
| Cells | about 22,000 a partition, 15,000 top | 14,900 a partition, 9,449 top (synthesis) | see below |

The design came out smaller than estimated: with every unit at the
requirements' size and `UQ_DEPTH` at its largest accepted value, a
partition synthesizes to 14,900 cells and the hub to 9,449. The sign-off
counts 98,806 placed cells over both levels (`all_levels_cells`), against
the estimate of 147,000.
No logic was added to make up the size.

Both levels reach GDS, and `make signoff` rebuilds them from a clean
checkout with the same figures ([runs/make_signoff_clean.rst](runs/make_signoff_clean.rst)). The scan flush passes on every chain of both levels
(`make scan-flush-table scan-flush-top`), and the four-state reset check
finds no control output unknown (`make xcheck-rtl`). The RTL is frozen at
`f8f6c3f`; the specification gives the outlines derived at freeze.

## Open

- The top's clock insertion is 354 ps against about 350 ps.
- 48 distinct sets in one bank pair predict 0.953 blocks per cycle, and
  long loops with every slot a branch fall to 0.986 in the reference
  model's drain table.
- Two drawn mutants survive the bench.
- Revision B0 (the ECO) and the hand-off views of both revisions are not
  built yet.

Each of these stands in [signoff/pending](signoff/pending) with its figure.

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the own checks |
| `make own-checks` | the checks of targets that the sign-off command does not measure |

The project needs the installed `signoff` command (the sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Verilator 5, and rumur for `make model`. Results go to
`build/`.
