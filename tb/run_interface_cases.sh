#!/bin/sh
# Usage: tb/run_interface_cases.sh [CASE ...]   (tap_reset tap_stopped_tck lane_rate activity_refill snapshot_reset by default)
# LANE_RATE_P lists the values of P for lane_rate (12 16 by default).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"
period=$(python3 -c "import json; print(json.load(open('designs/ixr.json'))['clocks'][0]['period_ns'])")
unit_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ixr.json'))['files']))")
lane_files="rtl/ixr_pkg.sv $(ls rtl/*.sv | grep -v ixr_pkg.sv)"

# $1 name, $2 bench module, then Verilator options and files
build() {
  name=$1
  top=$2
  shift 2
  mkdir -p "build/tb/$name"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -DFUNCTIONAL \
    --Mdir "build/tb/$name" -o "$top" --top-module "$top" "$@" tb/cells/sg13g2_slgcp_1.v \
    > "build/tb/$name/build.log" 2>&1 || { tail -20 "build/tb/$name/build.log"; return 1; }
}

# $1 name, $2 bench module; the last line of the bench's own output decides
run() {
  log="build/tb/$1/run.log"
  timeout 600 "build/tb/$1/$2" "+period_ns=$period" > "$log" 2>&1
  grep -v '^- ' "$log" | grep -E "^(ERROR|tap reset|tap stopped tck|lane rate|activity refill|snapshot reset)" || true
  [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]
}

failed=""
note() {
  if [ "$1" -eq 0 ]; then
    echo "pass  $2"
  else
    echo "FAIL  $2  (log build/tb/$2/run.log)"
    failed="$failed $2"
  fi
}

[ $# -eq 0 ] && set -- tap_reset tap_stopped_tck lane_rate activity_refill snapshot_reset
for case in "$@"; do
  case $case in
    tap_reset|tap_stopped_tck|activity_refill|snapshot_reset)
      build "$case" "${case}_tb" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/ixr_sram_models.sv \
        $unit_files "tb/${case}_tb.sv" && run "$case" "${case}_tb"
      note $? "$case"
      ;;
    lane_rate)
      for accumulators in ${LANE_RATE_P:-12 16}; do
        build "lane_rate_p$accumulators" lane_rate_tb -GACCUMULATORS="$accumulators" \
          "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
          "$kit/RM_IHPSG13_1P_512x32_c2_bm_bist.v" $lane_files tb/lane_rate_tb.sv \
          && run "lane_rate_p$accumulators" lane_rate_tb
        note $? "lane_rate_p$accumulators"
      done
      ;;
    *)
      echo "unknown case $case"
      failed="$failed $case"
      ;;
  esac
done

[ -z "$failed" ] || { echo "failed:$failed"; exit 1; }
