#!/usr/bin/env python3
# ============================================================================
# frozen_except.py: the [frozen] except list of an ECO sign-off configuration
# ============================================================================
#
# The ECO round writes the names of the frozen cells that it removed to
# eco_removed.txt, one a line. This script puts exactly those names into
# the except list of the [frozen] table of the level's ECO configuration
# (signoff/LEVEL_eco.toml), and leaves every other line as it is.
#
#   python3 scripts/frozen_except.py signoff/fold_engine_eco.toml \
#       build/fold_engine/eco/eco_removed.txt
#
# It stops with an error when the configuration has no [frozen] table or
# no except entry in it, or when the list of names is missing.

import re
import sys


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    for name in names:
        if '"' in name or "\\" in name:
            sys.exit(f"{path}: name {name!r} cannot stand in a TOML string")
    return names


def format_except(names, indent=10, width=110):
    if not names:
        return "except = []\n"
    quoted = [f'"{name}"' for name in names]
    lines = []
    line = "except = ["
    for index, item in enumerate(quoted):
        piece = item + ("," if index < len(quoted) - 1 else "]")
        if len(line) + len(piece) + 1 > width and not line.endswith("["):
            lines.append(line.rstrip())
            line = " " * indent
        line += piece + " "
    lines.append(line.rstrip())
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: frozen_except.py CONFIG REMOVED_NAMES")
    config, removed = sys.argv[1:]
    names = read_names(removed)
    with open(config) as handle:
        text = handle.read()
    table = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not table:
        sys.exit(f"{config}: no [frozen] table")
    body = table.group(1)
    entry = re.search(r"^except\s*=\s*\[.*?\]\s*\n", body, re.M | re.S)
    if not entry:
        sys.exit(f"{config}: no except entry in [frozen]")
    new_body = body[:entry.start()] + format_except(names) + body[entry.end():]
    text = text[:table.start(1)] + new_body + text[table.end(1):]
    with open(config, "w") as handle:
        handle.write(text)
    print(f"{config}: {len(names)} removed cells under [frozen] except")


if __name__ == "__main__":
    main()
