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

![Partition routed, run fe-20](runs/fold_engine_fe-20.png)

The picture shows the routed partition of run fe-20 (M2 to M6): the band
array's two traceback SRAMs at the top, the four accumulator SRAMs as two
facing pairs, and the template and pass buffer SRAMs near the band input.

## Targets and measured results

The following table gives the specification's targets against the figures
measured so far. The RTL is frozen at commit `a9d0d98`. The partition is
routed and has had its full sign-off run (SIGNOFF FAIL, misses listed in
`signoff/pending`). The top is placed on the routed partition's views and
has its clock tree (run top-20). Its global routing stage stopped in
legalization after repair, which the flow handles from commit `5e41b29`,
so the top of the frozen RTL is not routed yet. An earlier top (run top-8,
on the partition of run fe-9 at commit `bcea3ab`) routed to GDS with no
overflow or DRC, but missed setup by 1,067 ps, because hold buffers on the
long nets across the channel and partitions stand at the drivers.

| Target                          | Limit                        | Measured                                  | Run                | Commit  |
|---------------------------------|------------------------------|-------------------------------------------|--------------------|---------|
| Testbench against the model     | every run passes             | 11 of 11 runs pass                        | signoff bench      | a9d0d98 |
| Mutants caught, partition       | 26 of 30, 14 of 20 control   | 29 of 30, 17 of 20                        | fe-20 sign-off     | a9d0d98 |
| Mutants caught, top             | 26 of 30, 14 of 20 control   | 27 of 30, 19 of 20                        | signoff mutants    | a9d0d98 |
| Coverage, lines and branches    | at least 90% each            | 99.9% and 99.7%                           | signoff coverage   | a9d0d98 |
| Throughput, workload            | at most 2,100 cycles per kbase | 2,036                                   | bench `workload`   | a9d0d98 |
| Throughput, 400- and 2,000-base inserts | at most 2,100          | 2,004 and 2,114 (2,000-base missed)       | bench `inserts400`, `inserts2000` | a9d0d98 |
| Placed setup WNS at SS, partition | no worse than -45 ps       | -21.7 ps                                  | fe-20              | a9d0d98 |
| Placed setup WNS at SS, top     | no worse than -45 ps         | -41.8 ps                                  | top-20             | a9d0d98 |
| Routed setup at SS, partition   | 0 ps or better               | -1.5 ps on one endpoint (missed)          | fe-20 sign-off     | a9d0d98 |
| Routed hold at FF, partition    | 0 ps or better               | +4.5 ps                                   | fe-20 sign-off     | a9d0d98 |
| DRC, LVS, routing, partition    | clean                        | DRC and LVS pass, router 0 violations     | fe-20 sign-off     | a9d0d98 |
| Static IR drop, partition       | at most 1%                   | 0.97% (VDD), 0.87% (VSS)                  | fe-20 sign-off     | a9d0d98 |
| Static IR drop, top             | at most 2%                   | not run                                   | -                  | -       |
| Power, partition at TT          | -                            | 62.5 mW on the workload                   | fe-20 sign-off     | a9d0d98 |
| Partition starting utilization  | 54%                          | 53.7%, core side 170.10 um                | fe-20              | a9d0d98 |
| Outline                         | from 54% starting utilization | partition 172.26 um square, die 409.86 x 389.34 um | fe-20, top-20 | a9d0d98 |
| Cells, partition routed         | planned 48,000 (corrected)   | 51,293                                    | fe-20              | a9d0d98 |
| Cells, top's own placed         | planned 11,000               | 18,417                                    | top-20             | a9d0d98 |
| SRAMs                           | 34                           | 34                                        | fe-20, top-20      | a9d0d98 |
| SLVT share                      | at most 35% of cells         | 0.4% partition, 0.1% top                  | fe-20, top-20      | a9d0d98 |
| Plain channel                   | at most 12 um                | 10.8 um                                   | top-20             | a9d0d98 |
| No control output unknown after reset | four-state simulation  | pass                                      | `make four-state`  | a9d0d98 |

SRAM timing rests on the kit's typical-only views, so every slack that
touches an SRAM is an estimate. ASAP7 has no LVS deck, so LVS traced the
GDS's metal to the cells' pins and extracted no device.

## Status

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the review findings of the plan and of the specification.
- Reference model with its own tests, and generated test cases for every
  testbench run.
- Complete RTL of both levels at `BAND_W` 48, frozen at `a9d0d98`, with
  unit benches.
- Top-level testbench: all eleven runs pass against the model, mutants and
  coverage meet their bars at both levels, and the four-state simulation
  passes.
- Constraints by mode for both levels, partition port budgets measured on
  the placed top, and a Tcl flow that takes both levels from synthesis
  through routing, GDS and timing views, with scan chains stitched by
  location.
- Both levels placed within 45 ps of the period at SS (runs fe-20 and
  top-20).

Open:
- Partition sign-off (run fe-20): setup -1.5 ps on one endpoint, clock-pin
  slew 81.5 ps at TT on 15 pins (limit 60 ps), no buffer on `scan_out`,
  and the sign-off command's RTL comparison, which cannot match 63 band
  registers that synthesis named after the nets they drive. Each is in
  `signoff/pending`.
- Top: routing, GDS and its full sign-off run, the IR drop at the bumps,
  flat timing across both levels and the scan shift through the top's
  chains.
- Throughput with 2,000-base inserts: 2,114 cycles per kbase against 2,100.
- The ECO round on the routed databases.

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
