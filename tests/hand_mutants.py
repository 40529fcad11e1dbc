#!/usr/bin/env python3
"""Build the bench on a copy of the RTL that holds the release 2.0 survivors, and run it with each one on."""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# SURVIVORS
# name: (file, lane instance, [(text, replacement)]). A replacement uses the
# flag "survivor", which is set only in the named lane with +survivor=NAME.
SURVIVORS = {
    "lane25": ("ixr_lane_sequencer.sv", "u_lane0", [
        ("interval_valid = down_valid && down_kind;",
         "interval_valid = (down_valid || survivor) && down_kind;")]),
    "lane100": ("ixr_lane_sequencer.sv", "u_lane0", [
        ("        slot_cycle <= slot_cycle + 5'd1;\n      end\n",
         "        slot_cycle <= slot_cycle + 5'd1;\n      end else if (survivor) begin\n"
         "        slot_cycle <= slot_cycle ^ 5'd1;\n      end\n")]),
    "lane103": ("ixr_lane_gap.sv", "u_lane0", [
        ("          default: begin\n          end\n        endcase",
         "          default: begin\n"
         "            if (survivor && interval_valid && interval_last) begin\n"
         "              state <= STATE_COUNT;\n"
         "            end\n"
         "          end\n        endcase")]),
    "lane110": ("ixr_lane.sv", "u_lane0", [
        ("assign bist_read = bist_enable & !bist_write;",
         "assign bist_read = bist_enable & !(bist_write && !survivor);")]),
    "lane111": ("ixr_lane_sequencer.sv", "u_lane0", [
        ("assign idle = (phase == PHASE_IDLE) && !bist_busy;",
         "assign idle = ((phase == PHASE_IDLE) || survivor) && !bist_busy;")]),
    "top1": ("ixr_link_fifo.sv", "u_lane1.u_down_fifo", [
        ("        entries[i] <= '0;", "        if (!survivor) entries[i] <= '0;")]),
    "top32": ("ixr_lane_results.sv", "u_lane1", [
        ("      first_valid <= 1'b0;", "      if (!survivor) first_valid <= 1'b0;")]),
    "top93": ("ixr_lane_sequencer.sv", "u_lane0", [
        ("          if (list_done) begin\n            iteration <= '0;",
         "          if (survivor && !list_done && !admitted_any) begin\n"
         "            output_word <= '0;\n"
         "          end\n"
         "          if (list_done) begin\n            iteration <= '0;")]),
    "top100": ("ixr_lane_mbist.sv", "u_lane2", [
        ("              position <= descending ? position - 9'd1 : position + 9'd1;\n            end\n",
         "              position <= descending ? position - 9'd1 : position + 9'd1;\n            end\n"
         "            if (survivor) begin\n"
         "              wait_count[1] <= 1'b1;\n"
         "            end\n")]),
    "top101": ("ixr_lane_results.sv", "u_lane3", [
        ("          MODE_MAGNITUDE: begin\n",
         "          MODE_MAGNITUDE: begin\n"
         "            if (survivor) begin\n"
         "              write_word <= cell_word[8:0];\n"
         "            end\n"),
        ("            write_word <= cell_word[8:0];\n            write_mask <= 2'b11;",
         "            write_word <= (survivor && second_odd) ? 9'((second_cell - 12'd1) >> 1) : cell_word[8:0];\n"
         "            write_mask <= 2'b11;")]),
    "top106": ("ixr_lane_sequencer.sv", "u_lane1", [
        ("assign header_write = down_pop && (phase == PHASE_LOAD)",
         "assign header_write = (down_pop || survivor) && (phase == PHASE_LOAD)")]),
    # drawn on the RTL with the link FIFO's gated entries
    "lane9": ("ixr_link_fifo.sv", "u_lane0.u_down_fifo", [
        ("      .scan_en(scan_en),\n      .gated_clk(entry_clk)",
         "      .scan_en(scan_en ^ (survivor && (i == 0))),\n      .gated_clk(entry_clk)")]),
    "top8": ("ixr_lane.sv", "u_lane3", [
        ("      measured_write_reg <= 1'b0;", "      if (!survivor) measured_write_reg <= 1'b0;")]),
}

# PLANTED FAULTS
# Wrong answers to the meetings that the meeting runs judge.
FAULTS = {
    "fault_w1c_wins": ("ixr_regs.sv", "u_regs", [
        ("assign status_next = (status & ~status_clear) | status_set;",
         "assign status_next = survivor ? ((status | status_set) & ~status_clear) : ((status & ~status_clear) | status_set);")]),
    "fault_restart_any_code": ("ixr_dispatch.sv", "u_dispatch", [
        ("restart_mark <= code_real && !code_real_last;",
         "restart_mark <= code_real && (!code_real_last || survivor);")]),
    "fault_code_hi_lost": ("ixr_regs.sv", "u_regs", [
        ("    held_code_hi <= code_hi;", "    held_code_hi <= survivor ? '0 : code_hi;")]),
    "fault_sweeps_stuck": ("ixr_monitor.sv", "u_monitor", [
        ("        sweeps <= sweeps + 16'd1;", "        sweeps <= sweeps + (survivor ? 16'd0 : 16'd1);")]),
    "fault_queue_lost": ("ixr_regs.sv", "u_regs", [
        ("    end else if (commit_write) begin\n      commit_queued_next = 1'b1;",
         "    end else if (commit_write && !(survivor && commit_request)) begin\n      commit_queued_next = 1'b1;")]),
}


def flag(name, instance):
    return (f"  bit survivor_{name} = 1'b0;\n"
            f'  initial survivor_{name} = ixr_tb_sram_pkg::find($sformatf("%m"), "{instance}") >= 0\n'
            f'                            && $test$plusargs("survivor={name}+");\n')


def mutate(out):
    """Write the mutated copy of rtl/ to out and return the changed files' names."""
    out.mkdir(parents=True, exist_ok=True)
    texts = {path.name: path.read_text() for path in (ROOT / "rtl").glob("*.sv")}
    changed = set()
    for name, (file, instance, edits) in (SURVIVORS | FAULTS).items():
        text = texts[file]
        for old, new in edits:
            if text.count(old) != 1:
                raise SystemExit(f"{name}: the text to change is not found exactly once in {file}")
            text = text.replace(old, re.sub(r"\bsurvivor\b", f"survivor_{name}", new))
        header = re.search(r"^module \w+[^;]*\);\n", text, re.S | re.M)
        text = text[:header.end()] + flag(name, instance) + text[header.end():]
        texts[file] = text
        changed.add(file)
    for file, text in texts.items():
        (out / file).write_text(text)
    return sorted(changed)


def benches(config):
    """Every bench of a sign-off configuration: (top, files, runs)."""
    settings = tomllib.loads((ROOT / config).read_text())
    design = json.loads((ROOT / settings["design"]).read_text())
    top_design = json.loads((ROOT / "designs/ixr.json").read_text())
    # every RTL file comes from the mutated copy, whichever level names it
    found = [(design["bench"]["top"], design["bench"]["files"], design["bench"]["plusargs"])]
    for extra in settings.get("extra_bench", []):
        found.append((extra["top"], extra["files"], extra["plusargs"]))
    return list(top_design["files"]), [(top, [name for name in files if not name.startswith("rtl/")], runs)
                                       for top, files, runs in found]


def build(folder, rtl_folder, rtl, top, files, digest):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [str(rtl_folder / Path(name).name) for name in rtl] + [str(ROOT / name) for name in files]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "-DFUNCTIONAL", "--Mdir", str(folder), "-o", top, "--top-module", top,
               str(KIT / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), str(ROOT / "tb/ixr_sram_models.sv"),
               str(ROOT / "tb/cells/sg13g2_slgcp_1.v")] + sources + ([str(ROOT / "tests/port_digest.sv")] if digest else [])
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"build of {top} failed, see {folder / 'build.log'}")
    return folder / top


def run(binary, plusargs, survivor, log):
    arguments = [str(binary)] + plusargs.split() + ["+period_ns=8.695"]
    if survivor:
        arguments.append(f"+survivor={survivor}+")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            finished = subprocess.run(arguments, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
            code = finished.returncode
        except subprocess.TimeoutExpired:
            code = -1
    text = Path(log).read_text()
    passed = (code == 0 and "BENCH PASS" in text.splitlines()
              and not any(word in text for word in ("BENCH FAIL", "$error", "Assertion failed", "%Error")))
    digest = re.search(r"PORT DIGEST (\w+)", text)
    return passed, time.monotonic() - start, digest.group(1) if digest else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config", help="sign-off configuration whose benches are run")
    parser.add_argument("--only", nargs="*", help="survivors to run (default: those of the configuration)")
    parser.add_argument("--clean", action="store_true", help="also run every bench with no survivor on")
    parser.add_argument("--top", help="only the bench of this top")
    parser.add_argument("--digest", action="store_true",
                        help="compare each survivor's outputs with the clean run's, edge by edge")
    parser.add_argument("--out", default="build/hand_mutants")
    parser.add_argument("-j", type=int, default=4)
    arguments = parser.parse_args()

    out = ROOT / arguments.out
    changed = mutate(out / "rtl")
    print(f"mutated copy of {', '.join(changed)} in {out / 'rtl'}")
    rtl, found = benches(arguments.config)
    prefix = "lane" if "lane" in Path(arguments.config).stem else "top"
    survivors = arguments.only or [name for name in SURVIVORS if name.startswith(prefix)]
    if arguments.clean:
        survivors = [""] + survivors

    jobs = []
    for top, files, runs in found:
        if arguments.top and top != arguments.top:
            continue
        binary = build(out / top, out / "rtl", rtl, top, files, arguments.digest)
        for survivor in survivors:
            for plusargs in runs:
                jobs.append((survivor, top, plusargs, binary))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.j) as pool:
        futures = {}
        for survivor, top, plusargs, binary in jobs:
            log = out / "logs" / f"{survivor or 'clean'}.{top}.{plusargs.replace('+', '').replace(' ', ',')}.log"
            log.parent.mkdir(parents=True, exist_ok=True)
            futures[pool.submit(run, binary, plusargs, survivor, log)] = (survivor, top, plusargs, log)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    failed_clean = False
    clean = {(top, plusargs): result[2] for (name, top, plusargs, _), result in results.items() if not name}
    for survivor in survivors:
        mine = {key: value for key, value in results.items() if key[0] == survivor}
        caught = [f"{top}:{plusargs}" for (_, top, plusargs, _), (passed, _, _) in mine.items() if not passed]
        seconds = sum(elapsed for _, elapsed, _ in mine.values())
        if not survivor:
            failed_clean = bool(caught)
            verdict = "clean: " + ("FAIL " + " ".join(caught) if caught else "every run passes")
        else:
            verdict = f"{survivor}: " + ("fails in " + " ".join(caught) if caught else "survives every run")
            if arguments.digest and clean:
                differ = [f"{top}:{plusargs}" for (_, top, plusargs, _), (_, _, digest) in mine.items()
                          if digest is None or digest != clean.get((top, plusargs))]
                verdict += ", outputs differ in " + " ".join(differ) if differ else ", same outputs at every edge"
        print(f"{verdict}  ({seconds:.0f} s of runs)")
    return 1 if failed_clean else 0


if __name__ == "__main__":
    sys.exit(main())
