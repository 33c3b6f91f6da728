#!/usr/bin/env python3
# ============================================================================
# coverage.py: line and branch figures of rtl/ per module
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

FIELD = re.compile("\x01([^\x02]*)\x02([^\x01]*)")


def read_points(paths):
    # Instances and parameter sets of a module count as one, so the key
    # leaves out the hierarchy and Verilator's suffix of the module name.
    points = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                if not line.startswith("C '"):
                    continue
                text, count = line[3:].rstrip().rsplit("' ", 1)
                fields = dict(FIELD.findall(text))
                page = fields.get("page", "")
                module = page.split("/", 1)[-1].split("__", 1)[0]
                key = (fields.get("f", ""), int(fields.get("l", 0)), fields.get("n", ""),
                       fields.get("t", ""), fields.get("o", ""), module)
                points[key] = points.get(key, 0) + int(count)
    return points


def read_exclusions(path):
    if not os.path.exists(path):
        return []
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    exclusions = table.get("exclude", [])
    for entry in exclusions:
        if not entry.get("module") or not entry.get("text") or not entry.get("reason"):
            raise SystemExit("coverage: every exclusion in %s needs module, text and reason" % path)
    return exclusions


def source_line(cache, path, number):
    if path not in cache:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                cache[path] = handle.read().split("\n")
        except OSError:
            cache[path] = []
    lines = cache[path]
    return lines[number - 1].strip() if 0 < number <= len(lines) else ""


def main():
    parser = argparse.ArgumentParser(description="Summarize Verilator line and branch coverage of rtl/")
    parser.add_argument("data", nargs="+", help="coverage.dat files of the runs")
    parser.add_argument("--exclusions", default="tests/coverage/exclusions.toml")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--uncovered", help="file that lists every point not reached")
    arguments = parser.parse_args()

    points = read_points(arguments.data)
    exclusions = read_exclusions(arguments.exclusions)
    used = [0] * len(exclusions)
    cache = {}

    # module -> kind -> [covered, total]
    table = {}
    missed = []
    excluded = 0
    for (path, number, column, kind, comment, module), count in sorted(points.items()):
        if not path.startswith("rtl/") or kind not in ("line", "branch"):
            continue
        text = source_line(cache, path, number)
        skip = False
        for index, entry in enumerate(exclusions):
            if entry["module"] == module and any(part in text for part in entry["text"]):
                used[index] += 1
                skip = True
        if skip:
            excluded += 1
            continue
        figures = table.setdefault(module, {"line": [0, 0], "branch": [0, 0]})
        figures[kind][1] += 1
        if count > 0:
            figures[kind][0] += 1
        else:
            missed.append("%s:%d %s %s  %s" % (path, number, kind, comment, text))

    for index, entry in enumerate(exclusions):
        if not used[index]:
            raise SystemExit("coverage: the exclusion of %s (%s) matches nothing" % (entry["module"], entry["text"]))
    if not table:
        raise SystemExit("coverage: no point of rtl/ in %s" % " ".join(arguments.data))

    def percent(pair):
        return 100.0 * pair[0] / pair[1] if pair[1] else 100.0

    total = {"line": [0, 0], "branch": [0, 0]}
    print("%-28s %15s %8s %15s %8s" % ("Module", "Lines", "%", "Branches", "%"))
    for module in sorted(table):
        figures = table[module]
        for kind in total:
            total[kind][0] += figures[kind][0]
            total[kind][1] += figures[kind][1]
        print("%-28s %7d / %5d %7.1f %7d / %5d %7.1f" % (
            module, figures["line"][0], figures["line"][1], percent(figures["line"]),
            figures["branch"][0], figures["branch"][1], percent(figures["branch"])))
    print("%-28s %7d / %5d %7.1f %7d / %5d %7.1f" % (
        "all of rtl/", total["line"][0], total["line"][1], percent(total["line"]),
        total["branch"][0], total["branch"][1], percent(total["branch"])))
    print("%d points excluded by %d exclusions, %d runs merged" % (excluded, len(exclusions), len(arguments.data)))

    if arguments.uncovered:
        with open(arguments.uncovered, "w") as handle:
            handle.write("\n".join(missed) + "\n")

    # every module and the whole of rtl/ must reach the minimum
    failed = []
    for module, figures in sorted(table.items()) + [("all of rtl/", total)]:
        for kind in ("line", "branch"):
            if percent(figures[kind]) < arguments.minimum:
                failed.append(module)
                print("coverage: %s %s coverage %.1f%% is below %.0f%%"
                      % (module, kind, percent(figures[kind]), arguments.minimum))
    print("COVERAGE %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
