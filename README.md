# Monsaraz-CCS circular-consensus read folder

`ccs_top` folds the polymerase reads of a long-read sequencer into
circular-consensus records. Reads arrive on a 64-bit link on the west edge,
a dispatcher hands each well to one of four hardened `fold_engine`
partitions, and each engine cuts its read at the hairpin adapters, aligns
every later pass to the well's first pass on a 48-cell adaptive banded
edit-distance array and accumulates one record per template position. A
packer sends the consensus records east as 256-bit AXI4-Stream beats, and
the chip's 257-wire sensor-trace bus crosses the block through two register
stations. The block is built in ASAP7 at 1.1 GHz, with 34 SRAMs.

![Top level placed, run top-5](runs/ccs_top_place.png)

The picture shows the top of run top-5: the four partitions (blue) in two
rows around the spine, and the packer's two SRAMs (green) in the east column.

## Targets and measured results

The following table gives the specification's targets against the figures
measured so far. No level is routed or signed off yet.

| Target                          | Limit                        | Measured                                  | Run                | Commit  |
|---------------------------------|------------------------------|-------------------------------------------|--------------------|---------|
| Testbench against the model     | every run passes             | 10 of 10 runs pass                        | signoff bench      | ce2742c |
| Mutants caught                  | 26 of 30, 14 of 20 control   | met at both levels (27 of 30, 18 of 20 at the top) | signoff mutants | 82dd987 |
| Throughput, workload            | at most 2,100 cycles per kbase | 2,364 (missed)                          | bench `workload`   | 2932471 |
| Throughput, 400- and 2,000-base inserts | at most 2,100          | 2,148 and 2,733 (missed)                  | bench `inserts400`, `inserts2000` | 2932471 |
| Placed setup WNS at SS, partition | no worse than -45 ps       | -412.1 ps, -94.7 ps inside the partition (missed) | fe-4         | e3a185f |
| Placed setup WNS at SS, top     | no worse than -45 ps         | -553.8 ps, -77.6 ps outside scan (missed) | top-5              | e3a185f |
| Partition starting utilization  | 54%                          | 53.7%, core side 167.94 um                | fe-4               | e3a185f |
| Cells as placed, partition      | plan 21,000                  | 44,236 (planned size corrected, specification 1.2) | fe-4        | e3a185f |
| Cells as placed, top's own      | plan 11,000                  | 19,133                                    | top-5              | e3a185f |
| SRAMs                           | 34                           | 34                                        | fe-4, top-5        | e3a185f |
| SLVT share                      | at most 35% of cells         | 0%                                        | fe-4               | e3a185f |
| Plain channel                   | at most 12 um                | 10.8 um                                   | top-3              | c835ca1 |
| Static IR drop                  | 2% top, 1% partition         | not run                                   | -                  | -       |
| Hold at FF, DRC, LVS, routing   | clean                        | not run                                   | -                  | -       |

The placed figures come from runs on RTL commit e3a185f, with ideal
clocks. SRAM timing rests on the kit's typical-only views, so every slack
is an estimate.

## Status

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the review findings of the plan and of the specification.
- Reference model with its own tests, and generated test cases for every
  testbench run.
- Complete RTL of both levels at `BAND_W` 48, with unit benches.
- Top-level testbench: all ten runs pass against the model, and mutants
  meet their bars at both levels.
- Constraints by mode for both levels, partition port budgets measured on
  the placed top, and a Tcl flow that places both levels on their designed
  floorplans with scan chains stitched by location.

Open:
- Placed timing: inside the partition the worst path misses by 95 ps (the
  accumulator's merge into its open word, its head register into the SRAM
  inputs), and the top misses by 78 ps outside scan (`rst_n` to station
  2's clock gate, the packer's queue word). The scan routes between the
  north pins and the partitions are unbuffered and miss by up to 554 ps.
- Throughput: 2,364 cycles per kbase against 2,100 (listed in
  `signoff/pending`).
- Clock trees, routing, GDS, sign-off runs, power and IR drop, flat timing,
  the scan shift simulation and the late change.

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
    make place-fold_engine   # partition through detailed placement
    make place-ccs_top       # top through detailed placement
