#!/bin/sh
# Usage: tests/lane_timing.sh [ACCUMULATORS ...]   (every even P from 12 to 24 by default)
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"
[ $# -gt 0 ] || set -- 12 14 16 18 20 22 24

failed=0
for accumulators in "$@"; do
  build="$root/build/tb/timing_p$accumulators"
  mkdir -p "$build"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    -DFUNCTIONAL -GACCUMULATORS="$accumulators" \
    --Mdir "$build" -o lane_timing_tb --top-module lane_timing_tb \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    tb/cells/sg13g2_slgcp_1.v \
    rtl/ixr_pkg.sv $(ls rtl/ixr_lane*.sv) rtl/ixr_engine.sv rtl/ixr_link_fifo.sv rtl/ixr_sram_512x64.sv \
    rtl/ixr_clock_gate.sv rtl/ixr_reset_sync.sv rtl/ixr_sync.sv \
    tests/lane_timing_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
  "$build/lane_timing_tb" > "$build/run.log" 2>&1 || true
  grep -E "^(P = |ERROR)" "$build/run.log" || true
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/run.log")" = "BENCH PASS" ]; then
    echo "pass  P = $accumulators"
  else
    echo "FAIL  P = $accumulators  (log $build/run.log)"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
