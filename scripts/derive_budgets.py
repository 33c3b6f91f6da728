#!/usr/bin/env python3
# ============================================================================
# derive_budgets.py: partition port budgets derived on the final tops
# ============================================================================
#
# The flat timing check writes, for every partition pin of each instance,
# how much of the period the top uses at SS (budgets_pins_ss.txt: port,
# direction, the SDC's budget, the use in ps, the instance pin), and
# make port-room writes each pin's room in the partition alone (room_ss.txt:
# the pin's budget plus the partition's own setup slack there, the largest
# budget at which the partition still meets setup). This script takes the
# use tables of the final tops and the room tables of the final partitions
# named on the command line and sets the setup budget of each pin that a
# top uses beyond the plan's budget of its group (the flow's SDC):
#
#   budget = the larger of the plan's budget and half-way between the
#            pin's largest use and its least room, rounded to 1 ps, but
#            never more than that room, rounded down to 1 ps, less 1 ps
#
# so that the spare time of such a pin is shared between the levels, and
# the partition as built meets every budget. A pin whose use exceeds its
# room gets its room: the top must then come within it. Every other pin
# keeps the plan's budget, and the hold budgets (-min) stay the plan's.
#
# It writes constraints/fold_engine.budgets.sdc, which sign-off, the flat
# timing check and make port-room read after the flow's SDC, so that its
# -max delays replace the plan's for the pins named. The flow builds the
# partition to the plan's budgets, which are the tighter. Sign-off's
# [[timing.port]] figures stay the plan's, which every budget meets.
#
#   python3 scripts/derive_budgets.py --runs "top-43 eco-10" \
#       --plan constraints/fold_engine.func.sdc --out constraints/fold_engine.budgets.sdc \
#       --use build/checks/flat/budgets_pins_ss.txt --use build/checks_eco/flat/budgets_pins_ss.txt \
#       --room build/checks/flat/room_ss.txt --room build/checks_eco/flat/room_ss.txt
#
# A group that no top named measures (cfg_spare, which only the late
# change reads) fails, unless --keep names an earlier budgets file: its
# pins in that group then keep that file's budgets, and the header says
# so.
#
# Exits non-zero when a table is missing, a line does not parse, a group
# of the plan is measured on no top and not kept, a kept group has no
# line in the kept file's summary, or a pin raised has no room figure.

import argparse
import math
import re
import sys


# Budget groups: SDC variable, direction, ports as the SDC names them, the
# sign-off configuration's name patterns (first match binds, so the more
# specific names come first), and the measured groups that they cover.
GROUPS = [
    ("beat_data_in", "input", "{beat_data[*]}", ['"beat_data*"'], ["beat_data"]),
    ("beat_valid_in", "input", "beat_valid", ['"beat_valid"'], ["beat_valid"]),
    ("beat_ready_out", "output", "beat_ready", ['"beat_ready"'], ["beat_ready"]),
    ("rec_ready_in", "input", "rec_ready", ['"rec_ready"'], ["rec_ready"]),
    ("rec_valid_out", "output", "rec_valid", ['"rec_valid"'], ["rec_valid"]),
    ("rec_last_out", "output", "rec_last", ['"rec_last"'], ["rec_last"]),
    ("rec_data_out", "output", "{rec_data[*]}", ['"rec_data*"'], ["rec_data"]),
    ("cfg_len_in", "input", "{cfg_adapter_len[*]}", ['"cfg_adapter_len*"'], ["cfg_adapter_len"]),
    ("cfg_limit_in", "input", "{cfg_adapter_limit[*]}", ['"cfg_adapter_limit*"'], ["cfg_adapter_limit"]),
    ("cfg_spare_in", "input", "{cfg_spare[*]}", ['"cfg_spare*"'], ["cfg_spare"]),
    ("cfg_adapter_in", "input", "{cfg_adapter[*]}", ['"cfg_adapter*"'], ["cfg_adapter"]),
    ("event_out", "output", "{evt_busy evt_calls[*] evt_pass evt_well}", ['"evt_*"'],
     ["evt_busy", "evt_calls", "evt_pass", "evt_well"]),
    ("rst_n_in", "input", "rst_n", ['"rst_n"'], ["rst_n"]),
    ("scan_en_in", "input", "scan_en", ['"scan_en"'], []),
    ("scan_in_in", "input", "{scan_in[*]}", ['"scan_in*"'], ["scan_in"]),
    ("scan_out_out", "output", "{scan_out[*]}", ['"scan_out*"'], ["scan_out"]),
]

# Room that a raised budget leaves: sign-off extracts the partition
# itself and read the path from beat_data[24] 0.02 ps slower than make
# port-room did on the flow's parasitics (run fe-36), so a budget at the
# room rounded down missed by that much (ps).
ROOM_MARGIN = 1

# Hold budgets of the inputs in the flow's SDC, by group (ps)
HOLD = {
    "beat_data_in": "beat_data_min", "beat_valid_in": "beat_valid_min", "rec_ready_in": "record_in_min",
    "cfg_len_in": "config_in_min", "cfg_limit_in": "config_in_min", "cfg_spare_in": "config_in_min",
    "cfg_adapter_in": "config_in_min", "rst_n_in": "reset_in_min", "scan_en_in": "reset_in_min",
    "scan_in_in": "scan_in_min",
}


def fail(message):
    sys.exit(f"derive_budgets: {message}")


def plan_budgets(path):
    """Port -> (direction, max budget) and the hold variables of the flow's SDC."""
    text = open(path).read()
    values = {name: int(value) for name, value in re.findall(r"^set (\w+)\s+(\d+)\s*$", text, re.M)}
    ports = {}
    pattern = (r"^set_(input|output)_delay\s+\{\*\}\$core\s+-max\s+\$(\w+)\s+"
               r"\[get_ports (?:\{([^}]+)\}|(\w+))\]")
    for direction, name, listed, single in re.findall(pattern, text, re.M):
        if name not in values:
            fail(f"budget ${name} of {path} has no value")
        for port in (listed or single).split():
            ports[re.sub(r"\[\*\]$", "", port)] = (direction, values[name])
    if not ports:
        fail(f"no port budget found in {path}")
    return ports, values


def measured(paths):
    """(port, direction) -> largest use (ps) over the tables and instances."""
    use = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not lines or not lines[0].startswith("port"):
            fail(f"{path} has no header")
        if len(lines) < 2:
            fail(f"{path} lists no pin")
        for line in lines[1:]:
            fields = line.split()
            if len(fields) != 5 or not re.fullmatch(r"-?\d+\.\d", fields[3]):
                fail(f"line of {path} does not parse: '{line}'")
            port, direction, _, used, _ = fields
            key = (port, direction)
            use[key] = max(use.get(key, -math.inf), float(used))
    return use


def rooms(paths):
    """(port, direction) -> least room (ps) over the tables."""
    room = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if not lines or not lines[0].startswith("port"):
            fail(f"{path} has no header")
        if len(lines) < 2:
            fail(f"{path} lists no pin")
        for line in lines[1:]:
            fields = line.split()
            if len(fields) not in (7, 8) or not all(re.fullmatch(r"-?\d+\.\d", value) for value in fields[3:6]):
                fail(f"line of {path} does not parse: '{line}'")
            key = (fields[0], fields[1])
            room[key] = min(room.get(key, math.inf), float(fields[4]))
    return room


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def kept_budgets(path):
    """Group name -> (summary line, [(direction, port, used, room, budget)]) of an earlier file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    summaries = {}
    pins = []
    runs = re.search(r"room tables of runs (.*?);", "\n".join(lines[:12]))
    summaries[None] = runs.group(1) if runs else "not named"
    for number, line in enumerate(lines):
        match = re.fullmatch(r"# (\w+): plan \d+, .*", line)
        if match:
            summaries[match.group(1)] = line[2:]
        match = re.fullmatch(r"set_(input|output)_delay\s+\{\*\}\$core -max (\d+) \[get_ports \{([^}]+)\}\]", line)
        if match:
            note = re.fullmatch(r"# (\S+): use (-?\d+\.\d), room (-?\d+\.\d)", lines[number - 1]) if number else None
            if not note or note.group(1) != match.group(3):
                fail(f"line {number + 1} of {path} has no use and room line above it")
            pins.append((match.group(1), match.group(3), float(note.group(2)), float(note.group(3)),
                         int(match.group(2))))
    return summaries, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True, help="the runs whose tables are read, for the header")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--use", action="append", required=True)
    parser.add_argument("--room", action="append", required=True)
    parser.add_argument("--keep", help="an earlier budgets file whose budgets a group measured on no top keeps")
    args = parser.parse_args()
    kept_summaries, kept_pins = kept_budgets(args.keep) if args.keep else ({}, [])

    ports, _ = plan_budgets(args.plan)
    use = measured(args.use)
    room = rooms(args.room)

    rows = []
    pins = []
    for name, direction, sdc_ports, _, groups in GROUPS:
        first = re.sub(r"\[\*\]$", "", sdc_ports.strip("{}").split()[0])
        if first not in ports:
            fail(f"port {first} has no budget in {args.plan}")
        plan = ports[first][1]
        measured_pins = [(port, used) for (port, dir_), used in use.items()
                         if dir_ == direction and group_of(port) in groups]
        if groups and not measured_pins and args.keep:
            if name not in kept_summaries:
                fail(f"group {name} is measured on no top and has no line in {args.keep}")
            kept = [pin for pin in kept_pins if pin[0] == direction and group_of(pin[1]) in groups]
            pins.extend(kept)
            rows.append((name, plan, None, len(kept), 0, [], kept_summaries[name]))
            continue
        for group in groups:
            if not any(group_of(port) == group for port, _ in measured_pins):
                fail(f"group {group} ({direction}) is measured on no top")
        raised = 0
        short = []
        for port, used in sorted(measured_pins, key=lambda item: pin_order(item[0])):
            if used <= plan:
                continue
            if (port, direction) not in room:
                fail(f"{port} ({direction}) has no room figure")
            limit = room[(port, direction)]
            budget = min(math.floor(limit) - ROOM_MARGIN, max(plan, round((used + limit) / 2)))
            if used > limit:
                short.append(port)
            if budget > plan:
                pins.append((direction, port, used, limit, budget))
                raised += 1
        worst = max((used for _, used in measured_pins), default=None)
        rows.append((name, plan, worst, raised, len(measured_pins), short, None))

    with open(args.out, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("# fold_engine.budgets.sdc: port budgets derived on the final tops (ps)\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write("# Generated by scripts/derive_budgets.py from the flat timing check's\n")
        out.write(f"# use tables and make port-room's room tables of runs {args.runs};\n")
        out.write("# do not edit by hand. Read after the partition's functional SDC by\n")
        out.write("# sign-off, the flat timing check and make port-room, not by the flow.\n")
        out.write("# Each pin that a top uses beyond its group's budget in that SDC gets\n")
        out.write("# half-way between its largest use and its least room in the partition,\n")
        out.write("# at most that room; the others keep the plan's budget.\n\n")
        out.write("source /opt/signoff/sdc.tcl\nset core [at_mean_arrival clk]\n\n")
        for name, plan, worst, raised, total, short, kept in rows:
            if kept:
                out.write(f"# {name}: measured on no top named above; kept from the budgets file derived on runs "
                          f"{kept_summaries[None]}, where it read: {kept}\n")
                continue
            shown = "not timed in this mode" if worst is None else f"latest use {worst:.1f}"
            out.write(f"# {name}: plan {plan}, {shown}, {raised} of {total} pins raised")
            out.write(f"; use beyond room at {' '.join(short)}\n" if short else "\n")
        out.write("\n")
        for direction, port, used, limit, budget in sorted(pins, key=lambda item: (item[0], pin_order(item[1]))):
            command = "set_input_delay " if direction == "input" else "set_output_delay"
            out.write(f"# {port}: use {used:.1f}, room {limit:.1f}\n")
            out.write(f"{command} {{*}}$core -max {budget} [get_ports {{{port}}}]\n")

    for name, plan, worst, raised, total, short, kept in rows:
        if kept:
            print(f"{name:<16} kept from {args.keep}: {raised} pins")
            continue
        shown = "-" if worst is None else f"{worst:.1f}"
        print(f"{name:<16} plan {plan:>4}  latest {shown:>6}  {raised:>3} of {total:>3} pins raised"
              + (f"  use beyond room: {' '.join(short)}" if short else ""))


def pin_order(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


if __name__ == "__main__":
    main()
