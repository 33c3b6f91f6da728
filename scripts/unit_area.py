#!/usr/bin/env python3
# ============================================================================
# unit_area.py: cells, flops and area by unit of a netlist
# ============================================================================

import argparse
import collections
import re
import sys

# ----------------------------------------------------------------------------
# Units by instance prefix
# ----------------------------------------------------------------------------

# Longest prefix first. A unit of None leaves the instance out of the table
# (the top's partitions, which its netlist holds as black boxes).
UNITS = {
    "fold_engine": [
        ("u_front.u_beat_queue",        "Beat queue"),
        ("u_front.u_ingress",           "Call issue"),
        ("u_front.u_matcher",           "Adapter matcher"),
        ("u_front.u_writer",            "Subread writer"),
        ("u_front.u_pass_buffer",       "Pass buffer"),
        ("u_front.u_template_store",    "Template store"),
        ("u_front.u_control",           "Front-end control"),
        ("u_front",                     "Front end, own"),
        ("u_band.g_traceback",          "Traceback store"),
        ("u_band.u_minimum",            "Band minimum search"),
        ("u_band",                      "Band array"),
        ("u_walker",                    "Walker"),
        ("u_accumulator",               "Record accumulator"),
        ("u_emitter",                   "Emitter"),
        ("",                            "Partition, own"),
    ],
    "ccs_top": [
        ("u_ingress",                   "Ingress port"),
        ("u_dispatcher",                "Dispatcher"),
        ("u_station1",                  "Trace station 1"),
        ("u_station2",                  "Trace station 2"),
        ("u_regfile",                   "Register file"),
        ("u_counters",                  "Counters"),
        ("u_packer.u_queue",            "Packer queue"),
        ("u_packer",                    "Packer"),
        ("u_stream_port",               "Stream port"),
        ("u_eng0",                      None),
        ("u_eng1",                      None),
        ("u_eng2",                      None),
        ("u_eng3",                      None),
        ("",                            "Top, own"),
    ],
}
SPARE        = "Spare cells"
TAPS         = "Taps"
UNATTRIBUTED = "Unattributed"
RULES        = ("name", "synthesis", "net", "fanout", "fanin", "none")

FLOP      = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ANONYMOUS = re.compile(r"_\d+_")


def library(lef_files):
    """Size, output pins and class of every master in the LEF files."""
    masters = {}
    name = pin = None
    for path in lef_files:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"area": 0.0, "outputs": set(), "block": False}
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(re.sub(r"\[\d+\]$", "", pin))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = pin = None
    return masters


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Yosys and OpenROAD both write one instance per statement. Escaped names
# run to the next white space and may hold brackets and dots.
HEADER = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PIN    = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
NET    = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)|\d+'[hbd][0-9a-fA-FxXzZ]+")
KEYWORDS = {"module", "wire", "input", "output", "inout", "reg", "assign", "endmodule"}


def read_netlist(path, module):
    """Cells of one module of a flat netlist: (master, name, {pin: nets})."""
    text = open(path).read()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {module}")
    body = text[start.end():text.index("\nendmodule", start.end())]
    cells = []
    for match in HEADER.finditer(body):
        if match.group(1) in KEYWORDS:
            continue
        end = body.index(");", match.end() - 1)
        pins = {}
        for pin, expression in PIN.findall(body[match.end() - 1:end + 1]):
            pins[pin] = [escaped or re.sub(r"\s+", "", plain)
                         for escaped, plain in NET.findall(expression) if escaped or plain]
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return cells


def unit_of(name, units):
    """Unit of an instance path, the first prefix that matches."""
    for prefix, unit in units:
        if not prefix or name == prefix or name.startswith((prefix + ".", prefix + "[")):
            return unit
    return False


def hierarchy(name):
    """Instance part of a cell or net name, empty at the top level."""
    base = re.sub(r"\[\d+\]$", "", name)
    return base.rsplit(".", 1)[0] if "." in base else ""


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def attribute(cells, masters, units, known=None):
    """Unit of every cell and the rule that gave it. known maps the names of
    a synthesized netlist to their units, for a netlist after placement."""
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        outputs = masters[master]["outputs"] if master in masters else set()
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in outputs else loads)[net].append(index)

    unit = [None] * len(cells)
    rule = [None] * len(cells)

    # Taps, spare cells and cells named in the RTL's hierarchy
    for index, (master, name, pins) in enumerate(cells):
        if PHYSICAL.match(master):
            unit[index], rule[index] = TAPS, "name"
        elif name.startswith("spare_"):
            unit[index], rule[index] = SPARE, "name"
        elif known is not None and name in known:
            unit[index], rule[index] = known[name], "synthesis"
        elif unit_of(name, units) is None:
            unit[index], rule[index] = None, "name"
        elif (known is None and not ANONYMOUS.fullmatch(name)) or "." in name:
            unit[index], rule[index] = unit_of(hierarchy(name), units), "name"

    # Other cells that drive a net named inside a unit
    for index, (master, name, pins) in enumerate(cells):
        if rule[index]:
            continue
        outputs = masters[master]["outputs"] if master in masters else set()
        named = [unit_of(hierarchy(net), units) for pin, nets in pins.items() if pin in outputs for net in nets
                 if "." in net]
        named = [found for found in named if found]
        if named:
            unit[index], rule[index] = collections.Counter(named).most_common(1)[0][0], "net"

    # Then from the units that their outputs feed, and last from their inputs.
    # A cell waits until every neighbour on that side has a unit, so a cone is
    # settled from its register back. Partitions, taps and spare cells cast no
    # vote.
    def spread(direction):
        neighbours = []
        for index, (master, name, pins) in enumerate(cells):
            outputs = masters[master]["outputs"] if master in masters else set()
            found = []
            for pin, nets in pins.items():
                if (pin in outputs) == (direction == "fanout"):
                    for net in nets:
                        found += (loads if direction == "fanout" else drivers)[net]
            neighbours.append([other for other in found if unit[other] not in (TAPS, SPARE)
                               and not (rule[other] and unit[other] is None)])
        waiting = [index for index in range(len(cells)) if not rule[index]]
        strict = True
        while waiting:
            changes = {}
            for index in waiting:
                votes = collections.Counter(unit[other] for other in neighbours[index] if rule[other])
                if not votes or (strict and any(not rule[other] for other in neighbours[index])):
                    continue
                best = max(votes.values())
                changes[index] = sorted(found for found, count in votes.items() if count == best)[0]
            if not changes and not strict:
                return
            strict = not changes
            for index, found in changes.items():
                unit[index], rule[index] = found, direction
            waiting = [index for index in waiting if not rule[index]]

    spread("fanout")
    spread("fanin")
    for index in range(len(cells)):
        if not rule[index]:
            unit[index], rule[index] = UNATTRIBUTED, "none"
    return unit, rule


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column < 2 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module", choices=sorted(UNITS))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--synthesis", help="synthesized netlist whose units the cells of the same name take")
    parser.add_argument("--units-out", help="write each instance and its unit, tab-separated")
    parser.add_argument("--rules", action="store_true", help="also print the cells given by each rule")
    options = parser.parse_args()

    masters = library(options.lef)
    cells = read_netlist(options.netlist, options.module)
    unknown = sorted({master for master, name, pins in cells
                      if master not in masters and master not in options.black_box})
    if unknown:
        sys.exit(f"{options.netlist}: no LEF for {', '.join(unknown)}")

    units = UNITS[options.module]
    known = None
    if options.synthesis:
        synthesized = read_netlist(options.synthesis, options.module)
        found, given = attribute(synthesized, masters, units)
        known = {name: found[index] for index, (master, name, pins) in enumerate(synthesized)}
    unit, rule = attribute(cells, masters, units, known)

    # Instances by unit in the table's order, which sets the picture's colours
    order = [name for prefix, name in units if name] + [SPARE, TAPS, UNATTRIBUTED]
    if options.units_out:
        rank = {name: position for position, name in enumerate(order)}
        with open(options.units_out, "w") as out:
            for index in sorted(range(len(cells)), key=lambda index: rank.get(unit[index], len(order))):
                out.write(f"{cells[index][1]}\t{unit[index] or cells[index][0]}\n")

    # Figures by unit
    figures = {name: collections.Counter() for name in order}
    left_out = collections.Counter()
    for index, (master, name, pins) in enumerate(cells):
        if unit[index] is None or master in options.black_box:
            left_out[master] += 1
            continue
        figure = figures[unit[index]]
        if masters[master]["block"]:
            figure["srams"] += 1
            figure["sram_area"] += masters[master]["area"]
            continue
        figure["cells"] += 1
        figure["area"] += masters[master]["area"]
        figure["flops"] += bool(FLOP.match(master))

    prefixes = {name: prefix or "top level" for prefix, name in units if name}
    rows = []
    total = collections.Counter()
    for name in order:
        figure = figures[name]
        if not figure:
            continue
        total.update(figure)
        rows.append((name, prefixes.get(name, "-"), f"{figure['cells']:,}", f"{figure['flops']:,}",
                     f"{figure['area']:,.1f}", figure["srams"] or "-",
                     f"{figure['sram_area']:,.1f}" if figure["srams"] else "-"))
    rows.append(("Total", "", f"{total['cells']:,}", f"{total['flops']:,}", f"{total['area']:,.1f}",
                 total["srams"], f"{total['sram_area']:,.1f}"))
    print(table(rows, ("Unit", "Instance", "Cells", "Flops", "Area (um2)", "SRAMs", "SRAM area (um2)")))

    # Rules
    counted = [index for index in range(len(cells)) if unit[index] is not None]
    given = collections.Counter(rule[index] for index in counted)
    print()
    print("Cells by rule: " + ", ".join(f"{label} {given[label]:,}" for label in RULES if given[label]))
    if left_out:
        print("Left out: " + ", ".join(f"{count} x {master}" for master, count in sorted(left_out.items())))
    if options.rules:
        for label in RULES:
            by_unit = collections.Counter(unit[index] for index in counted if rule[index] == label)
            if by_unit:
                print(f"  {label}: " + ", ".join(f"{name} {count:,}" for name, count in by_unit.most_common()))


if __name__ == "__main__":
    main()
