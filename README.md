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

![Top routed, run top-37](runs/ccs_top_top-37.png)

The picture shows the routed top of run top-37 (M1 to M7, as drawn by
`scripts/layout_picture.py`): the four partitions in two rows around the
spine, the channel between the west and east columns with the north pins
at its top, and the packer SRAMs in the east column.

## State

The RTL was frozen at commit `6d7fe2b`. After the freeze, the changes
that sign-off lines call for were made at `4e10b62` (the beat queue's port
stage and trace station 1 on the ungated clock, assertions checked from
the end of the first reset) and at `acf3b01` (the adapter matcher's last
match row a constant, the band's upper shift copies loaded from the lower
half's decision at a seed). The outline stays at a partition of 174.96 um
square and a die of 415.26 x 394.74 um, which the locked limits hold as
goals.

The top has the closure floorplan and grid of *floorplan and clocking*,
section 7: the 149 north pins over the channel's north end, port buffers
and repeaters in the channel, slew repair on the global routes and on the
extracted wires, and M7 straps over the partitions joined to their M6
pins. Every stage from the tree on reads the parasitics before the
constraints, so the port budgets count from the mean clock arrival of the
wires at hand, and the repair round on the routed partition mends the
port registers, setup and hold endpoints that the flow leaves (section
7.5).

Both levels are built by `make gds` from the committed files. The
partition of record is run fe-31 (flow of commit `1ee170f`, sign-off files
of `7d93351`), which sign-off passes: `SIGNOFF PASS fold_engine`, 28
checks. The top of record is run top-37 (repair round of commit
`5198163`, every earlier stage as in run top-31 of commit `3395b00`, on
fe-31's views). Its full sign-off leaves one item open, the drop check,
which is a tool item (sign-off feeds each partition's current at 16
points, see Status), so the top's verdict is OPEN and not PASS: the top is
not signed off. The figures below come from the runs named, on the commits
named, and the records in `runs/` give the rest.

The late change of specification section 8 (the edit-distance limit) is
built as an ECO on the frozen final databases (`make eco`). On the
partition it signs off: run eco-4 (flow of commit `08573ae`, made again
byte for byte by the flow of this commit) adds 290 cells to fe-31's final
database, removes 11, moves none and routes 381 nets, and
`SIGNOFF PASS fold_engine_eco` with 28 checks, pins, pin order, outline
and placement held to fe-31's; with the stronger ECO bench it passes
again (record eco-5). On the top, run eco-6 adds 137 cells to top-37's
final database (the 16 limit registers, one `AO21` ahead of each upper
read data register, and repair buffers), removes the 64 tie cells of the
partitions' `cfg_spare` pins, moves none and routes 186 nets with no
router marker, at +9.9 ps setup and +5.8 ps hold (record eco-6). Its sign-off (`signoff/ccs_top_eco.toml`) passes 28 checks, among them equivalence with the patched RTL's synthesis, pins, pin order, outline and placement against top-37, setup +9.5 ps and hold +5.5 ps, the gate-level runs, DRC on the sampled windows, LVS and levels, and fails only the drop check at the frozen top's own 2.81% and 2.88%, open as the same tool item (`ccs_top_eco:ir:drop/*`): `SIGNOFF OPEN ccs_top_eco`, 29 checks passed, so the top's late change is not signed off. The
hand-off views of the late change and release 1.0 do not exist yet.

The inputs' hold budgets of the partition come from the flat timing at FF
of runs fe-28 and top-28 (*floorplan and clocking*, section 5.1), and the
flat check fails where a budget exceeds the measured arrival.

## Targets and measured results

The following table gives the specification's targets against the
measured figures.

| Target                          | Limit                          | Measured                                         | Run                       | Commit  |
|---------------------------------|--------------------------------|--------------------------------------------------|---------------------------|---------|
| Testbench against the model     | every run passes               | 15 of 15 and 16 of 16 items at the two levels    | fe-31, top-37 sign-off    | 5198163 |
| Mutants caught                  | 26 of 30, 14 of 20 control     | passes at both levels (survivors in the logs)    | function runs at acf3b01  | acf3b01 |
| Coverage, lines and branches    | at least 90% each              | 99.9% and 99.7% (partition), passes at the top   | fe-28 sign-off            | acf3b01 |
| Throughput, workload            | at most 2,100 cycles per kbase | 2,021 (RTL, partition and top gate-level runs)   | fe-31, top-37 sign-off    | 5198163 |
| Throughput, four equal wells ending together | at most 2,100     | 2,096                                            | fe-28 sign-off            | acf3b01 |
| Throughput, drain               | -                              | 2,345                                            | fe-28 sign-off            | acf3b01 |
| Routed setup at SS, partition   | 0 ps or better                 | +6.1 ps (-13.7 ps in fe-28)                      | fe-31 sign-off            | 7d93351 |
| Routed hold, partition          | 0 ps or better                 | +7.1 ps, worst mode (-5.4 ps at FF in fe-28)     | fe-31 sign-off            | 7d93351 |
| Port register skew, partition   | at most 45.45 ps               | 44.8 ps, 389 port registers                      | fe-31 sign-off            | 7d93351 |
| RTL register check, partition   | every register as the RTL      | passes                                           | fe-31 sign-off            | 7d93351 |
| DRC, LVS, router, partition     | clean                          | pass, no judged DRC marker on 65 of 324 windows, router 0 violations | fe-31 sign-off            | 7d93351 |
| Static IR drop, partition       | at most 1%                     | 0.71%                                            | fe-31 sign-off            | 7d93351 |
| Power, partition at TT          | -                              | 64.2 mW on the workload                          | fe-31 sign-off            | 7d93351 |
| Cells, partition routed         | planned 48,000 (corrected)     | 60,626 placed and routed, 53,056 synthesized     | fe-31                     | 1ee170f |
| Cells, block at all levels      | about 95,000 (requirements), corrected in specification section 1.2.1 | 208,123 logic cells: four partitions at 49,187 and the top's 11,375 | top-37 sign-off | 5198163 |
| Routed setup and hold, top      | 0 ps or better                 | +9.5 ps setup, +5.5 ps hold                     | top-37 sign-off           | 5198163 |
| Port register skew, top         | at most 45.45 ps               | 43.1 ps                                          | top-37 sign-off           | 5198163 |
| Slew, top                       | at most 320 ps                 | passes at every corner and mode (2 pins over in top-36 and top-35, 19 in top-28) | top-37 sign-off | 5198163 |
| Gate-level runs, top            | every run passes               | 24 of 24                                         | top-37 sign-off           | 5198163 |
| Static IR drop, top             | at most 2% (3% shared out)     | 2.88% by sign-off with each partition at 16 points (open as a tool item, tried again in top-33 to top-37); 1.38% VSS and 1.02% VDD at the partitions' joins and 1.56% at the top's cells by the own check on top-37 | top-37 sign-off, `make ir-top` on top-37 | 5198163 |
| Power, block at TT              | -                              | 287.7 mW (four partitions at 64.2 mW each)       | top-37 sign-off           | 5198163 |
| DRC, LVS, equivalence, top      | clean                          | pass: no judged DRC marker on 336 of 1,680 windows, LVS and equivalence pass, router 0 violations | top-37 sign-off           | 5198163 |
| Late change, partition          | sign-off at the frozen limits  | SIGNOFF PASS fold_engine_eco, 28 checks: setup +4.0 ps, hold +4.9 ps, 290 cells added, 11 removed, 0 moved, 381 nets rerouted, frozen pins, pin order, outline and placement | eco-4 sign-off | 08573ae |
| Late change, top                | sign-off at the frozen limits  | SIGNOFF OPEN ccs_top_eco, 29 checks pass, drop open as a tool item (2.81%/2.88%, as top-37): setup +9.5 ps, hold +5.5 ps, 137 cells added, 64 removed, 0 moved, 186 nets rerouted, router 0, frozen pins, pin order, outline and placement | eco-6 sign-off | 8c4119a |
| Outline                         | 174.96 um partition, 415.26 x 394.74 um die | as locked                           | fe-31, top-37             | 5198163 |
| SRAMs                           | 34                             | 34                                               | fe-31, top-37             | 5198163 |
| Trace bus latency               | exactly two cycles             | 257 of 257 bits at two cycles, scan ports left out | own check on top-24     | 8db736b |
| No control output unknown after reset | four-state simulation    | pass                                             | `make four-state` in CI   | acf3b01 |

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
- Top-level testbench: all twelve runs pass against the model, also from
  random start values, and hold the throughput figures to 2,100 cycles
  per kbase; mutants and coverage meet their bars, and the four-state
  simulation passes.
- Constraints by mode for both levels and a Tcl flow that takes both
  levels from synthesis through routing, a repair round on the routed
  database, GDS and timing views, with scan chains stitched by location.
- The top's closure floorplan and grid, with no judged DRC marker on the
  sampled windows (run top-25).
- Partition, run fe-31: `SIGNOFF PASS fold_engine`, every check (28),
  with the inputs' hold budgets derived from the flat timing at FF.
- Top, run top-37: every check of sign-off but the drop check passes
  (setup, hold, slew, port skew, equivalence, LVS, DRC on the sampled
  windows, the 24 gate-level runs, levels); the drop check stays open as
  a tool item (below). Scan shift passes on fe-31 (4 chains) and
  on top-37 with its four partitions (19 chains), 512 bits each.
- The own trace latency check follows the functional path only.
- Late change on the partition, run eco-4: `SIGNOFF PASS fold_engine_eco`
  (28 checks; `lock` compared nothing, since the run's folder is not the
  repository's place), with the change's ten cases and two frozen cases
  in its bench, 24 gate-level runs, equivalence with the patched RTL's
  synthesis, and [frozen] pins, pin order, outline and placement.

Open (each in `signoff/pending` or listed here):
- Top: sign-off's drop check reads 2.81% on VSS and 2.88% on VDD
  against 2% (top-33 to top-37, signoff 1.6d). It feeds each partition's
  current at 16 points on M1, where the layout joins each partition at
  512 V6 arrays a net, so the item is open as a tool item and the own
  check (`make ir-top`) stands in; on top-37 it passes with 1.38% on VSS
  and 1.02% on VDD at the joins and 1.56% at the top's own cells. The
  top's verdict is therefore OPEN, not PASS.
- Runs top-31 and top-32 had broken netlists (repeaters on driver
  outputs); the repair round now checks that every net keeps one driver.
  The top's repair round left slew misses at random in runs top-33 to
  top-36 (2 pins each), because its full reroute moves long nets between
  layers; top-37 has none, but the margin is not known.
- Flat timing at SS on fe-31 and top-37 misses by 1.8 ps (2 endpoints,
  `u_dispatcher.beat_data[59]_reg` into `u_eng1` and `u_eng3`), where
  each level alone passes (top +10.1 ps on the partition's views,
  partition +6.1 ps); the setup budgets were not derived again on a final
  top. Flat timing at FF passes on fe-28 and top-28 (+0.3 ps) and gave
  the hold budgets; on fe-31 and top-37 it passes at +6.3 ps, and the
  targets script passes. The flat
  check's hold budget test passes on fe-28 and top-28 and fails on its bad
  case (`beat_data` budget 500 ps: "inputs that arrive earlier than the
  partition's hold budgets: beat_data input 34.3 ps against 500"), run as
  `make flat-timing-ff` with the case's settings on those databases; the
  `bad-flat_hold_budget` target itself, which runs it through a make of
  its own, was not run.
- The partition's Liberty views set no slew limit on its pins, so neither
  the top's repair nor sign-off sees the slew at a partition input (up to
  877 ps at `u_eng3/beat_data[17]` in top-28, read by the flow's timer);
  only the flat timing times those pins with the partition's real cells.
- Port register skew of the partition passes by 0.65 ps (fe-31).
- `make signoff` takes the late change, its sign-offs and the views as
  well; it has not been run in full, so release 1.0 is not made. Its
  recipe calls make for its steps, so `make -n signoff` runs the
  sign-off commands rather than only listing them.
- Flat timing of the late change's databases (eco-4 and eco-6) misses
  at SS by 1.0 ps on the frozen design's own path
  (`u_dispatcher.beat_data[59]_reg` into `u_eng1`, record eco-6,
  `flat_timing_eco_ss` in `signoff/pending`); at FF it passes at +4.9
  ps. The late change's
  hand-off views (`make views VIEWS_FROM=eco`) and one `make signoff`
  over every level with this commit's flow have not run, so release 1.0
  is not made.
- Three mutants drawn in the top's late-change sign-off survive, all in
  the partition's frozen logic (`fold_band.sv:915`,
  `fold_adapter_matcher.sv:319`, `fold_pass_buffer.sv:109`; record
  eco-6), with the bars met; their better tests are not written.
- Two mutants survive in the ECO partition's sign-off (30 of 30, 18 of
  20 in control logic, both above their bars; record eco-5):
  `fold_accumulator.sv:274` (`!merge` stuck at 1, a bank read whose data
  is never used, so only timing changes) and `fold_band.sv:825` (the
  band's minimum search without its reset, a register that is loaded
  again before any output reads it). No test on the testbench was found
  that catches either. The third survivor of eco-4, the accumulator's
  write-back buffer (`fold_accumulator.sv:302`), is caught by the three
  capped wells added to the `shared_window` case.
- The 58 registers that the late change adds to each partition (and the
  16 of the register file) are plain flops on no scan chain.
- The ECO's router runs with the clock tree's non-default rules taken
  off, since a routed database read back shows spacing markers at those
  nets that the session which drew them did not (record eco-3); wires
  already drawn keep their spacing.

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
