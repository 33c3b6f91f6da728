#!/usr/bin/env python3
# ============================================================================
# power_sources.py: supply points for the static IR-drop analysis
# ============================================================================
"""Print the [power] sources of a level's sign-off configuration.

partition: the via stacks where the top's M9 straps meet the partition's M6
supply pins, in the partition's own coordinates (instance u_eng0, R0).
top: the chip's power bumps over the block, as points on the M9 straps
under each bump's pad.
"""

import argparse
import re
import sys

BUMP_PITCH = 43.2
BUMP_PAD = 16.0
PAD_POINTS = 5


def m9_straps(pdn_tcl):
    """Offset, width, spacing and pitch of the top's M9 straps."""
    text = open(pdn_tcl).read()
    match = re.search(r"add_pdn_stripe -grid core -layer M9 -width ([0-9.]+) +-spacing ([0-9.]+) +"
                      r"-pitch ([0-9.]+) -offset ([0-9.]+)", text)
    if not match:
        sys.exit(f"{pdn_tcl}: no M9 stripe found")
    width, spacing, pitch, offset = (float(value) for value in match.groups())
    return offset, width, spacing, pitch


def strap_centres(start, end, offset, width, spacing, pitch, net):
    """Centres of the straps of one net between start and end (VDD first)."""
    first = offset + width / 2 + (0 if net == "VDD" else width + spacing)
    centres = []
    x = first
    while x < end:
        if x >= start:
            centres.append(round(x, 3))
        x += pitch
    return centres


def lef_pins(lef, net):
    """Rectangles of a net's M6 pins in a LEF macro."""
    text = open(lef).read()
    block = re.search(rf"PIN {net}\b(.*?)END {net}", text, re.S)
    if not block:
        sys.exit(f"{lef}: no pin {net}")
    rects = []
    layer = None
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M6":
            rects.append(tuple(float(value) for value in words[1:5]))
    if not rects:
        sys.exit(f"{lef}: pin {net} has no M6 shape")
    return rects


def die_and_core(def_file, core_margin):
    """Die corners from a DEF, and the core inside the margin."""
    text = open(def_file).read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not corners:
        sys.exit(f"{def_file}: no DIEAREA")
    x0, y0, x1, y1 = (int(value) / units for value in corners.groups())
    return (x0, y0, x1, y1), (x0 + core_margin, y0 + core_margin, x1 - core_margin, y1 - core_margin)


def print_points(net, points):
    print(f"sources.{net} = [")
    for x, y in points:
        print(f'    ["{layer_of[net]}", {x:.3f}, {y:.3f}],')
    print("]")


layer_of = {}


def partition(args):
    offset, width, spacing, pitch = m9_straps(args.pdn)
    for net in ("VDD", "VSS"):
        layer_of[net] = "M6"
        points = []
        for x0, y0, x1, y1 in lef_pins(args.lef, net):
            for x in strap_centres(x0, x1, offset, width, spacing, pitch, net):
                points.append((x, (y0 + y1) / 2))
        print_points(net, sorted(points, key=lambda point: (point[1], point[0])))


def top(args):
    offset, width, spacing, pitch = m9_straps(args.pdn)
    if args.die:
        die_width, die_height = args.die
        die = (0.0, 0.0, die_width, die_height)
        core = (args.core_margin, args.core_margin, die_width - args.core_margin, die_height - args.core_margin)
    else:
        die, core = die_and_core(args.def_file, args.core_margin)
    columns = [core[0] + x for x in strap_centres(0, core[2] - core[0], offset, width, spacing,
                                                   BUMP_PITCH, "VDD")]
    rows = []
    y = core[1] + BUMP_PITCH / 2
    while y + BUMP_PAD / 2 <= core[3]:
        rows.append(y)
        y += BUMP_PITCH
    step = BUMP_PAD / (PAD_POINTS - 1) * 0.9
    for net in ("VDD", "VSS"):
        layer_of[net] = "M9"
        points = []
        for row, yc in enumerate(rows):
            for column, xc in enumerate(columns):
                if (row + column) % 2 != (0 if net == "VDD" else 1):
                    continue
                x = xc if net == "VDD" else xc + width + spacing
                for index in range(PAD_POINTS):
                    points.append((x, yc + (index - (PAD_POINTS - 1) / 2) * step))
        print_points(net, points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--pdn", default="flow/ccs_top/pdn.tcl")
    parser.add_argument("--lef", default="build/fold_engine/fold_engine.lef")
    parser.add_argument("--def-file", default="build/ccs_top/9_final.def")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, in place of the DEF")
    parser.add_argument("--core-margin", type=float, default=2.16)
    args = parser.parse_args()
    print("# generated by scripts/power_sources.py")
    partition(args) if args.level == "partition" else top(args)


if __name__ == "__main__":
    main()
