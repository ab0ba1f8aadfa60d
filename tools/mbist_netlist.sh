#!/usr/bin/env bash
# usage: tools/mbist_netlist.sh LOG FILE... [+fault_engine=E +fault_macro=M +fault_address=A +fault_bit=B +fault_stuck=V]
# The kit's cell models set a timescale of their own, so they go last among the files.
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"

# clean and faulty March from X, cell timing off
poppy sim "$@" -nospecify --timescale 1ps/1ps --top ibc_mbist_netlist_tb --threads "${THREADS:-2}" > "$log" 2>&1
status=$?

grep '^mbist:' "$log"
if [ $status -ne 0 ]; then
  grep -m 5 -i -E 'error|fatal' "$log"
  echo "the MBIST simulation of the final netlists failed, see $log"
  exit 1
fi
if ! grep -q '^mbist: pass' "$log"; then
  echo "the MBIST simulation of the final netlists ended without its verdict, see $log"
  exit 1
fi
exit 0
