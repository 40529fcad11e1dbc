#!/usr/bin/env python3
"""Run the monitor bench on the RTL and on a copy with wrong gate enables, each of which must fail it."""
import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/ixr_monitor_tb.sv"
RTL = ["rtl/ixr_pkg.sv", "rtl/ixr_clock_gate.sv", "rtl/ixr_sync.sv", "rtl/ixr_monitor.sv", "rtl/ixr_regs.sv"]
RUNS = ["window", "iteration", "mixed"]

# MUTANTS
# Each is switched on by +mutant=NAME+ at run time, so one build holds them all.
MUTANTS = {
    "window_at_start": "window_result loads at window_start instead of window_end",
    "iteration_in_refill": "iteration_result loads in every cycle of the refill",
    "iteration_and_refill": "iteration_result loads at the pulse and in every cycle of the refill",
}
EDITS = [
    ("    ixr_clock_gate u_window_gate (\n      .clk(clk),\n      .enable(window_end[i]),",
     "    ixr_clock_gate u_window_gate (\n      .clk(clk),\n"
     "      .enable(mutant_window_at_start ? window_start[i] : window_end[i]),"),
    ("    ixr_clock_gate u_iteration_gate (\n      .clk(clk),\n      .enable(iteration_pulse[i]),",
     "    ixr_clock_gate u_iteration_gate (\n      .clk(clk),\n"
     "      .enable(mutant_iteration_in_refill ? refill[i]\n"
     "              : (iteration_pulse[i] || (mutant_iteration_and_refill && refill[i]))),"),
]


def mutate(out):
    text = (ROOT / "rtl/ixr_monitor.sv").read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise SystemExit(f"the text to change is not found exactly once in rtl/ixr_monitor.sv:\n{old}")
        text = text.replace(old, new)
    header = "  import ixr_pkg::*;\n"
    if text.count(header) != 1:
        raise SystemExit("rtl/ixr_monitor.sv: no single package import to put the flags after")
    flags = "".join(f'  bit mutant_{name};\n  initial mutant_{name} = $test$plusargs("mutant={name}+");\n'
                    for name in MUTANTS)
    text = text.replace(header, header + "\n" + flags)
    out.mkdir(parents=True, exist_ok=True)
    (out / "ixr_monitor.sv").write_text(text)
    return out / "ixr_monitor.sv"


def build(folder, monitor):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(ROOT / name) for name in RTL]
    sources[RTL.index("rtl/ixr_monitor.sv")] = str(monitor)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--Mdir", str(folder), "-o", "ixr_monitor_tb", "--top-module", "ixr_monitor_tb",
               str(ROOT / "tb/cells/sg13g2_slgcp_1.v")] + sources + [str(ROOT / BENCH)]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"build failed, see {folder / 'build.log'}")
    return folder / "ixr_monitor_tb"


def run(binary, test, extra, log):
    arguments = [str(binary), f"+test={test}"] + extra
    with open(log, "w") as handle:
        try:
            code = subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=300).returncode
        except subprocess.TimeoutExpired:
            code = -1
    lines = Path(log).read_text().splitlines()
    if code == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines:
        return "pass", ""
    first = next((line for line in lines if line.startswith("ERROR")), "")
    if code == 0 and "BENCH FAIL" in lines and first:
        return "fail", first
    return "broken", f"exit {code}, no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/monitor_mutants")
    parser.add_argument("--period-ns", default="7.143")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    clean = build(out / "clean", ROOT / "rtl/ixr_monitor.sv")
    mutated = build(out / "mutated", mutate(out / "rtl"))
    (out / "logs").mkdir(parents=True, exist_ok=True)
    common = [f"+period_ns={arguments.period_ns}", f"+seed={arguments.seed}"]

    status = 0
    for label, binary, flag in [("rtl", clean, None), ("copy, no mutant on", mutated, None)] + \
            [(name, mutated, name) for name in MUTANTS]:
        failed = []
        for test in RUNS:
            extra = common + ([f"+mutant={flag}+"] if flag else [])
            log = out / "logs" / f"{flag or label.split(',')[0]}.{test}.log"
            verdict, detail = run(binary, test, extra, log)
            if verdict == "broken":
                print(f"{label}: {test} ended without a verdict ({detail}), log {log}")
                status = 1
            elif verdict == "fail":
                failed.append(test)
                if flag:
                    print(f"{label}: {test} fails: {detail}")
                else:
                    print(f"{label}: {test} FAILS: {detail}")
        if not flag:
            print(f"{label}: " + ("every run passes" if not failed else "FAILED in " + " ".join(failed)))
            status |= bool(failed)
        else:
            print(f"{label}: " + ("killed in " + " ".join(failed) if failed else "SURVIVES every run"))
            status |= not failed
    return status


if __name__ == "__main__":
    sys.exit(main())
