#!/bin/bash
set -u

report=${1:-$CHECK_OUT/clock_check.txt}
sessions=$(dirname "$report")/clock_sessions
script=$(dirname "$0")/clock_check.tcl
clocks="clk axi_clk"
corners="slow typical fast"
modes="func shift capture"
mkdir -p "$sessions"

# SESSIONS
# One openroad session per corner and mode, the three corners of a mode side by side.
declare -A session
for mode in $modes; do
  for corner in $corners; do
    CLOCK_CORNER=$corner CLOCK_MODE=$mode openroad -exit -no_splash -threads 2 "$script" \
      > "$sessions/$corner.$mode.log" 2>&1 &
    session[$corner]=$!
  done
  for corner in $corners; do
    wait "${session[$corner]}"
    echo $? > "$sessions/$corner.$mode.status"
  done
done

# REPORT
# A session that failed, or printed no line for a clock, fails that clock.
: > "$report"
for mode in $modes; do
  for corner in $corners; do
    log=$sessions/$corner.$mode.log
    status=$(cat "$sessions/$corner.$mode.status")
    cause=$(grep -m 1 '^Error' "$log" || echo "exit status $status")
    for clock in $clocks; do
      if [ "$status" -ne 0 ] || ! grep -q -E "^(PASS|FAIL) $clock $corner $mode " "$log"; then
        echo "FAIL $clock $corner $mode not measured: $cause" >> "$report"
      fi
    done
    [ "$status" -eq 0 ] && grep -E "^(PASS|FAIL) \S+ $corner $mode " "$log" >> "$report"
  done
done

failures=$(grep -c '^FAIL' "$report")
echo "clock check, $failures failures" >> "$report"
cat "$report"
[ "$failures" -eq 0 ]
