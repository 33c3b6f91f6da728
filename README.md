# Monsaraz-CCS circular-consensus read folder

`ccs_top` folds the polymerase reads of a long-read sequencer into
circular-consensus records. Reads arrive on a 64-bit link on the west edge,
a dispatcher hands each well to one of four hardened `fold_engine`
partitions, and each engine cuts its read at the hairpin adapters, aligns
every later pass to the well's first pass on a 48-cell adaptive banded
edit-distance array and accumulates a consensus for each template
position, four positions to a record. A
packer sends the consensus records east as 256-bit AXI4-Stream beats, and
the chip's 257-wire sensor-trace bus crosses the block through two register
stations. The block is built in ASAP7 at 1.1 GHz, with 34 SRAMs.

![Partition routed, run fe-24](runs/fold_engine_fe-24.png)

The picture shows the routed partition of run fe-24 (M2 to M6, as drawn
by `scripts/layout_picture.py`): the band array's two traceback
SRAMs and the four accumulator SRAMs in the north row, and the template
and pass buffer SRAMs near the band input.

## State

The RTL is frozen at commit `6d7fe2b`. It was first frozen at `a9d0d98`;
the second review of the plan then changed it (cases 2 to 5, and two
timing changes that followed), and the outline was derived again from
the new netlist: a partition of 174.96 um square (core side 172.80 um at
53.9% starting utilization) and a die of 415.26 x 394.74 um
(163,920 um2). Both levels are built by `make gds` from the committed
files, the partition through its repair round on the routed database
(run fe-24) and the top on the partition's views (run top-24). Neither
level is signed off: each full `signoff run` ends with misses, listed in
`signoff/pending` with their figures and causes. The figures below come
from the runs named, on the commits named; the documents and records in
`runs/` give the rest.

## Targets and measured results

The following table gives the specification's targets against the
measured figures.

| Target                          | Limit                          | Measured                                         | Run                       | Commit  |
|---------------------------------|--------------------------------|--------------------------------------------------|---------------------------|---------|
| Testbench against the model     | every run passes               | 12 of 12 runs pass at both levels                | fe-24 sign-off            | 9cfa0df |
| Mutants caught, partition       | 26 of 30, 14 of 20 control     | 29 of 30, 18 of 20                               | fe-24 sign-off            | 9cfa0df |
| Mutants caught, top             | 26 of 30, 14 of 20 control     | 28 of 30, 20 of 20                               | top-24 sign-off           | 47f1cce |
| Coverage, lines and branches    | at least 90% each              | 99.8% and 99.7%                                  | fe-24 sign-off            | 9cfa0df |
| Throughput, workload            | at most 2,100 cycles per kbase | 2,021                                            | bench `workload`          | 41d0748 |
| Throughput, workload on the partition's synthesized and final netlists | at most 2,100 | 2,021 in each of 8 gate-level runs | fe-24 sign-off | 9cfa0df |
| Throughput, 400- and 2,000-base inserts | at most 2,100          | 2,004 and 2,021                                  | bench `inserts400`, `inserts2000` | 41d0748 |
| Throughput, four equal wells ending together | at most 2,100     | 2,096                                            | bench `hazards`           | 41d0748 |
| Routed setup at SS, partition   | 0 ps or better                 | -12.6 ps on 5 endpoints (missed)                 | fe-24 sign-off            | 9cfa0df |
| Routed hold, partition          | 0 ps or better                 | -2.7 ps at FF on 7 endpoints (missed)            | fe-24 sign-off            | 9cfa0df |
| Port register skew, partition   | at most 45.45 ps               | 70.8 ps at SS on 44 of 578 (missed)              | fe-24 sign-off            | 9cfa0df |
| Routed setup and hold, top      | 0 ps or better                 | setup -12.7 ps (1 endpoint) and -25.9 ps at outputs (3), hold +0.3 ps (setup missed)                                       | top-24 sign-off           | 47f1cce |
| DRC, LVS, router, partition     | clean                          | DRC and LVS pass, router 0 violations            | fe-24 sign-off            | 9cfa0df |
| DRC, LVS, router, top           | clean                          | LVS passes, router 0 violations, DRC 9,027 markers at the grid vias on 336 of 1,680 windows (missed)                                         | top-24 sign-off           | 47f1cce |
| Static IR drop, partition       | at most 1%                     | 0.95%                                            | fe-24 sign-off            | 9cfa0df |
| Static IR drop, top             | at most 2%                     | 7.09% VSS, 6.29% VDD (missed)                                          | top-24 sign-off           | 47f1cce |
| Power, partition at TT          | -                              | 63.3 mW on the workload                          | fe-24 sign-off            | 9cfa0df |
| Power, block at TT              | -                              | 281.4 mW on the workload                                       | top-24 sign-off           | 47f1cce |
| Partition starting utilization  | 54%                            | 53.9%, core side 172.80 um                       | fe-24                     | a9b2d6b |
| Outline                         | from 54% starting utilization  | partition 174.96 um square, die 415.26 x 394.74 um | fe-24, top-24           | a9b2d6b |
| Cells, partition routed         | planned 48,000 (corrected)     | 58,708                                           | fe-24                     | a9b2d6b |
| SRAMs                           | 34                             | 34                                               | fe-24, top-24             | a9b2d6b |
| SLVT share                      | at most 35% of cells           | 0.7% partition, 2.3% top, 0.8% block                                           | checks on fe-24, top-24   | 24d7b34 |
| Plain channel                   | at most 12 um                  | 10.82 um                                        | checks on top-24          | 24d7b34 |
| aclk to clk skew at crossings   | at most 45 ps                  | 17.9 ps at SS                                           | checks on top-24          | 24d7b34 |
| Trace bus latency               | exactly two cycles             | two cycles on all 257 bits; the check fails bit 197, which also reaches a scan output (listed)                                          | checks on top-24          | 24d7b34 |
| Scan shift through every chain  | every chain shifts             | 4 partition and 19 top chains pass                                           | checks on fe-24, top-24   | 24d7b34 |
| Flat timing across both levels  | 0 ps or better                 | -68.1 ps setup at SS (missed), hold at FF +0.1 ps                                           | checks on fe-24, top-24   | 24d7b34 |
| No control output unknown after reset | four-state simulation    | pass                                             | `make four-state` in CI   | 9ce9429 |

SRAM timing rests on the kit's typical-only views, so every slack that
touches an SRAM is an estimate. ASAP7 has no LVS deck, so LVS traced the
GDS's metal to the cells' pins and extracted no device.

## Status

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the findings of both reviews of the plan. Of the six
  cases of the second review, cases 2 to 5 were fixed in the RTL after
  the first freeze and cases 1 and 6 were already handled; the late
  change's gate itself (case 2) is part of the late change and is not
  built.
- Reference model with its own tests, and generated test cases for every
  testbench run.
- Complete RTL of both levels at `BAND_W` 48, frozen at `6d7fe2b`, with
  unit benches.
- Top-level testbench: all twelve runs pass against the model and hold
  the throughput figures to 2,100 cycles per kbase; mutants and coverage
  meet their bars at both levels, and the four-state simulation passes.
- Constraints by mode for both levels and a Tcl flow that takes both
  levels from synthesis through routing, a repair round on the routed
  database, GDS and timing views, with scan chains stitched by location.
- Both levels routed to GDS with no router violation, and the full
  sign-off run of each recorded (runs fe-24 and top-24).

Open (each in `signoff/pending` or listed here):
- Partition, run fe-24: setup -12.6 ps and hold -2.7 ps at the beat
  queue, and 44 port registers up to 70.8 ps from the mean arrival. All
  three follow from the beat queue's clock gates, whose enables come from
  `beat_valid`; a registered gate enable would settle them, an RTL
  change after the freeze that was not made.
- Top, run top-24: setup -12.7 ps at a trace station's clock gate and
  -25.9 ps at three scan outputs; 55 port registers up to 54.8 ps from
  the mean arrival; 197 pins over the slew limit on unbuffered long nets,
  which also make flat timing miss by 68.1 ps at SS; a static drop of
  7.1% against 2%; 9,027 DRC markers where the top's grid vias meet the
  partitions' pins; every gate-level run stopped at 0 ns by a partition
  assertion that is checked before the first reset. The levels check
  stays open while the partition's run is OPEN.
- The own trace latency check fails on bit 197, which reaches a scan
  output beside its trace output.
- The partition's port budgets were measured on earlier placed tops.
  Flat timing across both levels stands in for a check of the two
  levels' budgets against each other.
- The late change (specification section 8) is not built.

## Repository

| Path              | Contents                                                              |
|-------------------|-----------------------------------------------------------------------|
| `doc/`            | Specification, interfaces, integration notes, floorplan, design review |
| `rtl/`            | SystemVerilog: `top/`, `engine/`, `common/` wrappers, `macros/` models  |
| `model/`          | Reference model, its tests and the test case generator                |
| `tb/`             | Top-level testbench                                                   |
| `tests/cases/`    | Generated test cases (stimulus and expected packets)                  |
| `tests/unit/`     | Unit benches                                                          |
| `constraints/`    | SDC by level and mode                                                 |
| `flow/`           | Tcl flow library and per-block setup, floorplan, power and clock files |
| `signoff/`        | Sign-off configurations, the locked limits and the open items         |
| `designs/`        | Design descriptions, written by `scripts/designs.py`                  |
| `runs/`           | Run table, run records and layout pictures                            |

## Tools

The project needs the machine's EDA tools: Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, and
the sign-off command `signoff`, which is the project's sign-off. Only
`SIGNOFF PASS` from that command is signed off.

## Use

    make test                # the checks that CI runs
    make model               # the reference model's own tests
    make cases               # regenerate tests/cases from the model
    make four-state          # four-state simulation of the top after reset
    make coverage            # the sign-off command's coverage check at both levels
    make gds                 # both levels from synthesis to GDS and timing views
    make checks              # scan shift, flat timing and target checks on the final databases
