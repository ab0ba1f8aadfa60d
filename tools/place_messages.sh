#!/usr/bin/env bash
set -uo pipefail

# messages by class
declare -A patterns=(
  [unconstrained]='There are [0-9]+ (unconstrained endpoints|output ports missing set_output_delay|unclocked register/latch pins)'
  [unmatched]='\[WARNING STA-[0-9]+\] .*(not found|does nothing)|SDC-002\].*(nothing is named|names nothing)'
  [macro]='illegal macro|\[ERROR (MPL|DPL|PPL)-[0-9]+\]'
  [supply]='unconnected supply|supply grid .* is not connected|\[ERROR PSM-0069\]|\[WARNING PDN-0189\]'
)

# a missing log, or a check log without its last line, fails too
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "missing log $log"
    status=1
  fi
done
checks="${!#}"
if ! grep -q '^placement checks done' "$checks" 2>/dev/null; then
  echo "the placement checks did not finish, see $checks"
  status=1
fi

for class in unconstrained unmatched macro supply; do
  hits=$(grep -h -E "${patterns[$class]}" "$@" 2>/dev/null | sort | uniq -c | sort -rn)
  if [ -n "$hits" ]; then
    echo "$class:"
    echo "$hits" | head -20
    status=1
  fi
done
[ $status -eq 0 ] && echo "placement checks passed: no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply"
exit $status
