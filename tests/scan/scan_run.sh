#!/usr/bin/env bash
# Scan shift simulation of one netlist: scan_run.sh NETLIST WORK_FOLDER
set -u
netlist=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
compile_limit=${COMPILE_LIMIT:-900}
run_limit=${RUN_LIMIT:-1800}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "Icarus Verilog is not installed"
mkdir -p "$work"
rm -f "$work"/chains.vh "$work"/models.v "$work"/scan.vvp

# Chains
python3 "$here/scan_chains.py" trace "$netlist" --header "$work/chains.vh" --report "$work/chains.txt" \
  || fail "the chains do not trace"

# Models
python3 "$here/scan_chains.py" models "$netlist" --kit "$kit/sg13g2_stdcell.v" \
  --replacements "$here/scan_cells.v" --out "$work/models.v" || fail "no models for the netlist"

# Build
start=$SECONDS
# Icarus ignores the specify blocks of the kit cells and says so once per ifnone path
timeout "$compile_limit" iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan.vvp" \
  "$kit/sg13g2_udp.v" "$work/models.v" "$here/scan_cells.v" "$netlist" "$here/scan_shift_tb.sv" \
  > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v 'ifnone with an edge-sensitive path' "$work/build.log" | head -n 20
  fail "Icarus could not build the netlist (status $status), see $work/build.log"
fi
echo "build: $((SECONDS - start)) s"

# Shift
start=$SECONDS
timeout "$run_limit" vvp -n "$work/scan.vvp" > "$work/run.log" 2>&1
status=$?
echo "simulation: $((SECONDS - start)) s"
cat "$work/run.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q '^SCAN FAIL' "$work/run.log" && fail "the simulation found a fault"
tail -n 1 "$work/run.log" | grep -q '^SCAN PASS: ' || fail "the simulation gave no verdict"
