#!/usr/bin/env bash
# Landing checks: model, cases, unit benches, sign-off's function checks
# with coverage, the flow through placement with the early sign-off and the
# floorplan check, then the utilization and scan checks on the placed design,
# the four-state simulation and the strict antenna check's test.
# Beside the base, the release 1.4 ECO's patched copy: its counters unit bench
# with the saturation mutants, and sign-off's lock, design, bench and coverage
# groups, run in the background while the base's checks run.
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

# A check in the background: started here, counted by finish_background
start_background() {
  local name=$1
  shift
  (
    local start=$SECONDS
    if "$@" > "$OUT/$name.log" 2>&1; then echo 0 > "$OUT/$name.status"; else echo 1 > "$OUT/$name.status"; fi
    echo $((SECONDS - start)) > "$OUT/$name.seconds"
  ) &
  background_pids+=("$!")
  background_names+=("$name")
}

finish_background() {
  local index
  for index in "${!background_pids[@]}"; do
    local name=${background_names[$index]}
    wait "${background_pids[$index]}"
    if [ "$(cat "$OUT/$name.status" 2>/dev/null)" = 0 ]; then
      passed=$((passed + 1))
      echo "PASS  $name ($(cat "$OUT/$name.seconds") s, in the background)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL  $name ($(cat "$OUT/$name.seconds" 2>/dev/null) s, in the background), last lines of $OUT/$name.log:"
      tail -n 15 "$OUT/$name.log" | sed 's/^/      /'
    fi
  done
}
background_pids=()
background_names=()

# Sign-off's function groups on the ECO's patched copy, from the copy's root
eco_function() {
  make eco-source || return 1
  touch "$OUT/eco_source.done"
  local copy=build/eco/src
  (cd "$copy" && signoff run signoff/purcell_edp.toml --only lock,design,bench,coverage -j "$ECO_CORES" \
    --out "$ROOT/$OUT/eco_signoff_function") > "$OUT/eco_function_signoff.log" 2>&1
  local status=$?
  cat "$OUT/eco_function_signoff.log"
  [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$OUT/eco_function_signoff.log"
}
ROOT=$PWD
rm -f "$OUT/eco_source.done"
ECO_CORES=$(( CORES > 4 ? CORES / 2 : 2 ))

# The patched copy's mutant equivalence proofs, once eco_function has built the copy
eco_equiv_mutants() {
  local waited=0
  until [ -f "$OUT/eco_source.done" ]; do
    if [ $waited -ge 900 ]; then
      echo "no patched copy after $waited s"
      return 1
    fi
    sleep 5
    waited=$((waited + 5))
  done
  make -C build/eco/src/tests/equiv -j3 all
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

# In the background: the release 1.4 ECO's patched copy with its function checks and its mutant equivalence
# proofs, and the base's equivalence proofs of the mutants that the bench cannot reach
start_background eco_function eco_function
start_background eco_equiv_mutants eco_equiv_mutants
start_background equiv_mutants make -C tests/equiv -j3 all

# Sign-off: lock, design, bench, mutants and coverage on the RTL
check signoff_function run_signoff function.log run signoff/purcell_edp.toml \
  --only lock,design,bench,mutants,coverage -j "$CORES" --out "$OUT/signoff_function"

# Resets from random start states on the bench that sign-off built (90 runs of +test=resets)
check random_start tests/random_start/sweep.sh "$OUT/signoff_function/bench/obj/bench" "$OUT/random_start"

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

# The strict antenna check on small layouts that must fail and pass (the check itself runs on the GDS in make signoff)
check antenna_strict_test make antenna-strict-test

# The background checks, then the release 1.4 ECO's counters unit bench and its saturation mutants, in the copy
finish_background
check eco_unit make -C build/eco/src/tests/unit/counters all mutant

echo "checks: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
