#!/bin/bash
# Global route overflow from the last congestion table of a log; fails unless it is zero.
set -euo pipefail
log=$1
total=$(awk '/^Total[ \t]/ {line = $0} END {print line}' "$log")
if [ -z "$total" ]; then
  echo "check_overflow: no congestion table in $log"
  exit 1
fi
overflow=$(awk '{print $NF}' <<< "$total")
if ! [[ $overflow =~ ^[0-9]+$ ]]; then
  echo "check_overflow: cannot read the overflow in: $total"
  exit 1
fi
echo "check_overflow: total overflow $overflow ($log)"
[ "$overflow" -eq 0 ]
