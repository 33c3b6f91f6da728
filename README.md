# Monsaraz-CCS circular-consensus read folder

`ccs_top` folds the polymerase reads of a long-read sequencer into
circular-consensus records. Reads arrive on a 64-bit link on the west edge,
a dispatcher hands each well to one of four hardened `fold_engine`
partitions, each engine cuts its reads at the hairpin adapters, aligns every
pass to the well's first pass on a banded edit-distance array and
accumulates per-position records, and a packer sends the consensus records
east as 256-bit AXI4-Stream beats. The chip's 257-wire sensor-trace bus
crosses the block through two register stations. The block is built in
ASAP7 at 1.1 GHz, with 34 SRAMs.

Layout: not yet placed (see Status).

## Targets and measured results

The following table gives the targets of the specification against the
figures measured so far, with the run and commit that made each figure.

| Target                        | Limit                  | Measured | Run | Commit |
|-------------------------------|------------------------|----------|-----|--------|
| Core clock                    | 909 ps at SS, 5% OCV   | -        | -   | -      |
| Placed WNS, each level        | no worse than -45 ps   | -        | -   | -      |
| Cells as placed, partition    | about 21,000           | -        | -   | -      |
| Cells as placed, total        | about 95,000           | -        | -   | -      |
| SRAMs                         | 34                     | 34 (RTL) | -   | -      |
| Throughput                    | 2,100 cycles per kbase | -        | -   | -      |
| SLVT share                    | at most 35% of cells   | -        | -   | -      |
| Static IR drop                | 2% top, 1% partition   | -        | -   | -      |
| Partition starting utilization| 54%                    | -        | -   | -      |

## Status

Closed: nothing is signed off yet.

Open: the whole flow. The specification, the reference model, the RTL, the
testbench, the constraints and the flow through placement are being built.

## Repository

| Path              | Contents                                                    |
|-------------------|-------------------------------------------------------------|
| `doc/`            | Specification, interfaces, integration notes, design review |
| `rtl/`            | SystemVerilog: `top/`, `engine/`, `common/` wrappers, `macros/` models |
| `model/`          | Reference model and the test case generator                 |
| `tb/`             | Top-level testbench                                         |
| `tests/cases/`    | Generated test cases (stimulus and expected packets)        |
| `tests/unit/`     | Unit benches                                                |
| `constraints/`    | SDC by level and mode                                       |
| `flow/`           | Tcl flow library and per-block setup, floorplan, clock and ECO files |
| `signoff/`        | Sign-off configurations and the locked limits               |
| `designs/`        | Design descriptions for the sign-off command, written by `scripts/designs.py` |
| `runs/`           | Run table, run records and layout pictures                  |

## Tools

The project needs the machine's EDA tools: Yosys (with `read_slang`),
OpenROAD, Verilator, KLayout, Python 3, and the sign-off command `signoff`,
which is the project's sign-off. Only `SIGNOFF PASS` from that command is
signed off.

## Use

    make test        # the checks that CI runs (.ci/run)
    make model       # the reference model's own tests
    make signoff     # every level to GDS, then the sign-off runs
