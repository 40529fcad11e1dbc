#!/bin/sh
# Usage: tests/lane_phases.sh build | run RUN LOG [PLUSARG ...]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tb/lane_phases"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"

case "$1" in
  build)
    mkdir -p "$build"
    files=$(python3 -c "import json; d = json.load(open('designs/ixr.json')); print(' '.join(d['files'] + d['bench']['files']))")
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      -DFUNCTIONAL --Mdir "$build" -o ixr_tb --top-module ixr_tb \
      "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/ixr_sram_models.sv \
      tb/cells/sg13g2_slgcp_1.v $files tb/ixr_link_monitor.sv tests/lane_phases.sv > "$build/build.log" 2>&1 \
      || { tail -20 "$build/build.log"; exit 1; }
    ;;
  run)
    test -x "$build/ixr_tb" || { echo "lane-phases: no bench in $build"; exit 1; }
    run=$2
    log=$3
    shift 3
    "$build/ixr_tb" "+test=$run" +period_ns=8.695 "$@" > "$log" 2>&1 || true
    grep -E "^(PHASES|FIGURE|window|slow source)" "$log" || true
    grep -qx "BENCH PASS" "$log"
    ;;
  *)
    echo "usage: tests/lane_phases.sh build | run RUN LOG [PLUSARG ...]"
    exit 1
    ;;
esac
