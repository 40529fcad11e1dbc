#!/bin/sh
# Usage: tb/run_activity.sh [RUN]   (workload by default)
set -e

run=${1:-workload}
root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tb/activity"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"

# BUILD
# The lanes are left out of the dump, which then holds the hub, its SRAMs and the ports.
mkdir -p "$build"
printf '`verilator_config\ntracing_off -scope "ixr_tb.dut.u_lane*"\n' > "$build/hub.vlt"
files=$(python3 -c "import json; d = json.load(open('designs/ixr.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -DFUNCTIONAL --Mdir "$build" -o ixr_tb "$build/hub.vlt" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/ixr_sram_models.sv \
  tb/cells/sg13g2_slgcp_1.v $files tb/hub_trace.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# RUN
"$build/ixr_tb" "+test=$run" +period_ns=8.695 "+vcd=$build/trace.vcd" > "$build/$run.log" 2>&1 || true
grep -qx "BENCH PASS" "$build/$run.log" || echo "note: the $run run did not pass (log $build/$run.log)"
start=$(sed -n 's/^FIGURE hub_peak_start_ns //p' "$build/$run.log")
end=$(sed -n 's/^FIGURE hub_peak_end_ns //p' "$build/$run.log")
python3 tb/hub_activity.py "$build/trace.vcd" ${start:+--given $start $end} > "$build/activity.txt"
rm -f "$build/trace.vcd"
cat "$build/activity.txt"
