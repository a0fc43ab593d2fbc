#!/bin/bash
# Usage: timed_step.sh STEP LOG COMMAND...
step=$1
log=$2
shift 2

start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
printf 'power-estimate: %-14s %7.1f s  %s\n' "$step" "$seconds" "$log"
if [ $status -ne 0 ]; then
  tail -20 "$log"
  exit $status
fi
