#!/usr/bin/env bash
# Landing checks: model, cases, unit benches, sign-off's function checks
# with coverage, the flow through placement with the early sign-off and the
# floorplan check, then the utilization and scan checks on the placed design.
# The clock tree and the clock report run in make signoff, outside CI.
# Prints one line per check and a closing count.
set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export PYTHON_EXE=${PYTHON_EXE:-python3}
CORES=${CI_CORES:-8}
OUT=build/ci
mkdir -p "$OUT"

passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# signoff exits 0 on PARTIAL and OPEN, which pass here
run_signoff() {
  local log_name=$1
  shift
  signoff "$@" > "$OUT/$log_name" 2>&1
  local status=$?
  cat "$OUT/$log_name"
  [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$OUT/$log_name"
}

cases_unchanged() {
  python3 tests/generate_cases.py > /dev/null || return 1
  git diff --exit-code --stat -- tests/cases
}

# Reference model and generated cases
check model python3 -m pytest -q tests/test_model.py
check cases cases_unchanged

# Unit benches
check unit_clock_reset make -C tests/unit/clock_reset all
check unit_front make -C tests/unit/front run
check unit_first_pass make -C tests/unit/first_pass all bad
check unit_second_pass make -C tests/unit/second_pass verilator icarus
check unit_fabric make -C tests/unit/fabric all

# Sign-off: lock, design, bench, mutants and coverage on the RTL
check signoff_function run_signoff function.log run signoff/purcell_edp.toml \
  --only lock,design,bench,mutants,coverage -j "$CORES" --out "$OUT/signoff_function"

# Resets from random start states on the bench that sign-off built (90 runs of +test=resets)
check random_start tests/random_start/sweep.sh "$OUT/signoff_function/bench/obj/bench" "$OUT/random_start"

# Equivalence at the unit outputs of the mutants that the bench cannot reach
check equiv_mutants make -C tests/equiv -j3 all

# Flow through placement, then the early sign-off and the floorplan check
PLACED=build/flow/results/ihp-sg13g2/purcell_edp/base/3_place.odb
check flow_place make place NUM_CORES="$CORES"
check signoff_early run_signoff early.log run signoff/purcell_edp.toml \
  --early "$PLACED" --out "$OUT/signoff_early"
check floorplan python3 flow/scripts/check_placed.py "$PLACED"
check floorplan_rejects_flipped_macro python3 flow/tests/check_placed_flipped.py "$PLACED"

# Utilization and scan on the placed design
check utilization make utilization FINAL_DB="$PWD/$PLACED"
check utilization_rejects_full_core make utilization-test FINAL_DB="$PWD/$PLACED"
check scan_shift make -C tests/scan -j3 all

# Four-state simulation: no control output unknown after reset
check fourstate make -C tests/fourstate run bad

echo "checks: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
