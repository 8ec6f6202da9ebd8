#!/usr/bin/env bash
# Duty trim of scan_clock_observe on the final routed database (flow/scripts/observe_trim.tcl)
# 1. This flow's extraction of the input at each corner, and the low phase at the port for each candidate load,
#    one corner a session.
# 2. Up to three attempts: the best candidate not yet excluded is placed, the observe gate's output net alone is
#    routed with every other wire held (eco/scripts/eco_route.tcl), and the result is extracted and measured again.
#    An attempt whose low phase at either corner ends over the half period less the margin excludes its candidate,
#    and the next one starts from the input again, with the share of the low phase that the routed wires added per
#    load cell at each corner counted for every candidate's cells. A low phase below the untrimmed one, router
#    violations, or a third attempt over the bound stop the stage.
# Environment: IN_DB, OUT_DB, RESULTS (folder of the stage's files), LOGS, REPORTS, FLOW_DIR, PLATFORM_DIR,
# SLOW_LIBS, FAST_LIBS, SDC
set -euo pipefail

margin=0.001
run_openroad() {
  local threads=$1 script=$2 log=$3
  shift 3
  env "$@" openroad -no_init -threads "$threads" -exit "$script" > "$log" 2>&1 || {
    echo "observe_trim: $script failed, last lines of $log:"
    tail -n 20 "$log"
    exit 1
  }
}
libs_of() {
  if [ "$1" = slow ]; then echo "$SLOW_LIBS"; else echo "$FAST_LIBS"; fi
}
measure() {
  local db=$1 tag=$2 candidates=$3 corner
  for corner in slow fast; do
    run_openroad 8 flow/scripts/route_extract.tcl "$LOGS/5_2_${tag}_extract_$corner.log" \
      IN_DB="$db" CORNER=$corner REPAIR=trim SPEF="$RESULTS/5_2_${tag}_$corner.spef" PLATFORM_DIR="$PLATFORM_DIR"
    run_openroad 1 "$FLOW_DIR/scripts/observe_trim.tcl" "$LOGS/5_2_${tag}_measure_$corner.log" \
      MODE=measure CANDIDATES="$candidates" IN_DB="$db" SPEF="$RESULTS/5_2_${tag}_$corner.spef" \
      TABLE="$RESULTS/5_2_${tag}_$corner.txt" LIB_FILES_CORNER="$(libs_of $corner)" SDC="$SDC" FLOW_DIR="$FLOW_DIR"
  done
}

measure "$IN_DB" trim all
excluded=""
allowance="0 0"
for attempt in 1 2 3; do
  run_openroad 1 "$FLOW_DIR/scripts/observe_trim.tcl" "$LOGS/5_2_trim_apply$attempt.log" \
    MODE=apply IN_DB="$IN_DB" OUT_DB="$RESULTS/5_2_trim_placed.odb" TOUCHED="$RESULTS/5_2_trim_touched.txt" \
    CHOSEN="$RESULTS/5_2_trim_chosen.txt" EXCLUDE="$excluded" ALLOWANCE="$allowance" \
    TABLES="$RESULTS/5_2_trim_slow.txt $RESULTS/5_2_trim_fast.txt" FLOW_DIR="$FLOW_DIR" \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
  grep "^observe_trim" "$LOGS/5_2_trim_apply$attempt.log"
  chosen=$(cat "$RESULTS/5_2_trim_chosen.txt")
  if [ ! -s "$RESULTS/5_2_trim_touched.txt" ]; then
    cp "$IN_DB" "$OUT_DB"
    echo "observe_trim: no load added"
    exit 0
  fi
  mkdir -p "$REPORTS/trim"
  run_openroad 8 eco/scripts/eco_route.tcl "$LOGS/5_2_trim_route$attempt.log" \
    HOLD_KEPT=1 IN_DB="$RESULTS/5_2_trim_placed.odb" OUT_DB="$OUT_DB" TOUCHED="$RESULTS/5_2_trim_touched.txt" \
    START_DB="$IN_DB" FLOW_DIR="$FLOW_DIR" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
    DETAILED_ROUTE_END_ITERATION=20 REPORT_DIR="$REPORTS/trim"
  grep "^eco_route\|Number of violations" "$LOGS/5_2_trim_route$attempt.log" | tail -5
  if ! grep "Number of violations" "$LOGS/5_2_trim_route$attempt.log" | tail -n 1 | grep -q "= 0\.$"; then
    echo "observe_trim: the router ended with violations"
    exit 1
  fi
  measure "$OUT_DB" trimmed current
  over=0
  shares=""
  for corner in slow fast; do
    untrimmed=$(sed -n 's/^\([0-9.]*\) none$/\1/p' "$RESULTS/5_2_trim_$corner.txt")
    trimmed=$(tail -n 1 "$RESULTS/5_2_trimmed_$corner.txt" | cut -d' ' -f1)
    period=$(sed -n 's/^# period //p' "$RESULTS/5_2_trimmed_$corner.txt")
    verdict=$(python3 -c "
import sys
t, u, p, m = map(float, sys.argv[1:5])
print('below' if t < u - 1e-5 else 'over' if t > p / 2 - m else 'within')" "$trimmed" "$untrimmed" "$period" "$margin")
    echo "observe_trim: attempt $attempt ($chosen), $corner: low phase $trimmed ns, untrimmed $untrimmed ns," \
      "half period $(python3 -c "import sys; print(float(sys.argv[1]) / 2)" "$period") ns: $verdict"
    case $verdict in
      below) exit 1 ;;
      over) over=1 ;;
    esac
    # The routed wires' share per load cell: the measured low phase less the estimate, over the cells
    estimate=$(sed -n "s/^\([0-9.]*\) $chosen\$/\1/p" "$RESULTS/5_2_trim_$corner.txt")
    shares="$shares $(python3 -c "
import sys
t, e, n = float(sys.argv[1]), float(sys.argv[2]), len(sys.argv[3].split('+'))
print('%.5f' % max(0.0, (t - e) / n))" "$trimmed" "$estimate" "$chosen")"
  done
  if [ $over = 0 ]; then
    exit 0
  fi
  excluded="$excluded $chosen"
  allowance=$(python3 -c "
import sys
old, new = sys.argv[1].split(), sys.argv[2].split()
print(' '.join('%.5f' % max(float(a), float(b)) for a, b in zip(old, new)))" "$allowance" "$shares")
  echo "observe_trim: wires' share per load cell now $allowance ns (slow, fast)"
done
echo "observe_trim: three attempts ended over the half period less the margin"
exit 1
