#!/bin/sh
# Usage: tb/run_bench.sh [RUN ...]   (every run of designs/ixr.json by default)
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tb/top"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"

# BUILD
mkdir -p "$build"
files=$(python3 -c "import json; d = json.load(open('designs/ixr.json')); print(' '.join(d['files'] + d['bench']['files']))")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  -DFUNCTIONAL --Mdir "$build" -o ixr_tb --top-module ixr_tb \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/ixr_sram_models.sv \
  tb/cells/sg13g2_slgcp_1.v $files tb/ixr_link_monitor.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# RUNS
if [ $# -eq 0 ]; then
  set -- $(python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/ixr.json'))['bench']['plusargs']))")
fi
passed=0
failed=0
for run in "$@"; do
  if "$build/ixr_tb" "+test=$run" +period_ns=8.695 > "$build/$run.log" 2>&1 \
      && grep -qx "BENCH PASS" "$build/$run.log"; then
    passed=$((passed + 1))
    echo "pass  $run  $(grep -h '^FIGURE' "$build/$run.log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL  $run  (log $build/$run.log)"
    grep -m 5 -iE "error|fail" "$build/$run.log" || true
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
