#!/usr/bin/env python3
# ============================================================================
# designs.py: writes designs/ccs_top.json and designs/fold_engine.json, and
# the late change's designs/ccs_top_eco.json and designs/fold_engine_eco.json
# ============================================================================

import importlib.util
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def sources(folder):
    return sorted(str(path.relative_to(root)) for path in (root / folder).glob("*.sv"))


common = sources("rtl/common")
top_only = [path for path in common if "256x256" in path]
common = [path for path in common if path not in top_only]
engine = sources("rtl/engine")
top = sources("rtl/top")
# The four-state and scan shift benches have their own scripts.
bench = [path for path in sources("tb") if "/ccs_tb" in path]
bench = [path for path in bench if path.endswith("ccs_tb.sv")] + [path for path in bench if not path.endswith("ccs_tb.sv")]

runs = ["workload", "inserts400", "inserts2000", "errors", "core_reset", "axi_reset",
        "resets", "limits", "registers", "trace", "drain", "hazards"]
plusargs = [f"+test={run}" for run in runs]

lineage = {"kind": "own", "documents": []}

top_design = {
    "top": "ccs_top",
    "files": common + top_only + engine + top,
    "inc": [],
    "clocks": [
        {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
        {"port": "aclk", "period_ns": 1.818, "target_ns": 1.818},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": True}],
    "bench": {"top": "ccs_tb", "files": bench, "inc": [], "data": ["tests/cases"],
              "seconds": 40, "plusargs": plusargs},
    "spec": "doc/specification.rst",
    "model": "model/ccs_model.py",
    "macros": ["fold_engine", "fakeram7_256x256", "fakeram_256x128", "fakeram7_256x34", "fakeram7_128x64"],
    "platform": "asap7",
    "flow": {"config": "flow/ccs_top/setup.tcl",
             "sdc": ["constraints/ccs_top.func.sdc"]},
    "goal": {"figure": "bench_cycles_per_kbase", "claimed": None},
    "lineage": lineage,
}

engine_design = {
    "top": "fold_engine",
    "files": common + engine,
    "inc": [],
    "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "ccs_tb", "files": top_only + top + bench, "inc": [], "data": ["tests/cases"],
              "seconds": 40, "plusargs": plusargs, "instance": "dut.u_eng0"},
    "spec": "doc/specification.rst",
    "model": "model/ccs_model.py",
    "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeram7_128x64"],
    "platform": "asap7",
    "flow": {"config": "flow/fold_engine/setup.tcl",
             "sdc": ["constraints/fold_engine.func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": lineage,
}

# The late change: RTL of the patched copy (make eco-rtl) and the patched
# testbench (make eco-tb). The bench runs the frozen cases that the case
# generator of the late change keeps as they are, then its own cases,
# which carry the other frozen cases as phases.
eco_generator = importlib.util.spec_from_file_location("eco_make_cases", root / "eco" / "tests" / "make_cases.py")
eco_tests = importlib.util.module_from_spec(eco_generator)
eco_generator.loader.exec_module(eco_tests)
eco_plusargs = [f"+test={run}" for run in eco_tests.FROZEN_RUNS] + \
               [f"+test={case} +cases=eco/tests/cases" for case in eco_tests.CASES]
for run in eco_tests.FROZEN_RUNS:
    if run not in runs:
        raise SystemExit(f"designs.py: frozen run {run} is not in the frozen bench")
if len(eco_plusargs) > 12:
    raise SystemExit(f"designs.py: the changed design's bench has {len(eco_plusargs)} runs, sign-off takes 12")


def eco_path(path):
    if path.startswith("rtl/"):
        return "build/eco/" + path
    if path.startswith("tb/"):
        return "build/eco/" + path
    return path


def eco_design(design):
    changed = json.loads(json.dumps(design))
    changed["files"] = [eco_path(path) for path in changed["files"]]
    changed["bench"]["files"] = [eco_path(path) for path in changed["bench"]["files"]]
    changed["bench"]["data"] = ["tests/cases", "eco/tests/cases"]
    changed["bench"]["plusargs"] = eco_plusargs
    return changed


designs = (("ccs_top", top_design), ("fold_engine", engine_design),
           ("ccs_top_eco", eco_design(top_design)), ("fold_engine_eco", eco_design(engine_design)))
for name, design in designs:
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}")
