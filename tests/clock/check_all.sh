#!/bin/bash
# usage: tests/clock/check_all.sh DATABASE PARASITICS_DIR LOG_DIR
# The clock check at SS, TT and FF in both modes, side by side, on the
# extracted parasitics that a sign-off run wrote (SS.spef, TT.spef, FF.spef).
# It fails when any of the six fails, crashes or has no parasitics.
set -u
cd "$(dirname "$0")/../.."
final=$1
parasitics=$2
logs=$3
mkdir -p "$logs"
status=0
pids=()
for corner in SS TT FF; do
  for mode in func shift; do
    if [ ! -f "$parasitics/$corner.spef" ]; then
      echo "clock: FAIL $mode $corner: no parasitics $parasitics/$corner.spef"
      status=1
      continue
    fi
    env STAGE_INPUT="$final" SPEF="$parasitics/$corner.spef" CORNER=$corner MODE=$mode \
      openroad -no_init -threads 1 -exit tests/clock/check_clock.tcl > "$logs/clock_${mode}_${corner}.log" 2>&1 &
    pids+=($!)
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for log in "$logs"/clock_*_??.log; do
  if ! grep -q "^clock: \(PASS\|FAIL\) .* clk " "$log"; then
    echo "clock: FAIL: no clk figure in $log"
    status=1
  fi
  grep -h "^clock: [A-Z]* " "$log"
done
exit $status
