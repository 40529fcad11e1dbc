#!/bin/bash
# Every step runs even when one before it fails, so that the summary covers them all.

MAKE=${MAKE:-make}
THREADS=${TOOL_THREADS:-4}
JOBS=${SIGNOFF_JOBS:-4}
OUT=${SIGNOFF_OUT:-build/signoff}
# SIGNOFF_RECORD=1 writes the runs' figures to runs/signoff.csv instead of comparing them.
# SIGNOFF_RELEASE=1 applies the sign-off command's release bars, under which its open items
# fail. A miss of the project's own checks that signoff/pending lists is shown as PENDING
# and named in the verdict in either mode.
RECORD=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && RECORD=(--record)
[ "${SIGNOFF_RELEASE:-0}" = 1 ] && RECORD+=(--release)
LOGS=$OUT/logs
mkdir -p "$LOGS"

start=$(date +%s)
rows=()
failed=0
open=0
project_open=()

# $1 name, $2 verdict, $3 figure, $4 log, $5 seconds
record() {
  rows+=("$(printf '%-16s %-5s %-62s %s (%d s)' "$1" "$2" "$3" "$4" "$5")")
  case $2 in
    FAIL) failed=$((failed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
  esac
  echo "signoff: $1 $2 $3"
}

# $1 name, then the command; sets status and log
step() {
  name=$1
  shift
  log=$LOGS/$name.log
  echo "signoff: $name: $*"
  begin=$(date +%s)
  "$@" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begin ))
}

submake() {
  $MAKE --no-print-directory TOOL_THREADS="$THREADS" "$@"
}

verdict() {
  [ "$status" -eq 0 ] && echo PASS || echo FAIL
}

# BUILD
step build-lane submake lane-final
figure=$(head -4 build/ixr_lane/route_timing.rpt 2>/dev/null | awk '{printf "%s %s %s; ", $1, $2, $3}')
record build-lane "$(verdict)" "${figure:-no timing report}" "$log" "$seconds"

step build-top submake gds-top
figure=$(head -4 build/ixr/route_timing.rpt 2>/dev/null | awk '{printf "%s %s %s; ", $1, $2, $3}')
record build-top "$(verdict)" "${figure:-no timing report}" "$log" "$seconds"

step views submake views
count=$(grep -c "^ *[0-9]\+  build/views/" "$log")
record views "$(verdict)" "$count files under build/views" "$log" "$seconds"

# SIGN-OFF COMMAND
# The top's run reads the lane's run under build/signoff, so the lane goes first.
TOP=build/ixr
TOP_RUN=$OUT/ixr
for level in ixr_lane ixr; do
  step "signoff-$level" signoff run "signoff/$level.toml" -j "$JOBS" --out "$OUT/$level" "${RECORD[@]}"
  line=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)" "$log" | tail -1)
  case $line in
    "SIGNOFF PASS"*) state=PASS ;;
    "SIGNOFF OPEN"*) state=OPEN ;;
    *) state=FAIL ;;
  esac
  counts=$(echo "$line" | sed -E 's/^SIGNOFF [A-Z]+ [^:]*: //; s/; not applicable.*//')
  slack=$(grep -o "setup_slack_ns=[^ ]* hold_slack_ns=[^ ]*" "$log" | tail -1)
  record "signoff-$level" "$state" "${counts:-no verdict}; ${slack}" "$log" "$seconds"
done

# PROJECT CHECKS
step flat-timing submake flat-timing FLAT_SIGNOFF_LANE="$OUT/ixr_lane/parasitics" \
  FLAT_SIGNOFF_TOP="$TOP_RUN/parasitics" CHECK_TOP_NETLIST="$TOP/final.v" FLAT_EXTRACTED_ONLY=1
figure=$(grep -E "^flat timing: (slow|fast) +(func|shift)" "$log" | awk '
  { for (i = 1; i <= NF; i++) { if ($i == "setup") s = $(i + 1); if ($i == "hold") h = $(i + 1) }
    if (setup == "" || s < setup) setup = s; if (hold == "" || h < hold) hold = h }
  END { if (setup != "") printf "worst setup %s ns, hold %s ns", setup, hold }')
record flat-timing "$(verdict)" "${figure:-no summary}" "$log" "$seconds"

for level in lane top; do
  run=$([ $level = top ] && echo "$TOP_RUN" || echo "$OUT/ixr_lane")
  def=$([ $level = top ] && echo "$TOP/final.def" || echo build/ixr_lane/final.def)
  rm -f "build/checks/em/$level.txt"
  step "em-$level" submake em EM_LEVEL=$level EM_RUN="$run" EM_DEF="$def"
  # Table rows: layer, items, bar, worst, unit, share of the bar, items over, worst item.
  figure=$(awk 'NF >= 7 && $6 ~ /%$/ && $7 ~ /^[0-9]+$/ { share = $6; sub("%", "", share)
      if (share + 0 > worst) { worst = share + 0; layer = $1 } }
    / items over the bar$/ { over = $1 }
    END { if (layer != "") printf "worst %s %.1f%% of the bar, %d over", layer, worst, over }' "build/checks/em/$level.txt")
  record "em-$level" "$(verdict)" "${figure:-no summary}" "$log" "$seconds"
done

rm -f build/checks/peak_report.txt
step peak-report submake peak-report PEAK_LANE_RUN="$OUT/ixr_lane" PEAK_TOP_RUN="$TOP_RUN"
figure=$(sed -n 's/^peak report: [A-Z]*, //p' "$log")
record peak-report "$(verdict)" "${figure:-no summary}" "$log" "$seconds"

for level in lane top; do
  run=$([ $level = top ] && echo "$TOP_RUN" || echo "$OUT/ixr_lane")
  step "power-$level" submake power-census POWER_CENSUS_RUN="$run"
  figure=$(sed -n '/^power census: /{s/^power census: [^,]*, //; s/ (largest .*//; p}' "$log")
  record "power-$level" "$(verdict)" "${figure:-no summary}" "$log" "$seconds"
done

step scan-sim submake scan-sim CHECK_TOP_NETLIST="$TOP/final.v"
record scan-sim "$(verdict)" "$(grep -h "^SCAN" "$log" | sed 's/^SCAN [A-Z]*: //' | paste -sd ';' -)" "$log" "$seconds"

step bist-sim submake bist-sim CHECK_TOP_NETLIST="$TOP/final.v"
record bist-sim "$(verdict)" "$(grep -h "^BIST" "$log" | sed 's/^BIST [A-Z]*: fail bits //' | paste -sd ';' -)" "$log" "$seconds"

step xcheck submake xcheck CHECK_TOP_NETLIST="$TOP/final.v"
record xcheck "$(verdict)" "$(grep -ch "^XCHECK PASS" "$log") of 2 levels known after reset" "$log" "$seconds"

step monitor-bench submake monitor-bench
figure="$(grep -c ": killed in " "$log") of 3 wrong enables killed; rtl $(grep -h "^rtl: " "$log" | sed 's/^rtl: //')"
record monitor-bench "$(verdict)" "${figure:-no summary}" "$log" "$seconds"

step interface-cases submake interface-cases
figure=$( { sed -n 's/^tap reset: rx_ready .* \([0-9.]*\) us after .*/TAP reset \1 us;/p' "$log"
  sed -n 's/^tap stopped tck: rx_ready back \([0-9.]*\) us after .*/TAP reset with tck stopped \1 us;/p' "$log"
  sed -n 's/^snapshot reset: \([0-9]*\) trials, values kept through the reset.*/core values kept through \1 core resets;/p' "$log"
  sed -n 's/^lane rate P = \([0-9]*\): H2 to the 512th magnitude word \([0-9-]*\) cycles.*/P = \1 \2 cycles;/p' "$log"
  sed -n 's/^activity refill: .* \([0-9]*\) read 1 after the refill$/\1/p' "$log" | awk '{ late += $1 } END { if (NR) print late " late output phases" }'
} | paste -sd ' ' -)
record interface-cases "$(verdict)" "${figure:-no summary}" "$log" "$seconds"

step slow-source submake slow-source
figure=$(grep -ho "FIGURE slow_window_cycles [0-9]*" build/tb/slow_source/offer_8812.log 2>/dev/null | awk '{print "window " $3 " cycles at 8,812, 10,727 fails"}')
record slow-source "$(verdict)" "${figure:-no window figure}" "$log" "$seconds"

step check-floorplan submake check-floorplan LANE_CHECK_DEF=build/ixr_lane/final.def TOP_CHECK_DEF="$TOP/final.def"
figure=$(grep -h "utilization" "$log" | sed 's/^[a-zA-Z]* *utilization: //; s/ (target.*//' | paste -sd ';' -)
record check-floorplan "$(verdict)" "${figure:-no utilization line}" "$log" "$seconds"

# The full global route of the repaired top, whose guides the detailed route follows, must
# end with no overflow on any layer, in the router's own table and in the gcell table
# (build/ixr/grt_overflow_final.rpt). While the project's pending list holds top-overflow,
# a miss is recorded as pending and named in the verdict.
step global-route submake congestion-map
router=$(awk '/Final congestion report/ { found = 1 } found && /^Total / { print $NF; exit }' build/ixr/8_route.log 2>/dev/null)
layers=$(awk '/Final congestion report/ { found = 1 } found && /^(Metal|TopMetal)/ { printf "%s %s, ", $1, $NF } found && /^Total / { exit }' build/ixr/8_route.log 2>/dev/null)
table=$(sed -n 's/^overflow: \([0-9]*\) tracks$/\1/p' build/ixr/grt_overflow_final.rpt 2>/dev/null)
figure="router's total ${router:-?} (${layers%, }), gcell table ${table:-?}"
if [ "$status" -eq 0 ] && [ "$router" = 0 ] && [ "$table" = 0 ]; then
  record global-route PASS "$figure" "$log" "$seconds"
elif [ "$status" -eq 0 ] && [ -n "$router" ] && [ -n "$table" ] && grep -q "^top-overflow " signoff/pending; then
  project_open+=(top-overflow)
  record global-route PENDING "$figure" "$log" "$seconds"
else
  record global-route FAIL "$figure" "$log" "$seconds"
fi

step hold-cells submake hold-cells
figure=$(awk '/^hold cells of/ { sub(/\.odb:$/, "", $5); printf "%s%s %s %s", (n++ ? "; " : ""), $4, $5, $6 } /^strip under/ { printf " (strip %s", $NF } /^corridor/ { printf ", corridor %s", $NF } /^hub/ { printf ", hub %s)", $NF }' "$log")
record hold-cells "$(verdict)" "${figure:-no count}" "$log" "$seconds"

# SUMMARY
# The summary is printed and kept beside the logs.
wall=$(( $(date +%s) - start ))
if [ $failed -gt 0 ] || [ $open -gt 0 ]; then
  verdict="NOT SIGNED OFF ($failed failed, $open open)"
elif [ ${#project_open[@]} -gt 0 ]; then
  verdict="SIGNED OFF, open in signoff/pending: ${project_open[*]}"
else
  verdict="SIGNED OFF"
fi
{
  echo "make signoff: $(date -u +%Y-%m-%dT%H:%MZ), $(git rev-parse --short HEAD 2>/dev/null), $THREADS tool threads, signoff -j $JOBS ${RECORD[*]}"
  printf '%-16s %-5s %-62s %s\n' check state figure log
  printf '%s\n' "${rows[@]}"
  printf 'wall time %d min %d s\n' $((wall / 60)) $((wall % 60))
  echo "make signoff: $verdict"
} | tee "$LOGS/summary.txt"
[[ "$verdict" == "SIGNED OFF"* ]]
