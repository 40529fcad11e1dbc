#!/usr/bin/env python3
"""Write both levels' design JSON from the RTL folder and the one list of bench runs."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# BENCH RUNS
RUNS = [
    "+test=workload",
    "+test=resets",
    "+test=reset_min",
    "+test=backpressure",
    "+test=policing",
    "+test=ridges",
    "+test=commit_header",
    "+test=bist_traffic",
    "+test=ahb_tap",
    "+test=slow_source",
    "+test=bist_faults",
    "+test=history_restart",
]
BENCH_TOP = "ixr_tb"
BENCH_FILE = "tb/ixr_tb.sv"
BENCH_SECONDS = 40

SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# core clock of the 140 MHz grade
CORE_PERIOD_NS = 7.143


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def modules():
    """Module name to (file, names of the modules it instantiates)."""
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = strip_comments(path.read_text())
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            found[name] = path
    tree = {}
    for name, path in found.items():
        text = strip_comments(path.read_text())
        used = {other for other in found if other != name
                and re.search(rf"^\s*{other}\s*(#|\w+\s*\()", text, re.M)}
        tree[name] = (path, used)
    return tree


def subtree(tree, top):
    seen = []
    pending = [top]
    while pending:
        name = pending.pop()
        if name in seen or name not in tree:
            continue
        seen.append(name)
        pending.extend(sorted(tree[name][1]))
    return seen


def ordered(paths):
    """Packages first, then the rest by name."""
    names = sorted({str(path.relative_to(ROOT)) for path in paths})
    return [name for name in names if name.endswith("_pkg.sv")] + [name for name in names if not name.endswith("_pkg.sv")]


def bench_files(extra):
    names = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*.sv")) if (ROOT / "tb").is_dir() else []
    # The sign-off bench is one file with its packages. The lane-level bench
    # and the netlist harnesses run outside sign-off.
    packages = [name for name in names if name.endswith("_pkg.sv")]
    return extra + packages + [BENCH_FILE]


def common(top, files):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": None,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "bench": None,
        "spec": "doc/plan.rst",
        "model": "model/ixr_model.py",
        "macros": [],
        "platform": "ihp-sg13g2",
        "flow": None,
        "goal": None,
        "lineage": {"kind": "own", "documents": []},
    }


def designs():
    tree = modules()
    missing = [name for name in ("ixr_pkg", "ixr", "ixr_lane") if not (ROOT / "rtl" / f"{name}.sv").exists()]
    if missing:
        raise SystemExit(f"rtl/{missing[0]}.sv is missing")
    package = [ROOT / "rtl" / "ixr_pkg.sv"]
    every = ordered(package + [path for path, _ in tree.values()])
    lane = ordered(package + [tree[name][0] for name in subtree(tree, "ixr_lane")])
    rest = [name for name in every if name not in lane]

    top = common("ixr", every)
    top["clocks"] = [
        {"port": "clk", "period_ns": CORE_PERIOD_NS, "target_ns": CORE_PERIOD_NS},
        {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
        {"port": "tck", "period_ns": 50.0, "target_ns": 50.0},
    ]
    top["more_resets"] = [
        {"port": "hresetn", "active": "low", "sync": False},
        {"port": "trst_n", "active": "low", "sync": False},
    ]
    top["bench"] = {"top": BENCH_TOP, "files": bench_files([]), "inc": [], "data": ["tests/cases"],
                    "seconds": BENCH_SECONDS, "plusargs": RUNS}
    top["macros"] = SRAMS + ["ixr_lane"]
    top["flow"] = {"config": "Makefile", "sdc": ["constraints/ixr.sdc"]}

    lane_design = common("ixr_lane", lane)
    lane_design["clocks"] = [{"port": "clk", "period_ns": CORE_PERIOD_NS, "target_ns": CORE_PERIOD_NS}]
    lane_design["bench"] = {"top": BENCH_TOP, "files": bench_files(rest), "inc": [], "data": ["tests/cases"],
                            "seconds": BENCH_SECONDS, "instance": "dut.u_lane0", "plusargs": RUNS}
    lane_design["macros"] = SRAMS[:1]
    lane_design["flow"] = {"config": "Makefile", "sdc": ["constraints/ixr_lane.sdc"]}
    return {"designs/ixr.json": top, "designs/ixr_lane.json": lane_design}


def prefixed(content, prefix):
    """The same design with its files named from a project root above this copy."""
    content = json.loads(json.dumps(content))
    content["files"] = [f"{prefix}/{name}" for name in content["files"]]
    content["model"] = f"{prefix}/{content['model']}"
    bench = content["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    return content


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="write nothing, and fail where a committed file differs")
    parser.add_argument("--prefix", help="for a copy of the project: its folder as seen from the project's root")
    arguments = parser.parse_args()
    stale = []
    for name, content in designs().items():
        if arguments.prefix:
            content = prefixed(content, arguments.prefix.rstrip("/"))
        text = json.dumps(content, indent=2) + "\n"
        path = ROOT / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    for name in stale:
        print(f"{name} is out of date: run scripts/write_designs.py", file=sys.stderr)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
