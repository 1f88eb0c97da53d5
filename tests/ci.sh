#!/bin/bash
# each check runs whatever came before it; the last line counts them
set -u
cd "$(dirname "$0")/.."
out=build/${CI_BUILD:-ci}
rm -rf "$out"
mkdir -p "$out"

# The flow keeps its eight threads on FLOW_CPUS. The function checks, and the
# early sign-off once the design is placed, run beside it on the other cores.
flow_cpus=${FLOW_CPUS:-0-7}
check_cpus=${CHECK_CPUS:-8-14}

# CI synthesizes and places in its own folders, so that its placement never
# stands in for the main flow's under build/pnr
placed=$out/pnr/6_detail_place.odb
# CI places without timing-driven net weights (flow/scripts/place_untimed.tcl):
# the stage's checks are the same, and it takes about 2 minutes instead of 20.
flow=(make FLOW_CPUS="$flow_cpus" SYNTH_DIR="$out/synth" WORK_HOME="$PWD/$out/synth" PNR_DIR="$out/pnr"
  PLACE_PRE=flow/scripts/place_untimed.tcl)

check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/$name.status"
  else
    echo fail > "$out/$name.status"
  fi
  echo "$(tr a-z A-Z < "$out/$name.status") $name, $((SECONDS - start)) s"
}

# a check on the placed database fails at once without it, rather than place again
with_placed() {
  if [ ! -f "$placed" ]; then
    echo "no placed database $placed"
    return 1
  fi
  "$@"
}

# function checks
(
  check model taskset -c "$check_cpus" python3 model/check_model.py
  check fourstate env FOURSTATE_BUILD="$out/fourstate" taskset -c "$check_cpus" bash tests/fourstate/run.sh
  check signoff_function taskset -c "$check_cpus" signoff run signoff/nyala_pmi.toml \
    --only lock,design,bench,coverage,mutants --out "$out/signoff_function"
) &
function_checks=$!

# synthesis and the flow through detailed placement, then the checks on its database
check flow_place taskset -c "$flow_cpus" "${flow[@]}" detail_place
check signoff_early with_placed taskset -c "$check_cpus" signoff run signoff/nyala_pmi.toml \
  --early "$placed" --out "$out/signoff_early" &
early=$!
check floorplan with_placed taskset -c "$flow_cpus" "${flow[@]}" check_floorplan
wait $early
wait $function_checks

# count
names=(model fourstate signoff_function flow_place signoff_early floorplan)
passed=0
failed=0
for name in "${names[@]}"; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $name, last lines of $out/$name.log"
    tail -n 30 "$out/$name.log" 2>/dev/null
  fi
done
for name in "${names[@]}"; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" != pass ]; then
    echo "failed: $name"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
