#!/usr/bin/env bash
# usage: [XPROP_BENCH=NAME] tools/xprop.sh LOG FILE... [+reset_cycles=N]
# The kit's cell models set a timescale of their own, so they go last.
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"

# four states from X, cell timing off
poppy sim "$@" -nospecify --timescale 1ps/1ps --top "${XPROP_BENCH:-ibc_xprop_tb}" --threads "${THREADS:-2}" > "$log" 2>&1
status=$?

grep '^xprop:' "$log"
if [ $status -ne 0 ]; then
  grep -m 5 -i 'error' "$log"
  echo "the four-state simulation failed, see $log"
  exit 1
fi
if ! grep -q '^xprop: every control output known' "$log"; then
  echo "the four-state simulation ended without its verdict, see $log"
  exit 1
fi
exit 0
