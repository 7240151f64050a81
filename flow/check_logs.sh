#!/bin/bash
# Fails when a flow log shows a constraint that matched nothing or a missing stage report.
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "check_logs: $log is missing or empty"
    status=1
    continue
  fi
  if grep -E '\[WARNING STA-(036[0-9]|0471)\]' "$log"; then
    echo "check_logs: $log has a constraint that matches nothing"
    status=1
  fi
  if grep -E '^\[ERROR' "$log"; then
    echo "check_logs: $log has an error"
    status=1
  fi
done
[ $status -eq 0 ] && echo "check_logs: pass $*"
exit $status
