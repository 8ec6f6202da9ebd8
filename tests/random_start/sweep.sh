#!/bin/bash
# Resets from random start states: the bench's resets run with Verilator's random initial values
# (+verilator+rand+reset+2), for Verilator seeds 1-30 and bench seeds 1-3, on a bench binary that sign-off's bench
# group built (make bench: build/signoff/bench/bench/obj/bench).
#
#     tests/random_start/sweep.sh [BENCH_BINARY] [OUT_DIR]
#
# Runs from the repository's root, 12 at a time, and fails unless every run ends in BENCH PASS.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$(realpath "${1:-$root/build/signoff/bench/bench/obj/bench}")
out=$(realpath -m "${2:-$root/build/random_start}")
if [ ! -x "$bench" ]; then
  echo "sweep: no bench binary at $bench (run make bench first)"
  exit 1
fi
mkdir -p "$out"
rm -f "$out"/*.log "$out/summary.txt"
cd "$root"
for verilator_seed in $(seq 1 30); do
  for bench_seed in 1 2 3; do
    echo "$verilator_seed $bench_seed"
  done
done | xargs -P 12 -n 2 sh -c '
  log='"$out"'/v$0_b$1.log
  timeout 300 '"$bench"' +verilator+seed+1 +test=resets +seed=$1 +period_ns=7.1428 \
    +verilator+rand+reset+2 +verilator+seed+$0 > $log 2>&1
  verdict=$(grep "^BENCH" $log | tail -n 1)
  echo "verilator_seed $0 bench_seed $1: ${verdict:-no verdict}"' > "$out/summary.txt"
sort -V "$out/summary.txt" -o "$out/summary.txt"
runs=$(wc -l < "$out/summary.txt")
passed=$(grep -c ": BENCH PASS$" "$out/summary.txt")
grep -v ": BENCH PASS$" "$out/summary.txt"
echo "random start: $passed of $runs runs passed"
[ "$runs" -eq 90 ] && [ "$passed" -eq 90 ]
