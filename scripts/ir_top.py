#!/usr/bin/env python3
# ============================================================================
# ir_top.py: supply sources and power settings for the top drop check
# ============================================================================

import json
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"IR TOP FAIL: {message}")
    sys.exit(1)


def load(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        with path.open("rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} does not parse: {error}")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


if len(sys.argv) != 4:
    fail("usage: ir_top.py CONFIG ENGINE_REPORT OUTPUT")
config_path = Path(sys.argv[1])
engine_report = Path(sys.argv[2])
output = Path(sys.argv[3])

# Configuration and its included limits
config = load(config_path)
includes = config.get("include", [])
if isinstance(includes, str):
    includes = [includes]
tables = [config] + [load(Path(name)) for name in includes]

limit_pct = None
macro_mw = {}
sources = {}
for table in tables:
    limit_pct = table.get("limits", {}).get("ir_drop_pct", limit_pct)
    power = table.get("power", {})
    macro_mw.update(power.get("macro_mw", {}))
    for net, points in power.get("sources", {}).items():
        sources.setdefault(net, []).extend(points)
if limit_pct is None:
    fail(f"no ir_drop_pct in {config_path} or its includes")

lines = [f"set limit_pct {limit_pct}"]
for net in ("VDD", "VSS"):
    points = sources.get(net, [])
    if not points:
        fail(f"{config_path} gives no sources.{net} in its [power] table")
    for point in points:
        if len(point) != 3:
            fail(f"source {point} of {net} is not [layer, x, y]")
    entries = [f"{{{layer} {float(x):.4f} {float(y):.4f}}}" for layer, x, y in points]
    lines.append(f"set sources({net}) {tcl_list(entries)}")
lines.append("set macro_mw " + tcl_list(f"{name} {value}" for name, value in sorted(macro_mw.items())))

# The partition's own sign-off run gives its power when the top's report
# carries none for the instance.
engine_mw = ""
if engine_report.is_file():
    figures = json.loads(engine_report.read_text()).get("figures", {})
    if "power_mw" in figures:
        engine_mw = f"{figures['power_mw']:.6f}"
lines.append(f"set engine_power_mw {{{engine_mw}}}")
lines.append(f"set engine_power_source {{{engine_report}}}")

output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(lines) + "\n")
print(f"sources: {len(sources['VDD'])} VDD, {len(sources['VSS'])} VSS from {config_path}")
