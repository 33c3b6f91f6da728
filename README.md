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

## Design state

The RTL was frozen at commit `6d7fe2b`. After the freeze, the changes
that sign-off lines call for were made at `4e10b62` (the beat queue's port
stage and trace station 1 on the ungated clock, assertions checked from
the end of the first reset) and at `acf3b01` (the adapter matcher's last
match row a constant, the band's upper shift copies loaded from the lower
half's decision at a seed). Three faults of the partition were then
mended:

- The front control offered a pass from a stale head register after a
  pop, so a template-only well whose read ended on an adapter hit hung
  its engine and the link (`34ac774`).
- The emitter took a wrapped piece number 0 for a well's first packet, so
  the pieces of a cut-subread well after the 2,048th carried stale calls
  (`2db2b7d`).
- The count of subread events in flight left out events on their way to
  the front control's queue, which overflowed when every second call
  closed a subread under a one-base adapter (`ee199c8`, with assertions
  on the queue in `d7485eb`).

The `hazards` and `limits` runs hold a phase for each fault, and each
phase fails on the RTL before its mend. The mends reach the late change
through its patch of the front control. The outline stays at a partition
of 174.96 um square and a die of 415.26 x 394.74 um, which the locked
limits hold as goals.

## Layout of the mended RTL

The layout of record is the partition of run fe-36 and the top built on
its views, run top-50 (records fe-36 and top-50). fe-36 is fe-34's routed
partition (same RTL, stages up to routing as fe-34 built them) taken
through the change round of commit `404ca38`: the round removes the port
clock buffers that the tree step leaves without a load (16 of them on
the register tree's root net, whose far pins read 328.0 ps of slew on
fe-34), clocks port registers more than 15 ps ahead of the mean later,
buffers input ports that reach logic directly, makes the global routes
again and repairs slew, setup and hold before routing every net again.
The final stage then swaps cells on paths within 8 ps of setup to SLVT of
the same footprint (27 cells on fe-36, no wire changed).

The partition's timing views give each input's setup and hold values
with the constraints' derates (`flow/lib/view_arcs.tcl`, commit
`3d8dbbe`). `write_timing_model` leaves the derates out, and the views
before that commit read the paths into the partition up to 41.1 ps too
well at SS: the top built on them (top-49) read +14.5 ps at `rec_ready`
where the flat run read -12.9 ps (record top-50). top-50 is the top built
again from the floorplan on the derated views of fe-36 (`make gds` at
eight threads, commit `5c1f50b`), with the flow and change round of
top-49 (commit `c0a3962`): the round clocks later the top's port
registers of `clk` that stand more than 30 ps ahead of the mean, judged
by the latency that sign-off reads (16 pad buffers ahead of leaf drivers
on top-50), moves the far registers of a clock leaf net over 55 ps of
slew to a copy of its driver (none on top-50), balances the crossings,
and repairs slew, setup and hold on the extracted wires before routing
every net again. The budgets of single pins in
`constraints/fold_engine.budgets.sdc` were derived on top-50's use and
the rooms of fe-36 and of the late change's partition (run eco-14), 1 ps
inside the least room (commit `5d3a47d`).

| Check                               | fe-36 and top-50 |
|-------------------------------------|------------------|
| `signoff run`, partition (fe-36)   | `SIGNOFF PASS fold_engine`: 28 passed (6 not applicable), setup +2.2 ps and hold +8.3 ps at the worst corner, port register skew 36.1 ps at SS, 28.0 ps at TT and 31.7 ps at FF, worst slew 279.3 ps, drop 0.71% (VDD) and 0.60% (VSS), 64.3 mW at TT, DRC, LVS, equivalence, the gate-level runs (24 of 24), mutants and coverage pass (commit `5d3a47d`, on the budgets derived on top-50) |
| `signoff run`, top (top-50)        | `SIGNOFF OPEN ccs_top`: 28 passed, open only on the drop check, whose row is a tool row (2.82% and 2.89% at `u_eng0`; see Status); setup +13.8 ps and hold +8.6 ps at the worst corner, port register skew 26.6 ps (`clk`) and 41.5 ps (`aclk`, limit 90.9 ps) at SS, clock slew 36.4 ps at TT, DRC, LVS, equivalence, the gate-level runs (24 of 24), mutants and `levels` pass (commit `6794b94`) |
| Flat timing at SS                  | slack +13.3 ps (+41.9 ps into the partitions, +44.5 ps through `rec_ready`), no pin over its slew limit; fail on two partition pins used beyond their budgets, each beyond the least room (`rec_ready` 291.5 ps against 281 ps, `beat_data[41]` 644.0 ps against 641 ps; see Status) |
| Flat timing at FF, scan shift      | pass: +4.9 ps of hold, every hold budget held; 4 and 19 chains shift a 512-bit pattern intact |
| Targets                            | pass: crossing skew -35.2 ps at SS, -32.2 ps at TT, -29.7 ps at FF (limit 45 ps) |
| Own drop check of the top          | pass: 1.50% (VSS) and 1.14% (VDD) at the top's cells, 1.38% and 1.02% at the partitions' joins |
| Late change                        | Run eco-15, the late change on fe-36: `SIGNOFF PASS fold_engine_eco`, 29 passed, setup +1.7 ps and hold +7.5 ps, `frozen` passes (commit `5d3a47d`); its top, run eco-16 on top-50: `SIGNOFF OPEN ccs_top_eco`, 29 passed, open only on the drop check's tool row (2.81% and 2.88% at `u_eng0`), setup +12.7 ps and hold +8.6 ps, `levels` and `frozen` pass (commit `44d34c9`); flat at SS +3.6 ps with four pins over their budgets (two beyond their room), flat at FF +5.5 ps (record eco-15) |

![Partition routed, run fe-36](runs/fold_engine_fe-36.png)

The picture shows the routed partition of run fe-36 (M1 to M6, as drawn
by `scripts/layout_picture.py`): the eight SRAMs, six of them in the
north half, with the logic around and below them.

![Top routed, run top-50](runs/ccs_top_top-50.png)

The picture shows the routed top of run top-50 (M1 to M7, same script):
the four partitions, the channels between them, and the two SRAMs of
the packer's queue on the east edge.

## Layouts of the RTL before the mends

Release 1.0 is commit `c3f4374`. Its `make signoff` ran on commit
`6b69223` on the databases fe-31, top-37, eco-4 and eco-6 and gave
`SIGNOFF PASS` for `fold_engine` and `fold_engine_eco` and `SIGNOFF OPEN`
for both tops, with only the drop check open (record release-1.0). The
last layout of that RTL was fe-31 and top-43 with their late change
eco-4 and eco-10, built again from an empty folder on commit `19adfc5`
(record layout-acf3b01): the partition passed sign-off at both levels,
the tops were open on the drop check alone, the flat timing at SS failed
on `rec_ready` and `beat_data[39]`, and the crossing skew missed the
specification's limit (-53.9 ps at SS). The late change's round on
top-43 resized the five cells named in `eco/ccs_top.resize`, which the
flow reads up to commit `c37edf8`. Those databases hold the RTL before
the three mends, so they are not the design that this commit describes.

The top has the closure floorplan and grid of *floorplan and clocking*,
section 7: the 149 north pins over the channel's north end, port buffers
and repeaters in the channel, slew repair on the global routes and on the
extracted wires, and M7 straps over the partitions joined to their M6
pins. Every stage from the tree on reads the parasitics before the
constraints, so the port budgets count from the mean clock arrival of the
wires at hand, and the repair round on the routed partition mends the
port registers, setup and hold endpoints that the flow leaves (section
7.5). The top's round also takes pad buffers off `aclk`'s root while its
crossing registers are late at every corner. The late change of
specification section 8 (the edit-distance limit) is built as an ECO on
the final databases (`make eco`), and pins, pin order, outline and
placement of both ECO levels are held to the frozen databases by
sign-off's `frozen` check. The partition's sign-off, the flat check and
`make port-room` read `constraints/fold_engine.budgets.sdc`, the budgets
of single pins that `scripts/derive_budgets.py` derives on the final tops
(*floorplan and clocking*, section 5.2); for those layouts it was
derived on top-43 and eco-10, and the file in the tree now is that of
the mended RTL (section above).

## Targets and measured results

The following table gives the specification's targets against the
measured figures. "Release" means the `make signoff` of commit `6b69223`
on fe-31, top-37, eco-4 and eco-6 (record release-1.0), whose RTL is the
one before the three mends; rows that name fe-34, fe-36, top-47, top-48
or top-50 were measured on layouts of the mended RTL, fe-36 and top-50
being the layout of record.

| Target                          | Limit                          | Measured                                         | Run                       | Commit  |
|---------------------------------|--------------------------------|--------------------------------------------------|---------------------------|---------|
| Testbench against the model     | every run passes               | 15 of 15 and 16 of 16 items at the two levels, also with the late change | release | 6b69223 |
| Mutants caught                  | 26 of 30, 14 of 20 control     | partition 30 of 30 and 18 of 20, top 27 of 30 and 20 of 20; late change's partition 30 of 30 and 18 of 20 (its top 27 of 30 and 20 of 20 in a separate run) | CI on the mended RTL | 4ed57fb |
| Coverage, lines and branches    | at least 90% each              | 99.85% and 99.69% (partition), 99.87% and 99.72% (top), the same to 0.01 with the late change | CI on the mended RTL | 4ed57fb |
| Throughput, workload            | at most 2,100 cycles per kbase | 2,021 (RTL at both levels, mended RTL; gate-level runs of top-50 pass) | CI, top-50 sign-off | 4ed57fb, 6794b94 |
| Throughput, four equal wells ending together | at most 2,100     | 2,096 (mended RTL)                               | CI                        | 4ed57fb |
| Throughput, drain               | -                              | 2,345                                            | release                   | 6b69223 |
| Routed setup at SS, partition   | 0 ps or better                 | fe-36: +2.2 ps (budgets derived on top-50, fe-36 and eco-14; +1.0 ps on those derived on top-47; fe-34: -41.8 ps against the budgets derived on fe-31 and top-43) | fe-36 sign-off | 5d3a47d |
| Routed hold, partition          | 0 ps or better                 | fe-36: +8.3 ps; release: +7.1 ps, worst mode (late change +4.9 ps) | fe-36 sign-off; release, fe-31 and eco-4 | 5d3a47d |
| Port register skew, partition   | at most 45.45 ps               | fe-36: 36.1 ps at SS, 28.0 ps at TT, 31.7 ps at FF (fe-34: miss, 48.8 ps at FF) | fe-36 sign-off | 5d3a47d |
| DRC, LVS, router, partition     | clean                          | fe-36: DRC (258 rules), LVS and equivalence pass, router 0 violations; release: no judged DRC marker on 65 of 324 windows | fe-36 sign-off; release | 5d3a47d |
| Static IR drop, partition       | at most 1%                     | fe-36: 0.71% (VDD), 0.60% (VSS)                 | fe-36 sign-off            | 5d3a47d |
| Power, partition at TT          | -                              | fe-36: 64.3 mW on the workload; release: 64.2 mW (late change 64.1 mW) | fe-36 sign-off; release | 5d3a47d |
| Cells, partition routed         | planned 48,000 (corrected)     | fe-36: 63,046 placed and routed, 52,410 synthesized (fe-31: 60,626 and 53,056) | fe-36; release | 6db3455 |
| Cells, block at all levels      | about 95,000 (requirements), corrected in specification section 1.2.1 | 208,123 logic cells: four partitions at 49,187 and the top's 11,375 | release, top-37 | 6b69223 |
| Routed setup and hold, top      | 0 ps or better                 | top-50: +13.8 ps setup, +8.6 ps hold, on the partition's derated views (top-37: +9.5 ps and +5.5 ps) | top-50 sign-off; release | 6794b94 |
| Port register skew, top         | at most 45.45 ps               | top-50: 26.6 ps (clk) at SS, and 41.5 ps (aclk, whose limit is 90.9 ps) (top-48: miss, 48.3 ps) | top-50 sign-off | 6794b94 |
| Slew, capacitance, fanout, top  | at most 320 ps slew, 60 ps at clock pins at TT | pass at every corner and mode, top-50, clock pins 36.4 ps at TT (top-48: miss, 66.3 ps); partition fe-36: pass, worst 279.3 ps (fe-34: miss, 328.0 ps at 3 port clock buffer inputs) | top-50 and fe-36 sign-off | 6794b94 |
| Gate-level runs                 | every run passes               | fe-36: 24 of 24; release: 24 of 24 at each of the four levels | fe-36 sign-off; release | 5d3a47d |
| Static IR drop, top             | at most 2% (3% shared out)     | top-50: 2.82% (VSS) and 2.89% (VDD) by sign-off (tool row; top-47 and top-48: 1.20%), 1.50% and 1.14% at the top's cells and 1.38% and 1.02% at the joins by the own check | top-50 sign-off, `make ir-top` | 6794b94 |
| Power, block at TT              | -                              | 287.7 mW (late change 287.2 mW)                  | release                   | 6b69223 |
| DRC, LVS, equivalence, top      | clean                          | pass: no judged DRC marker on 336 of 1,680 windows, LVS and equivalence pass, router 0 violations (both) | release | 6b69223 |
| Flat timing, both levels        | 0 ps or better                 | fe-36 and top-50: SS +13.3 ps, with two partition pins used beyond their budgets and their room (fail, as on fe-31 and top-43), FF +4.9 ps | `make checks` | 5d3a47d |
| Outline, pins, SRAMs            | 174.96 um partition, 415.26 x 394.74 um die, 34 SRAMs | as locked; the late change keeps pins, pin order, outline and placement | release | 6b69223 |
| Crossing skew, `aclk` to `clk`  | at most 45 ps at every corner  | top-50: -35.2 ps at SS, -32.2 ps at TT, -29.7 ps at FF (top-48: miss, -45.6 ps at FF) | top-50, `make targets` | 5c1f50b |
| Trace bus latency               | exactly two cycles             | 257 of 257 bits at two cycles, scan ports left out | release, top-37         | 6b69223 |
| No control output unknown after reset | four-state simulation    | pass, frozen RTL and late change                 | `make four-state` in CI   | c133214 |

SRAM timing rests on the kit's typical-only views, so every slack that
touches an SRAM is an estimate, and so are power and drop. ASAP7 has no
LVS deck, so LVS traced the GDS's metal to the cells' pins and extracted
no device.

## Status

Closed:
- Specification, interface, integration notes and design review table
  (`doc/`), with the findings of both reviews of the plan and of the
  review of the closure plan (C1 to C10).
- Reference model with its own tests, and generated test cases for every
  testbench run.
- Complete RTL of both levels at `BAND_W` 48, with unit benches, the
  changes after the freeze that sign-off lines called for, and the three
  mends of the partition named under Design state.
- Top-level testbench: all twelve runs pass against the model at every
  level, frozen and with the late change, and hold the throughput
  figures to 2,100 cycles per kbase; mutants and coverage meet their
  bars, and the four-state simulation passes on both designs. CI runs the
  bench, coverage and mutants of all four configurations (the late
  change's top without mutants, which `make signoff` runs), the early
  runs of all four and the four-state simulation.
- Constraints by mode for both levels and a Tcl flow that takes both
  levels from synthesis through routing, a repair round on the routed
  database, GDS and timing views, with scan chains stitched by location.
- Crossing skew on run top-50: -35.2 ps at SS, -32.2 ps at TT and
  -29.7 ps at FF against the specification's 45 ps (`make targets`),
  with the top's round taking one pad off `aclk`'s root.
- Partition of the mended RTL, run fe-36: `SIGNOFF PASS fold_engine`
  (28 passed, signoff 1.6d, commit `5d3a47d`, on the budgets derived on
  top-50), with the port register branch's slew and skew and the setup
  misses of fe-34 mended in the change round and the final stage.
- The partition's timing views carry the constraints' derates in their
  setup and hold values (`flow/lib/view_arcs.tcl`), which
  `write_timing_model` leaves out; the step checks that the same timing
  without the derates gives the values written, and stops on a view that
  differs (`make view-arcs-bad`).
- Top of the mended RTL, run top-50, built on those views: every
  sign-off check passes but the drop check, whose row is a tool row
  (below); the flat run at SS meets setup (+13.3 ps), where on top-49,
  built on the views without derates, it missed by 12.9 ps.
- The GDS of both levels is keyed by content and written without time
  stamps, so the same database gives the same bytes.
- Hand-off views of fe-36 and top-50 (`make views`, under `build/views`),
  with derated setup and hold values (up to 41.1 ps changed at SS in the
  partition's, 66.6 ps in the top's), and their pin order
  (`doc/pins_fold_engine.rst`, `doc/pins_ccs_top.rst`, written again by
  `make pin-order`; the pins did not move), and of the late change
  (eco-15 and eco-16, `make views VIEWS_FROM=eco`, under
  `build/views_eco`), whose pins `frozen` holds to fe-36's and top-50's.
- Late change's partition on the mended RTL, run eco-15:
  `SIGNOFF PASS fold_engine_eco` (29 passed, commit `5d3a47d`): the round
  moves the new loads of a frozen net that the repair holds behind a
  buffer of their own, and gives two frozen gates on a frozen path that
  the patch loads the SLVT flavour of their footprint
  (`eco/fold_engine.resize`).

Open (each in `signoff/pending` or listed here):
- Sign-off's drop check on the top (`ccs_top:ir:drop/*`, a tool row):
  top-50 reads 2.82% (VSS) and 2.89% (VDD) at `u_eng0`, as top-49 and
  every top from top-28 to top-43 did, where top-47 and top-48, on the
  same grid and joins, read 1.20%; the check feeds each partition at 16
  points on M1 where the layout joins it at 512 V6 arrays a net. The own
  check (`make ir-top`) stands in and passes (1.50% and 1.14% at the
  top's cells, 1.38% and 1.02% at the joins). With that row, `ccs_top` on
  top-50 is `SIGNOFF OPEN` (commit `6794b94`), not signed off.
- The late change's top (run eco-16, on top-50) is `SIGNOFF OPEN
  ccs_top_eco`, not signed off: its drop check reads 2.81% (VSS) and
  2.88% (VDD) at `u_eng0` (`ccs_top_eco:ir:drop/*`, a tool row, as on
  the frozen top); the own check stands in and passes (1.50% and 1.14%
  at the top's cells, 1.38% and 1.02% at the joins). Every other check
  passes (commit `44d34c9`), `levels` on eco-15's run among them.
- The late change's flat check at SS meets setup (+3.6 ps) and fails on
  four partition pins over their budgets: `rec_ready` and
  `beat_data[41]`, beyond their room as on the frozen top, and two
  `cfg_adapter` bits within their room, which the budgets derived on
  top-50's use alone leave at the plan's 370 ps (worst 373.4 ps); at FF
  it passes with +5.5 ps.
- Flat timing at SS on fe-36 and top-50 meets setup (+13.3 ps) and fails
  on two partition pins used beyond their budgets, each beyond the least
  room of fe-36 and the late change's partition: `rec_ready` (291.5 ps
  against 281 ps) and `beat_data[41]` (644.0 ps against 641 ps), as
  `rec_ready` and `beat_data[39]` were on fe-31 and top-43. The flat run
  meets setup through both with over 40 ps to spare: the use counts from
  the flat arrival at the first pin inside the partition and the nominal
  mean clock arrival, the room from the input of the SDC's driving cell
  (22.5 ps at `rec_ready`) and the late clock arrival at a reference
  register, and only the flat run has clock reconvergence credit across
  the partition's edge; at `rec_ready` the two differed by 53.8 ps at zero
  slack (record top-50). That bookkeeping was not changed.
- The budgets in the tree were derived on top-50's use and the rooms of
  fe-36 and of the late change's partition of run eco-14; the late
  change's `cfg_spare` pins, which no frozen top uses, keep the budgets
  derived on top-43 and eco-10 (`scripts/derive_budgets.py --keep`).
  `make port-room` takes each pin's budget from the flat run's use table,
  so it must read the budgets file that the flat run read; run with a
  later file it gives wrong rooms.
- The views characterize setup at the inputs' slew limit of 160 ps, so
  the top reads its paths into the partitions up to about 15 ps worse
  than the flat run (+26.6 ps on the views, +41.9 ps flat, on top-50). At
  FF the worst hold out of the partitions reads +13.6 ps on the views
  and +4.9 ps flat (the path from `u_eng3`'s `rec_data[84]` register reads
  +14.4 ps on the views); that difference was not traced.
- The flow's steps that judge port registers against the mean clock
  arrival (the tree step's hanging of late port registers, the
  partition's round, the blocks' balance) read a pin's `arrival_max_rise`,
  which carries the SDC's late derate of 1.05, against a mean without
  it, so they read every register about 25 ps later than sign-off does;
  only the top's round of commit `c0a3962` reads sign-off's latency.
  fe-36 passes port register skew as built.
- The tree step's second pass of port registers leaves the first pass's
  buffers without a load on the root net; the change round removes them
  (16 on fe-36), the tree step itself was not changed.
- Three mutants drawn at the top survive, all in the partition's logic:
  `fold_band.sv:913` (the end column's select, whose two inputs are equal
  whenever it is loaded), `fold_adapter_matcher.sv:319` (the matcher's
  reset of its candidate, which the first call of every well clears) and
  `fold_pass_buffer.sv:109` (the pass buffer's turn, which changes only a
  cycle of order). The partition's and the late change's leave
  `fold_accumulator.sv:255` (`!merge` stuck at 1, a bank read whose data
  is never used) and `fold_band.sv:823` (the band's minimum search
  without its reset). Every bar is met. No test was found for these five;
  runs on mutated copies that show why are described in *Verification of
  the read folder*, section 3.
- Fault 3's case (three wells in the `limits` run) was found by a random
  search, since six identical wells did not overflow the queue in this
  bench; the queue's assertions, which fire on the RTL before the mend,
  guard it directly.
- The 58 registers that the late change adds to each partition (and the
  16 of the register file) are plain flops on no scan chain.
- The top's and the partition's repair rounds route every net again, so
  their slew and setup results move by up to 14 ps between the round and
  the final stage (runs top-33 to top-41, fe-34), and by up to 29 ps on
  fe-35, whose clock wires changed most; the margins are not known in
  advance.
- The ECO's router runs with the clock tree's non-default rules taken
  off, since a routed database read back shows spacing markers at those
  nets that the session which drew them did not (record eco-3); wires
  already drawn keep their spacing.
- CI took 3,157 s at four jobs on this machine, niced beside other runs
  (commit `44d34c9`), 3,942 s at two jobs (commit `1419b05`), and about
  30 minutes at six jobs alone in earlier sessions; its time at ten jobs
  was not measured.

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
    make four-state          # four-state simulation of the top after reset, frozen and late change
    make coverage            # the sign-off command's coverage check at both levels
    make gds                 # both levels from synthesis to GDS and timing views
    make checks              # scan shift, flat timing, targets and the top's own drop check on the final databases
    make checks-bad          # the own checks on their bad inputs, each of which must fail
    make view-arcs-bad       # the timing views' check of derated setup and hold on its bad input (routed partition)
    make checks-eco          # scan shift, flat timing and the top's own drop check on the late change's databases
    make views               # hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)
    make pin-order           # pin order of both levels from their final databases
    make unit-area           # cells and area by unit from the synthesized netlists
    make pictures            # placed and routed layout pictures
    make eco-rtl eco-tb      # patched copies of the RTL and testbench for the late change
