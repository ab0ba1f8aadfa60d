#!/usr/bin/env bash
# usage: tools/scan_flush.sh DIR TOP NETLIST... [-- MODEL...]
# The kit's cell models set a timescale of their own, so they go last.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
dir=$1
top=$2
shift 2
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  netlists+=("$1")
  shift
done
[ $# -gt 0 ] && shift
mkdir -p "$dir"

# chain plan from the static trace
if ! python3 "$root/scripts/scan_bench.py" --top "$top" --out "$dir" "${netlists[@]}" > "$dir/plan.log" 2>&1; then
  cat "$dir/plan.log"
  echo "no chain plan for $top, see $dir/plan.log"
  exit 1
fi

# shift from X, cell timing off
log=$dir/flush.log
poppy sim "$dir/ibc_scan_plan_pkg.sv" "${netlists[@]}" "$dir/ibc_scan_dut.sv" "$root/tb/ibc_scan_flush_tb.sv" "$@" \
  -nospecify --timescale 1ps/1ps --top ibc_scan_flush_tb --threads "${THREADS:-2}" > "$log" 2>&1
status=$?

grep '^flush:' "$log"
if [ $status -ne 0 ]; then
  grep -m 5 -i 'error' "$log"
  echo "the scan flush of $top failed, see $log"
  exit 1
fi
if ! grep -q '^flush: all [0-9]* chains pass' "$log"; then
  echo "the scan flush of $top ended without its verdict, see $log"
  exit 1
fi
exit 0
