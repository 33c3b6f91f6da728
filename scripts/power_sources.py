#!/usr/bin/env python3
# ============================================================================
# power_sources.py: supply points for the static IR-drop analysis
# ============================================================================
"""Print the [power] sources of a level's sign-off configuration.

partition: the via arrays where the top's M7 straps cross the partition's
M6 supply pins, in the partition's own coordinates (instance u_eng0, R0).
top: the chip's power bumps over the block, as points along every M9 strap
of the bump's net under its pad.

The straps are read from the top's routed DEF, because pdngen's order of
the two nets within a pitch is not the order of the domain's nets.
"""

import argparse
import re
import sys

BUMP_PITCH = 43.2
BUMP_PAD = 16.0
PAD_POINTS = 5


def def_straps(def_file, layer, within=None):
    """Centres of each supply net's upright straps on a layer, in um, of
    those that reach into the span of y given."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.find("\nSPECIALNETS")
    if start < 0:
        sys.exit(f"{def_file}: no SPECIALNETS")
    section = text[start:text.index("END SPECIALNETS", start)]
    straps = {}
    net = None
    for line in section.splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        match = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if match and match.group(2) == match.group(4):
            low, high = sorted((int(match.group(3)) / units, int(match.group(5)) / units))
            if within and (high <= within[0] or low >= within[1]):
                continue
            straps.setdefault(net, set()).add(int(match.group(2)) / units)
    for name in ("VDD", "VSS"):
        if name not in straps:
            sys.exit(f"{def_file}: no {layer} strap of {name}")
    return {name: sorted(centres) for name, centres in straps.items()}


def instance_origin(def_file, instance):
    """Lower-left corner of a placed instance, in um."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(rf"^\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                      text, re.M)
    if not match:
        sys.exit(f"{def_file}: no placed instance {instance}")
    if match.group(3) != "N":
        sys.exit(f"{def_file}: {instance} is not in orientation R0")
    return int(match.group(1)) / units, int(match.group(2)) / units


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


def lef_size(lef):
    """Height of the LEF macro, in um."""
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(lef).read(), re.M)
    if not match:
        sys.exit(f"{lef}: no SIZE")
    return float(match.group(2))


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
    origin_x, origin_y = instance_origin(args.def_file, "u_eng0")
    side = lef_size(args.lef)
    straps = def_straps(args.def_file, "M7", (origin_y, origin_y + side))
    for net in ("VDD", "VSS"):
        layer_of[net] = "M6"
        points = []
        for x0, y0, x1, y1 in lef_pins(args.lef, net):
            for centre in straps[net]:
                x = round(centre - origin_x, 3)
                if x0 <= x <= x1:
                    points.append((x, (y0 + y1) / 2))
        if not points:
            sys.exit(f"{args.def_file}: no M7 strap of {net} crosses the partition's pins")
        print_points(net, sorted(points, key=lambda point: (point[1], point[0])))


def top(args):
    die, core = die_and_core(args.def_file, args.core_margin)
    straps = def_straps(args.def_file, "M9")

    # Bump columns every bump pitch, on the VDD straps
    every = round(BUMP_PITCH / strap_pitch(straps["VDD"]))
    columns = straps["VDD"][every // 2::every]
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
                centre = min(straps[net], key=lambda x: abs(x - xc))
                under = [x for x in straps[net] if abs(x - centre) + 1.0 <= BUMP_PAD / 2]
                if not under:
                    sys.exit(f"no {net} strap under the bump at {xc:.3f}, {yc:.3f}")
                for x in under:
                    for index in range(PAD_POINTS):
                        points.append((x, yc + (index - (PAD_POINTS - 1) / 2) * step))
        print_points(net, points)


def strap_pitch(centres):
    """Pitch of one net's straps."""
    if len(centres) < 2:
        sys.exit("fewer than two straps of a net")
    return round(centres[1] - centres[0], 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("--lef", default="build/fold_engine/fold_engine.lef")
    parser.add_argument("--def-file", default="build/ccs_top/9_final.def")
    parser.add_argument("--core-margin", type=float, default=2.16)
    args = parser.parse_args()
    print("# generated by scripts/power_sources.py")
    partition(args) if args.level == "partition" else top(args)


if __name__ == "__main__":
    main()
