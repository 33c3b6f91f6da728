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

![Top routed, run top-26](runs/ccs_top_top-26.png)

The picture shows the routed top of run top-26 (M1 to M7, as drawn by
`scripts/layout_picture.py`): the four partitions in two rows around the
spine, the channel between the west and east columns with the north pins
at its top, and the packer SRAMs in the east column.

## State

The RTL was frozen at commit `6d7fe2b`. After the freeze, the changes
that sign-off lines call for were made at `4e10b62`: the beat queue's
port stage and trace station 1 load on the ungated clock, so that no
clock gate takes its enable from a port, and the RTL's assertions are
checked from the end of the first reset. The outline stays at a
partition of 174.96 um square and a die of 415.26 x 394.74 um, which the
locked limits now hold as goals.

The top was given a new floorplan and grid for closure (*floorplan and
clocking*, section 7): the 149 north pins over the channel's north end,
the channel open to port buffers and repeaters, slew repair on the global
routes, and M7 straps over the partitions joined to their M6 pins through
V6 arrays, with M8 and M9 at 2.0 um on a 10.8 um pitch. The partition's
port registers get clock buffers of their own near the mean arrival.

Both levels are built by `make gds` from the committed files: the
partition as run fe-26 (commit `7c3ee65`) and the top on its views as run
top-26 (commit `7ddc726`). Neither level is signed off. The figures below
come from the runs named, on the commits named; the records in `runs/`
give the rest.

## Targets and measured results

The following table gives the specification's targets against the
measured figures.

| Target                          | Limit                          | Measured                                         | Run                       | Commit  |
|---------------------------------|--------------------------------|--------------------------------------------------|---------------------------|---------|
| Testbench against the model     | every run passes               | 12 of 12 runs pass at both levels                | fe-26, top-26 sign-off    | 7ddc726 |
| Mutants caught, partition       | 26 of 30, 14 of 20 control     | passes (survivors listed in the record)          | fe-26 sign-off            | 7ddc726 |
| Coverage, lines and branches    | at least 90% each              | passes at both levels                            | fe-26, top-26 sign-off    | 7ddc726 |
| Throughput, workload            | at most 2,100 cycles per kbase | 2,021 (RTL and the partition's 24 gate-level runs) | fe-26 sign-off          | 7ddc726 |
| Throughput, four equal wells ending together | at most 2,100     | 2,096                                            | fe-26 sign-off            | 7ddc726 |
| Throughput, drain               | -                              | 2,345                                            | fe-26 sign-off            | 7ddc726 |
| Routed setup at SS, partition   | 0 ps or better                 | -32.6 ps on 77 endpoints at the beat queue's port stage (missed) | fe-26 sign-off | 7ddc726 |
| Routed hold, partition          | 0 ps or better                 | +8.9 ps at FF                                    | fe-26 sign-off            | 7ddc726 |
| Port register skew, partition   | at most 45.45 ps               | 78.4 ps at SS, 60 of 387 (missed)                | fe-26 sign-off            | 7ddc726 |
| RTL register check, partition   | every register as the RTL      | 2 of 8,216 differ (missed)                       | fe-26 sign-off            | 7ddc726 |
| DRC, LVS, router, partition     | clean                          | pass, router 0 violations                        | fe-26 sign-off            | 7ddc726 |
| Static IR drop, partition       | at most 1%                     | 0.71%                                            | fe-26 sign-off            | 7ddc726 |
| Power, partition at TT          | -                              | 64.3 mW on the workload                          | fe-26 sign-off            | 7ddc726 |
| Cells, partition routed         | planned 48,000 (corrected)     | 62,217 placed and routed, 52,953 synthesized     | fe-26                     | 7c3ee65 |
| Routed setup and hold, top (flow) | 0 ps or better               | 0.0 ps setup, 0.0 ps hold, router 0 violations   | top-26                    | 7ddc726 |
| Top sign-off                    | SIGNOFF PASS                   | SIGNOFF FAIL, 24 checks pass: setup +7.2 ps, hold +1.8 ps, port skew 31.1 ps, DRC, LVS, drop 1.20% pass; gate-level runs stop on a partition assertion, 61 pins over the slew limit, levels open | top-26 sign-off | 7ddc726 |
| DRC at the top                  | clean                          | no judged marker on 336 of 1,680 windows (was 9,027 in top-24) | top-25 partial sign-off | 8127c97 |
| Outline                         | 174.96 um partition, 415.26 x 394.74 um die | as locked                           | fe-26, top-26             | 7ddc726 |
| SRAMs                           | 34                             | 34                                               | fe-26, top-26             | 7ddc726 |
| Trace bus latency               | exactly two cycles             | 257 of 257 bits at two cycles, scan ports left out | own check on top-24     | 8db736b |
| No control output unknown after reset | four-state simulation    | pass                                             | `make four-state` in CI   | 7ddc726 |

SRAM timing rests on the kit's typical-only views, so every slack that
touches an SRAM is an estimate. ASAP7 has no LVS deck, so LVS traced the
GDS's metal to the cells' pins and extracted no device.

## Status

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the findings of both reviews of the plan and of the
  review of the closure plan (C1 to C10).
- Reference model with its own tests, and generated test cases for every
  testbench run.
- Complete RTL of both levels at `BAND_W` 48, with unit benches, and the
  changes after the freeze that sign-off lines called for.
- Top-level testbench: all twelve runs pass against the model and hold
  the throughput figures to 2,100 cycles per kbase; mutants and coverage
  meet their bars, and the four-state simulation passes.
- Constraints by mode for both levels and a Tcl flow that takes both
  levels from synthesis through routing, a repair round on the routed
  database, GDS and timing views, with scan chains stitched by location.
- The top's closure floorplan and grid (north pins over the channel,
  repeaters, the partitions' M7 and M8 straps), with no judged DRC marker
  on the sampled windows (run top-25).
- The partition's hold, drop (0.71%), DRC, LVS, electrical and
  gate-level runs pass in its sign-off run (fe-26).
- The own trace latency check follows the functional path only.

Open (each in `signoff/pending` or listed here):
- Partition, run fe-26: setup -32.6 ps at the beat queue's port stage,
  60 port registers up to 78.4 ps from the mean arrival (adapter
  matcher), and 2 registers of the adapter matcher whose next states
  differ from the RTL.
- Top, run top-26: every gate-level run of the top stops on the partition's assertion that its band state copies agree (after the first reset, under random start values), so the top's cycles per kbase on its netlists are not measured; 61 pins over the slew limit at SS (worst 566 ps, output port buffers; 197 in top-24); the power figure of 30.9 mW comes from that run's stopped activity and seems to leave the partitions out, so the drop of 1.20% that passes rests on it and is not taken as closed; flat timing -22.4 ps at SS with 5 port budget groups over the partition's; levels open while the partition fails. The own drop check (`make ir-top`) was not run on top-26.
- The partition's port budgets were measured on the final databases of
  fe-24 and top-24 by the flat timing check (9 groups over); they are to
  be measured again on fe-26 and top-26 and the partition closed to them.
- The late change (specification section 8): its RTL patch, cases and
  documents exist in `eco/` (`make eco-rtl`, `make eco-tb`, `make
  eco-cases`); the physical ECO, its sign-off configurations and the
  hand-off views of the ECO level are not built.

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
    make checks              # scan shift, flat timing, targets and the top's own drop check on the final databases
    make checks-bad          # the own checks on their bad inputs, each of which must fail
    make views               # hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)
    make pin-order           # pin order of both levels from their final databases
    make unit-area           # cells and area by unit from the synthesized netlists
    make pictures            # placed and routed layout pictures
    make eco-rtl eco-tb      # patched copies of the RTL and testbench for the late change
