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

## Release 1.0

Release 1.0 is commit `c3f4374`, whose message reads "Release 1.0". Its design,
scripts, tests and sign-off files are those of commit `6b69223`, on which
one `make signoff` ran at eight threads on 2026-12-25 (123 minutes), and
every figure below comes from that run unless its row names another. The
release commit adds only documents, records and `signoff/pending`.

The run did not start from an empty build folder. It found the stages of
both levels and of the late change built by `make` in earlier runs (fe-31,
top-37, eco-4 and eco-6), and the stages' keys, which hash the files that
each stage reads, matched this commit's files, so it rebuilt no stage. It then ran the four sign-off runs, the own checks, the hand-off
views of both designs and the pin order. A `make signoff` from an empty
build folder, which also builds every database again, was not run for
this release. The partition's late change was built again from its
inputs in an earlier run of the same flow and gave eco-4's database,
netlist, LEF and timing views byte for byte.

| Level             | Verdict of `make signoff` (signoff 1.6d)                     | Databases     |
|-------------------|--------------------------------------------------------------|---------------|
| `fold_engine`     | `SIGNOFF PASS`, 29 checks, with the release bars             | fe-31         |
| `ccs_top`         | `SIGNOFF OPEN`, 29 checks pass, open: `ir` (a tool item)     | top-37        |
| `fold_engine_eco` | `SIGNOFF PASS`, 30 checks, with the release bars             | eco-4         |
| `ccs_top_eco`     | `SIGNOFF OPEN`, 30 checks pass, open: `ir` (a tool item)     | eco-6         |

The partition is signed off, frozen and with the late change. The top is
not signed off, frozen or with the late change: sign-off's drop check
reads 2.81% on VSS and 2.88% on VDD against 2%, because sign-off feeds
each partition's whole current at 16 points while the layout joins each
partition at 512 via arrays a net (see Status). The flat timing across
both levels misses by 1.8 ps at SS on the frozen databases and by 1.0 ps
on the late change's, on one path into a partition. Both are open items
in `signoff/pending`.

The own checks of the run are given in the following table. The
`checks` step of `make signoff` stops at its first failing target, so
after the flat check at SS failed, the remaining checks were run on the
same build with `make -k flat-timing-ff targets ir-top`, and the late
change's flat check at FF and its own drop check with `make flat-timing-ff`
and `make ir-top` given the late change's files (record release-1.0).

| Check                               | Frozen (fe-31, top-37)                | Late change (eco-4, eco-6)            |
|-------------------------------------|---------------------------------------|---------------------------------------|
| Scan shift, 512-bit pattern         | pass, 4 chains and 19 chains          | not run (chains unchanged)            |
| Flat timing at SS                   | fail, -1.8 ps (TNS -2.6 ps)           | fail, -1.0 ps (TNS -1.2 ps)           |
| Flat timing at FF, hold budgets     | pass, +6.3 ps, every budget held      | pass, +4.9 ps, every budget held      |
| Targets (utilization, SLVT, channels, trace latency, clock skew) | pass | not run                     |
| Top's drop, partitions at their joins | pass, 1.38% VSS, 1.02% VDD at the joins, 1.56% at the top's cells | pass, 1.38% VSS, 1.02% VDD at the joins, 1.56% at the top's cells |

`make views` wrote the GDS, LEF, Liberty at SS, TT and FF (one session
for each corner, from constraints without a driving cell), netlist, SPEF
and SDC of each mode for both levels into `build/views/`, and
`make views VIEWS_FROM=eco` did the same for the late change into
`build/views_eco/`. The late change's LEF abstracts equal the frozen ones
byte for byte, and the pin order written by the run equals the tables in
`doc/` line for line apart from the run's name.

## After release 1.0

Three changes followed the release. The first two touch no design,
constraint or flow stage, and the third changes the late change's top:

- The frozen `hazards` case now ends with three capped wells (19, 35 and
  51 bases), taken over from the late change's cases, whose record words
  must wait in the accumulator's write-back buffer while the next word
  retires to its bank. The partition's bench then catches the write-back
  buffer mutant (`fold_accumulator.sv:283`). Sign-off's mutant check at
  commit `c8cbcaf` (`--only design,bench,mutants`) caught 30 of 30 and 18
  of 20 at the partition and 27 of 30 and 20 of 20 at the top, with the
  late change the same. The bench, gate-level runs (24 of 24) and
  coverage pass at all four configurations on commit `2eb8645`
  (`--only design,bench,gatesim,coverage`). The five remaining survivors
  are explained in *Verification of the read folder*, sections 3 and 4.
- The own checks of `make signoff` keep going past a miss, and the late
  change now gets the scan shift, the flat timing and the top's own drop
  check (`make checks-eco`, run on commit `0dff736`). On eco-4 and eco-6
  the scan shift passes (4 and 19 chains), flat timing misses at SS by
  1.0 ps and passes at FF at +4.9 ps, and the drop check passes with
  1.38% on VSS and 1.02% on VDD at the partitions' joins and 1.56% at the
  top's cells.
- The late change's round now also resizes frozen top cells named in
  `eco/ccs_top.resize`: the two `BUFx2` repeaters of
  `u_dispatcher.beat_data[59]` on the spine became `BUFx4` (run eco-7,
  on the flow of the commit that adds that file, record eco-7). On eco-4
  and eco-7 the flat
  timing's worst slack at SS is +5.8 ps (-1.0 ps on eco-6) and at FF
  +4.9 ps; the flat check still fails, on its rule that seven groups of
  partition ports use more than the partition's constraints allow.
  `signoff run signoff/ccs_top_eco.toml` on eco-7 gives `SIGNOFF OPEN
  ccs_top_eco` with only the drop check open (setup +9.5 ps, hold
  +5.5 ps, 137 cells added, 64 removed, 2 resized, 0 moved, frozen pins,
  pin order, outline and placement), the scan shift and the own drop
  check pass with the same figures, and `make views VIEWS_FROM=eco` gives
  LEF abstracts equal to the frozen ones. The release's late-change top
  is eco-6; eco-7 is the database that the committed flow now builds.

After those, the flat timing check gained a rule, and two attempts at
the frozen top's miss were run and not kept (records top-38 and
top-39):

- The flat timing check (`make flat-timing`) now also holds every pin of
  the flat design to its Liberty limit at SS, which neither level's
  sign-off can do at a partition's inputs, since the partition's timing
  views set no slew limit there; it names every reason it fails on, not
  only the first. Run again on the databases of record, it fails at SS
  on three counts on fe-31 and top-37: worst slack -1.8 ps, seven groups
  of partition pins over their setup budgets, and 15 pins over 320 ps,
  all first cells inside a partition behind a slow input (worst
  `u_eng2/input201/A` at 370.4 ps, behind `cfg_adapter[77]`); on eco-4
  and eco-7 on two (seven groups, 17 pins, worst 370.7 ps) with the slack
  at +5.8 ps. At FF both pass (+6.3 ps and +4.9 ps). Two new bad inputs,
  a record budget of 300 ps and a top slew limit of 40 ps, make it fail
  on purpose (`make bad-flat_budget bad-flat_slew`).
- Run top-38 held the partition inputs to 120 ps in the top's change
  round on top-37's routed database: the inputs' slews follow their long
  wires, not their drivers, and the check still found 8 pins over 320 ps
  (slack +7.5 ps). Run top-39 set a 160 ps limit on the data inputs of
  the partition's timing views, which the top then repairs from
  placement on: 1 input over 160 ps instead of 412, but sign-off's slew
  check failed on two channel pins (337.4 ps) and one input (163.0 ps),
  and flat timing at SS read -17.0 ps, since the view still charges an
  ideal edge to each input. Run top-40 took each input's setup
  value in the views at the limit's slew and gave one repeater to a knot
  of loads at the end of a long wire: sign-off's slew check passes, and
  flat timing at SS passes on slack (+7.1 ps) and slew, but hold at FF
  misses by 2.1 ps on the top's own register read path, and the
  partition alone cannot take the budgets that this top uses (`beat_data`
  670.3 ps, where fe-31 has room for about 659 ps), so the partition
  must be closed again to them (record top-40; its figures for fe-31's
  room were wrong and are replaced in record top-43). The top's placement
  stages are now keyed on the partition's views too, which top-39 showed
  they were not.

## Top of record after release 1.0: top-43 and eco-10

The flow of run top-40 is now on main, with two more changes to the top's
change round, and the top was built again on it (records top-42, top-43
and eco-10). The partition stays fe-31 and its late change eco-4; their
timing views were written again with the new views script. The figures
below come from the build of the commit that adds this section.

- The partition's timing views set a 160 ps slew limit on every data
  input and take each input's setup value at that slew, so the top
  repairs the slow edges into the partitions from placement on.
- The round gives a repeater to a knot of loads at the end of a long wire
  and to a lone far load of a net with two to four loads (run top-41 left
  one such load at 348 ps after the round's reroute).
- The round's hold repair takes 10 ps more on the crossings between `clk`
  and `aclk` only, whose skew the reroute moves (top-40: -2.1 ps at FF);
  a 20 ps margin on every path (top-42) put 2,238 hold buffers in and left
  the late change 16.8 ps short on the register file's read data.
- The late change's round resizes five frozen decode cells of the
  register file's read path, each within its own free sites
  (`eco/ccs_top.resize`, run eco-10), which took the read data from
  -4.9 ps (run eco-9) to +11.1 ps in the flow.
- The flat timing check now holds each partition pin to its own budget (a
  budget may name one pin), writes every pin's use
  (`budgets_pins_ss.txt`), and refuses a budget line that it cannot read
  (bad input `flat_budget_unparsed`). `make port-room` sets each pin's
  room in the partition beside the top's use.

| Check                               | top-43 on fe-31                       | eco-10 on eco-4                       |
|-------------------------------------|---------------------------------------|---------------------------------------|
| `signoff run` (signoff 1.6d)        | `SIGNOFF OPEN ccs_top`: 28 pass, open: `ir` (tool row, 2.82% VSS, 2.88% VDD); setup +9.3 ps, hold +5.8 ps | `SIGNOFF OPEN ccs_top_eco`: 29 pass (frozen pins, pin order, outline and placement among them), open: `ir` (2.81% VSS, 2.88% VDD); setup +9.4 ps, hold +5.9 ps; 149 cells added, 64 removed, 5 resized, 0 moved |
| Flat timing at SS                   | fail on budgets only: slack +7.5 ps, no pin over its slew limit, 9 groups over the plan's budgets | fail on budgets only: slack +4.5 ps, no pin over its slew limit, 10 groups over |
| Flat timing at FF, hold budgets     | pass, +0.4 ps, every budget held      | pass, +0.5 ps, every budget held     |
| Scan shift                          | pass, 19 chains                       | pass, 4 and 19 chains                 |
| Top's own drop check                | pass, 1.38% VSS, 1.02% VDD at the joins, 1.54% at the top's cells | pass, the same figures               |
| Targets                             | fail: `aclk` to `clk` skew at the crossing registers -53.9 ps at SS, -45.5 ps at TT against 45 ps | not run (the late change moves no cell) |

Against top-37, the flat check's slack (-1.8 ps) and slew (15 pins over
320 ps) misses are gone. Its budget miss remains: the partition was not
closed again to budgets derived on this top, and by `make port-room` 303
of its 305 pins have room for what top-43 uses, while `rec_ready` is
41.1 ps short and `beat_data[39]` 8.0 ps. Both capture registers hang on
the partition's port register branch, whose long wire does not scale
with the corner (41 to 60 ps before the mean at SS, about 55 ps after it
at FF), so the beat inputs carry hold buffers that cost three times as
much at SS. The crossing skew target, met by top-37, is missed by top-43,
whose tree was built again when the views changed (its cause and a cure
tried on top-44 are given in the next section and under Status).

`make views` and `make views VIEWS_FROM=eco` wrote the hand-off views of
top-43 and eco-10 (the late change's LEF abstract equals the frozen one
byte for byte), and `make pin-order` gave top-43's pin order equal to
top-37's line for line apart from the run's name (`doc/pins_ccs_top.rst`
now names top-43). Not run on top-43 and eco-10: a `make signoff` from an
empty build folder, and the partition's sign-off runs, whose databases
are unchanged (fe-31 and eco-4 keep their release verdicts). The sign-off runs above were made one by one with
`signoff run`, in the build folder where these databases were built.

![Top routed, run top-43](runs/ccs_top_top-43.png)

The picture shows the routed top of run top-43 (M1 to M7, as drawn by
`scripts/layout_picture.py`): the four partitions in two rows around the
spine, the channel between the west and east columns with the north pins
at its top, and the packer SRAMs in the east column.

## Budgets of single pins, and a build from an empty folder

The partition is still built to the plan's port budgets, which the final
top exceeds at nine groups of pins. Its sign-off, the flat timing check
and `make port-room` now also read `constraints/fold_engine.budgets.sdc`,
which `scripts/derive_budgets.py` writes from the flat check's use tables
of top-43 and eco-10 and the room tables of fe-31 and eco-4 that
`make port-room` gives (*floorplan and clocking*, section 5.2): each pin
that a top uses beyond its group's budget gets half-way between its
largest use and its least room, and at most that room. It raises 140
pins, all 96 `cfg_adapter` pins among them; `rec_ready` and
`beat_data[39]` get their room, which is less than their use. The flow
and the timing views do not read the file, so no database changes.

The figures below come from a build folder that started empty, on the
commit that adds this section. `make gds` built both levels at eight
threads, `make eco-late-fold_engine` the partition's late change at eight
and `make eco-late-ccs_top` the top's at seven. The databases of fe-31,
eco-4, top-43 and eco-10 came out with the stage figures of their records,
and sign-off's figures equal `runs/signoff.csv` to its rounding but for
the partition's setup slack, which the budgets file moves. The sign-off runs and own checks
were run one by one (`signoff run ... --record`, `make -k checks`,
`make checks-eco`, `make port-room`), not as one `make signoff`.

| Check                               | fe-31 and top-43                      | eco-4 and eco-10                      |
|-------------------------------------|---------------------------------------|---------------------------------------|
| `signoff run`, partition            | `SIGNOFF PASS fold_engine`: 28 pass; setup +3.3 ps (+6.1 ps without the budgets file), hold +7.1 ps | `SIGNOFF PASS fold_engine_eco`: 29 pass; setup +1.1 ps (+4.0 ps without), hold +4.9 ps |
| `signoff run`, top                  | `SIGNOFF OPEN ccs_top`: 28 pass, open: `ir` (tool row, 2.82% VSS, 2.88% VDD); setup +9.3 ps, hold +5.8 ps | `SIGNOFF OPEN ccs_top_eco`: 29 pass (frozen pins, pin order, outline and placement among them), open: `ir` (2.81% VSS, 2.88% VDD); setup +9.4 ps, hold +5.9 ps |
| Flat timing at SS                   | fail on two pins only: slack +7.5 ps, no pin over its slew limit, `rec_ready` uses 338.6 ps of 294 ps and `beat_data[39]` 635.4 ps of 624 ps | fail on two pins only: slack +4.5 ps, no pin over its slew limit, `rec_ready` 340.9 ps of 294 ps, `beat_data[39]` 633.6 ps of 624 ps |
| Flat timing at FF, hold budgets     | pass, +0.4 ps, every budget held | pass, +0.5 ps, every budget held |
| Scan shift                          | pass, 4 and 19 chains                 | pass, 4 and 19 chains |
| Top's own drop check                | pass, 1.38% VSS, 1.02% VDD at the joins, 1.54% at the top's cells | pass, 1.38% VSS, 1.02% VDD at the joins, 1.54% at the top's cells |
| Targets                             | fail: `aclk` to `clk` skew at the crossing registers -53.9 ps at SS, -45.5 ps at TT against 45 ps; utilization, SLVT, channels and trace latency pass | not run (the late change moves no cell) |

Every group of pins now meets its budget in the flat check but for those
two pins, whose use no budget within the partition's room can serve. Both
are captured on the partition's port register branch, which is early at
SS (`rec_ready`'s register 60 ps before the mean) and late at FF, where
the beat inputs then need hold buffers that cost three times as much at
SS (`beat_data[39]`: six) (records top-43 and fe-33). Run top-44 placed
the dispatcher's beat stage at the spine's centre and each partition's
`rec_ready` register beside its pin, and failed the flat check on every
count (-20.5 ps, 2 pins over their slew limit, five groups over), since
each `rec_ready` register also takes all four partitions' `rec_valid` and
`rec_last` (record top-44); it is not kept. Its change round, which took
one pad buffer off `aclk`'s root, met the crossing skew target (19.8 ps
at SS against 45 ps): the tree step balances `aclk` against `clk` on
placement estimates, and on top-43's routed and extracted wires `aclk`'s
46 crossing registers stand 45.3 ps after `clk`'s 617 at SS, about two
pad buffers. Run top-45 took that round alone onto top-43's routed
database (branch `attempt/top-45`): it took two pads off `aclk`, and the
targets check then passes (crossing skew -25.6 ps at SS, -27.5 ps at TT,
-28.0 ps at FF), while the flat check keeps top-43's two pins and no
other (slack +5.0 ps at SS, +1.0 ps at FF); its sign-off run in the branch's
build folder passed 22 checks (slack, electrical, clocks, LVS and the
gate-level runs among them) before the machine ran out of memory and
ended it, so drop, mutants, routing and DRC were not run. Top-45 is not
the top of record: its late change, views and remaining checks were not
built, and its round locked no cell while it legalized (a variable of the
crossing code took the name that the round keeps its cells' states in;
223 cells moved by up to 1.6 um). Run top-46 ran the round with that
fixed (no unchanged cell moved): the targets check passes (-34.6 ps at
SS, -27.2 ps at TT, -22.7 ps at FF) and the flat check stands as on top-43 (slack +7.5 ps at SS and +0.8 ps at
FF, the same two pins over their room); its sign-off, late
change, views and remaining checks were not run (record top-45). Sign-off's drop check, tried again on this build's
top-43 (signoff 1.6d), still feeds each partition at 16 points and reads
2.82% on VSS and 2.88% on VDD.

## Design state

The RTL was frozen at commit `6d7fe2b`. After the freeze, the changes
that sign-off lines call for were made at `4e10b62` (the beat queue's port
stage and trace station 1 on the ungated clock, assertions checked from
the end of the first reset) and at `acf3b01` (the adapter matcher's last
match row a constant, the band's upper shift copies loaded from the lower
half's decision at a seed). The outline stays at a partition of 174.96 um
square and a die of 415.26 x 394.74 um, which the locked limits hold as
goals.

Three faults of the partition's RTL were mended after the databases
below were built. The front control offered a pass from a stale head
register after a pop, so a template-only well whose read ended on an
adapter hit hung its engine and the link (`34ac774`). The emitter took a
wrapped piece number 0 for a well's first packet, so the pieces of a
cut-subread well after the 2,048th carried stale calls (`2db2b7d`). The
count of subread events in flight left out events on their way to the
front control's queue, which overflowed when every second call closed a
subread under a one-base adapter (`ee199c8`, with assertions on the queue
in `d7485eb`). The `hazards` and `limits` runs hold a phase for each, and
each phase fails on the RTL before its mend. The mends reach the late
change through its patch of the front control.

The databases of record named below (fe-31, top-43, eco-4 and eco-10)
were built from the RTL of commit `acf3b01`, before these mends, and every
figure of layout, sign-off and the own checks in this file is of that
RTL (record layout-acf3b01). Of the layout of the mended RTL, at this
commit, the partition's run fe-34 is routed and meets setup and hold in
the flow's own timing (record fe-34), and the top on its views (whose
change round now also takes the crossing rebalance of run top-46) and the
late change of both levels were being built. No sign-off run or own check
had been made on them.

The top has the closure floorplan and grid of *floorplan and clocking*,
section 7: the 149 north pins over the channel's north end, port buffers
and repeaters in the channel, slew repair on the global routes and on the
extracted wires, and M7 straps over the partitions joined to their M6
pins. Every stage from the tree on reads the parasitics before the
constraints, so the port budgets count from the mean clock arrival of the
wires at hand, and the repair round on the routed partition mends the
port registers, setup and hold endpoints that the flow leaves (section
7.5).

The partition of record is run fe-31 and the top of record is run top-43
(on fe-31's views), with the late change as eco-4 and eco-10; release
1.0 was made on top-37 and eco-6, as described below. The late change of specification section 8 (the
edit-distance limit) is built as an ECO on those final databases
(`make eco`): run eco-4 adds 290 cells to fe-31's final database,
removes 11, moves none and routes 381 nets; run eco-6 adds 137 cells to
top-37's (the 16 limit registers, one `AO21` ahead of each upper read
data register, and repair buffers), removes the 64 tie cells of the
partitions' `cfg_spare` pins, moves none and routes 186 nets with no
router marker. Pins, pin order, outline and placement of both ECO levels
are held to the frozen databases by sign-off's `frozen` check.

The inputs' hold budgets of the partition come from the flat timing at FF
of runs fe-28 and top-28 (*floorplan and clocking*, section 5.1), and the
flat check fails where a budget exceeds the measured arrival.

## Targets and measured results

The following table gives the specification's targets against the
measured figures. "Release" means the `make signoff` of commit `6b69223`
described above.

| Target                          | Limit                          | Measured                                         | Run                       | Commit  |
|---------------------------------|--------------------------------|--------------------------------------------------|---------------------------|---------|
| Testbench against the model     | every run passes               | 15 of 15 and 16 of 16 items at the two levels, also with the late change | release | 6b69223 |
| Mutants caught                  | 26 of 30, 14 of 20 control     | partition 29 of 30 and 18 of 20, top 27 of 30 and 20 of 20; late change 30 of 30 and 18 of 20, top 27 of 30 and 20 of 20 | release | 6b69223 |
| Coverage, lines and branches    | at least 90% each              | 99.9% and 99.7% (partition), 99.9% and 99.7% (top) | release                 | 6b69223 |
| Throughput, workload            | at most 2,100 cycles per kbase | 2,021 (RTL, partition and top gate-level runs)   | release                   | 6b69223 |
| Throughput, four equal wells ending together | at most 2,100     | 2,096                                            | release                   | 6b69223 |
| Throughput, drain               | -                              | 2,345                                            | release                   | 6b69223 |
| Routed setup at SS, partition   | 0 ps or better                 | +6.1 ps (late change +4.0 ps)                    | release, fe-31 and eco-4  | 6b69223 |
| Routed hold, partition          | 0 ps or better                 | +7.1 ps, worst mode (late change +4.9 ps)        | release, fe-31 and eco-4  | 6b69223 |
| Port register skew, partition   | at most 45.45 ps               | 44.8 ps, 389 port registers                      | release, fe-31            | 6b69223 |
| DRC, LVS, router, partition     | clean                          | pass, no judged DRC marker on 65 of 324 windows, router 0 violations (both) | release | 6b69223 |
| Static IR drop, partition       | at most 1%                     | 0.71%                                            | release, fe-31            | 6b69223 |
| Power, partition at TT          | -                              | 64.2 mW on the workload (late change 64.1 mW)    | release                   | 6b69223 |
| Cells, partition routed         | planned 48,000 (corrected)     | 60,626 placed and routed, 53,056 synthesized     | release, fe-31            | 6b69223 |
| Cells, block at all levels      | about 95,000 (requirements), corrected in specification section 1.2.1 | 208,123 logic cells: four partitions at 49,187 and the top's 11,375 | release, top-37 | 6b69223 |
| Routed setup and hold, top      | 0 ps or better                 | +9.5 ps setup, +5.5 ps hold (late change the same to 0.1 ps) | release, top-37 and eco-6 | 6b69223 |
| Port register skew, top         | at most 45.45 ps               | 43.1 ps                                          | release, top-37           | 6b69223 |
| Slew, capacitance, fanout, top  | at most 320 ps slew            | pass at every corner and mode (both)             | release                   | 6b69223 |
| Gate-level runs                 | every run passes               | 24 of 24 at each of the four levels              | release                   | 6b69223 |
| Static IR drop, top             | at most 2% (3% shared out)     | 2.88% by sign-off with each partition at 16 points (open as a tool item); 1.38% VSS and 1.02% VDD at the partitions' joins and 1.56% at the top's cells by the own check | release, top-37 | 6b69223 |
| Power, block at TT              | -                              | 287.7 mW (late change 287.2 mW)                  | release                   | 6b69223 |
| DRC, LVS, equivalence, top      | clean                          | pass: no judged DRC marker on 336 of 1,680 windows, LVS and equivalence pass, router 0 violations (both) | release | 6b69223 |
| Flat timing, both levels        | 0 ps or better                 | SS -1.8 ps (late change -1.0 ps), FF +6.3 ps (+4.9 ps) | release           | 6b69223 |
| Outline, pins, SRAMs            | 174.96 um partition, 415.26 x 394.74 um die, 34 SRAMs | as locked; the late change keeps pins, pin order, outline and placement | release | 6b69223 |
| Crossing skew, `aclk` to `clk`  | at most 45 ps at every corner  | miss: -53.9 ps at SS, -45.5 ps at TT, 40.1 ps at FF | top-43, `make targets` | 19adfc5 |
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
- Complete RTL of both levels at `BAND_W` 48, with unit benches, and the
  changes after the freeze that sign-off lines called for.
- Top-level testbench: all twelve runs pass against the model, also from
  random start values, and hold the throughput figures to 2,100 cycles
  per kbase; mutants and coverage meet their bars, and the four-state
  simulation passes.
- The three faults of the partition's RTL named under Design state,
  mended, each with a testbench phase that fails before the mend. CI runs
  the bench, coverage and mutants of both levels, frozen and with the
  late change (the late change's top without mutants, which `make
  signoff` runs), the early runs of all four, and the four-state
  simulation of both designs.
- Constraints by mode for both levels and a Tcl flow that takes both
  levels from synthesis through routing, a repair round on the routed
  database, GDS and timing views, with scan chains stitched by location.
- Partition, run fe-31: `SIGNOFF PASS fold_engine` with the release bars,
  and again with the budgets of single pins derived on the final tops
  (setup +3.3 ps, build from an empty folder).
- Late change on the partition, run eco-4: `SIGNOFF PASS fold_engine_eco`
  with the release bars, pins, pin order, outline and placement held to
  fe-31, and again with the derived budgets (setup +1.1 ps).
- Top, run top-43, and its late change, run eco-10 (as top-37 and eco-6
  in the release): every check of sign-off but the drop check passes
  (setup, hold, slew, port skew, equivalence, LVS, DRC on the sampled
  windows, the 24 gate-level runs, levels, and for the late change the
  frozen pins, pin order, outline and placement).
- Hand-off views of both levels, frozen and with the late change, and the
  pin order of both levels (`doc/pins_fold_engine.rst`,
  `doc/pins_ccs_top.rst`).

Open (each in `signoff/pending` or listed here):
- Layout of the mended RTL: the partition is routed (run fe-34), the
  top and the late change are not, and none has had a sign-off run. The
  databases of record, and every layout, sign-off and own-check figure
  here, are of the RTL before the three mends.
- Top and its late change: sign-off's drop check reads 2.81% on VSS and
  2.88% on VDD against 2% (signoff 1.6d, tried again in the release run,
  on top-43 and on top-43 built again from an empty folder).
  It feeds each partition's current at 16 points on M1, where the layout
  joins each partition at 512 V6 arrays a net, so the item is open as a
  tool item and the own check (`make ir-top`) stands in; it passes on
  top-37 with 1.38% on VSS and 1.02% on VDD at the joins and 1.56% at the
  top's own cells, and on eco-6 and eco-7 with the same figures, and on
  top-43 with 1.38%, 1.02% and 1.54%. The
  top's verdict is therefore OPEN, not PASS, and the top is not signed
  off.
- Flat timing at SS fails on fe-31 and top-43, and on eco-4 and eco-10,
  on one count: two partition pins are used beyond the partition's room,
  `rec_ready` (338.6 ps of 294 ps) and `beat_data[39]` (635.4 ps of
  624 ps), with the budgets of single pins derived on those tops; the
  slack (+7.5 ps) and the slew rule pass. The partition's port register
  branch, early at SS and late at FF, is the cause (see above); run
  top-44, which moved the top's registers of those pins, was worse and is
  not kept. On the release's databases (top-37, eco-7) the check also
  failed on slack and on 15 and 17 pins over their slew limit, and before
  the derived budgets on nine groups of pins.
- Flat timing at FF passes on top-43 by 0.4 ps (`u_eng2/evt_well_reg` to
  `u_counters.engine_well[2]_reg`), a thin margin.
- Crossing skew: the skew between `aclk` and `clk` at the crossing
  registers is -53.9 ps at SS and -45.5 ps at TT on top-43, a miss of
  the specification's limit of 45 ps at every corner (section 2.1; met
  on top-37); every crossing meets setup and hold at sign-off. The tree step balances `aclk` on placement estimates, and on
  the extracted wires its crossing registers stand about two pad buffers
  late. Top-44's change round took one pad off and met the bar (19.8 ps
  at SS), on a top not kept for its flat timing, and the same round alone
  on top-43 (run top-45) took two off and met it at every corner
  (-25.6 ps at SS), and with its fault fixed (run top-46) at -34.6 ps;
  neither is yet the top of record (see above).
- In the release run the `checks` step stopped at the first failing own
  check, so its flat timing at FF, targets and drop check, and the late
  change's flat timing at FF and drop check, were run after it by hand on
  the same build. `make signoff` now keeps going past a miss (after the
  release).
- The late change's targets are not run, since it moves no cell and adds
  no register to a chain.
- Three mutants drawn at the top survive in both top sign-offs, all in
  the partition's frozen logic: `fold_band.sv:913` (the end column's
  select, whose two inputs are equal whenever it is loaded),
  `fold_adapter_matcher.sv:319` (the matcher's reset of its candidate,
  which the first call of every well clears) and `fold_pass_buffer.sv:109`
  (the pass buffer's turn, which changes only a cycle of order). The
  partition's sign-off in the release run also left
  `fold_accumulator.sv:283` (the write-back buffer), caught after the
  release by the `hazards` case, and it and the late change's leave
  `fold_accumulator.sv:255` (`!merge` stuck at 1, a bank read whose data
  is never used) and `fold_band.sv:823` (the band's minimum search
  without its reset). Every bar is met. No test was found for the five
  that remain; runs on mutated copies that show why are described in
  *Verification of the read folder*, section 3.
- The partition's Liberty views now set a 160 ps slew limit on its data
  inputs (top-43); the release's views did not, and on top-37 the flat
  timing found 15 pins inside the partitions over 320 ps (17 on eco-7).
- Port register skew of the partition passes by 0.65 ps (fe-31).
- The 58 registers that the late change adds to each partition (and the
  16 of the register file) are plain flops on no scan chain.
- The top's repair round left slew misses at random in runs top-33 to
  top-36 (2 pins each), and top-41 one (a lone far load), because its
  full reroute moves long nets between layers; top-37 and top-43 have
  none, but the margin is not known.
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
    make four-state          # four-state simulation of the top after reset, frozen and late change
    make coverage            # the sign-off command's coverage check at both levels
    make gds                 # both levels from synthesis to GDS and timing views
    make checks              # scan shift, flat timing, targets and the top's own drop check on the final databases
    make checks-bad          # the own checks on their bad inputs, each of which must fail
    make checks-eco          # scan shift, flat timing and the top's own drop check on the late change's databases
    make views               # hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC)
    make pin-order           # pin order of both levels from their final databases
    make unit-area           # cells and area by unit from the synthesized netlists
    make pictures            # placed and routed layout pictures
    make eco-rtl eco-tb      # patched copies of the RTL and testbench for the late change
