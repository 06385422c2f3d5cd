#!/usr/bin/env bash
# Landing checks of both revisions, side by side, with a pass and fail count at the end.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# STEPS
# Each revision runs its steps in order; the two revisions run side by side.
steps="bench synth eq-synth layout eq-place early scan-sim xcheck gating-share reset-crossings"

run_revision() {
  variant=$1
  for step in $steps; do
    log=build/ci/$variant-$step.log
    start=$(date +%s)
    if make VARIANT=$variant $step > "$log" 2>&1; then
      result=pass
    else
      result=fail
    fi
    echo "$result $variant $step $(( $(date +%s) - start ))s" | tee -a build/ci/$variant.results
    if [ $result = fail ]; then
      tail -n 30 "$log"
    fi
  done
}

rm -f build/ci/*.results
run_revision base &
run_revision final &
wait

# SUMMARY
passed=$(cat build/ci/*.results | grep -c '^pass')
failed=$(cat build/ci/*.results | grep -c '^fail')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
