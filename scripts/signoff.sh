#!/usr/bin/env bash
# Sign-off of both revisions from their sources, with a pass and fail count at the end.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
rm -f build/signoff-logs/*.results

# STEPS
# The layouts of both revisions run side by side. The sign-off command runs one
# revision at a time, since a whole run takes most of the machine's memory.
# A placement that still overflows is routed all the same, so that every later
# check sees the result; the overflow stands among the routing targets.
layout_steps="signoff-sources layout gds views route-check handoff"
check_steps="final-floorplan final-scan-sim final-xcheck final-gating-share final-reset-crossings clock-check shift-capture idle-power routed-picture"

step() {
  variant=$1
  target=$2
  log=build/signoff-logs/$variant-$target.log
  start=$(date +%s)
  if make VARIANT=$variant ALLOW_CONGESTION=1 $target > "$log" 2>&1; then
    result=pass
  else
    result=fail
    tail -n 20 "$log"
  fi
  echo "$result $variant $target $(( $(date +%s) - start ))s" | tee -a build/signoff-logs/$variant.results
}

# A step over both revisions, logged as both.
step_both() {
  target=$1
  log=build/signoff-logs/both-$target.log
  start=$(date +%s)
  if make $target > "$log" 2>&1; then
    result=pass
  else
    result=fail
    tail -n 20 "$log"
  fi
  echo "$result both $target $(( $(date +%s) - start ))s" | tee -a build/signoff-logs/both.results
}

layout() {
  for target in $layout_steps; do
    step $1 $target
  done
}

layout base &
layout final &
wait

for variant in base final; do
  step $variant signoff-run
  for target in $check_steps; do
    step $variant $target
  done
done

# The revisions must keep one outline, pin placement and latency. This runs
# even after failed steps, and fails on whatever input they left missing.
step_both same-outline
step_both pin-table-check

# SUMMARY
passed=$(cat build/signoff-logs/*.results | grep -c '^pass')
failed=$(cat build/signoff-logs/*.results | grep -c '^fail')
echo "$passed passed, $failed failed"
for variant in base final; do
  tail -n 1 build/$variant/signoff/report.txt 2>/dev/null | sed "s/^/$variant: /"
done
[ "$failed" -eq 0 ]
