#!/bin/sh
# Usage: tests/slow_source.sh build | run PERIOD_NS OFFER_CYCLES LOG [REMAINDER_BOUND]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/tb/slow_source"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"

case "$1" in
  build)
    mkdir -p "$build"
    files=$(python3 -c "import json; d = json.load(open('designs/ixr.json')); print(' '.join(d['files'] + d['bench']['files']))")
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      -DFUNCTIONAL --Mdir "$build" -o ixr_tb --top-module ixr_tb \
      "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/ixr_sram_models.sv \
      tb/cells/sg13g2_slgcp_1.v $files tb/ixr_link_monitor.sv > "$build/build.log" 2>&1 \
      || { tail -20 "$build/build.log"; exit 1; }
    ;;
  run)
    test -x "$build/ixr_tb" || { echo "slow-source: no bench in $build"; exit 1; }
    "$build/ixr_tb" +test=slow_source "+period_ns=$2" "+offer_cycles=$3" > "$4" 2>&1 || true
    grep -E "^(run |slow source|window|sweep interval|longest time|a source|FIGURE slow|BENCH|.*slow source over budget|.*remainder)" "$4" || true
    grep -qx "BENCH PASS" "$4"

    # The bench holds the remainder only to its own, looser bound.
    if [ -n "$5" ]; then
      remainder=$(sed -n 's/.*remainder R = \([0-9]*\).*/\1/p' "$4")
      test -n "$remainder" || { echo "slow-source: no remainder in $4"; exit 1; }
      if [ "$remainder" -gt "$5" ]; then
        echo "slow-source: remainder $remainder over the bound of $5 cycles"
        exit 1
      fi
      echo "remainder $remainder within $5 cycles"
    fi
    ;;
  *)
    echo "usage: tests/slow_source.sh build | run PERIOD_NS OFFER_CYCLES LOG [REMAINDER_BOUND]"
    exit 1
    ;;
esac
