#!/bin/bash
# the project's own sign-off checks on the final database; each runs, the last line counts them
# Each check also runs once on a bad input, where it must fail.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/checks
pnr=${PNR_DIR:-build/pnr}
final=$pnr/10_final.odb
passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" > "build/checks/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    tail -n 20 "build/checks/$name.log"
    echo "FAIL $name"
  fi
}

# the same check on a bad input must fail
check_bad() {
  local name=$1
  shift
  if "$@" > "build/checks/$name.log" 2>&1; then
    failed=$((failed + 1))
    tail -n 20 "build/checks/$name.log"
    echo "FAIL $name: passed on a bad input"
  else
    passed=$((passed + 1))
    echo "PASS $name: failed on a bad input"
  fi
}

check fourstate tests/fourstate/run.sh
check_bad fourstate_bad env FOURSTATE_BUILD=build/checks/fourstate_bad tests/fourstate/run.sh +rst_cycles=0
check fourstate_gates env FOURSTATE_BUILD=build/checks/fourstate_gates tests/fourstate/gates.sh

check scan_shift make PNR_DIR=$pnr scan_shift
check scan_shift_bad make PNR_DIR=$pnr scan_shift_bad
check scan_shift_eco make PNR_DIR=$pnr scan_shift_eco

check floorplan env STAGE_INPUT=$final openroad -no_init -exit tests/floorplan/check_floorplan.tcl
check damage env STAGE_INPUT=$final DAMAGED=build/checks/damaged.odb openroad -no_init -exit tests/floorplan/damage.tcl
check_bad floorplan_bad env STAGE_INPUT=build/checks/damaged.odb openroad -no_init -exit tests/floorplan/check_floorplan.tcl

check vt env STAGE_INPUT=$final openroad -no_init -exit tests/vt/check_vt.tcl
check_bad vt_bad env STAGE_INPUT=$final SLVT_MAX=0.5 openroad -no_init -exit tests/vt/check_vt.tcl

# the leakage ECO's RVT floor, which the closed database does not meet
check vt_eco make PNR_DIR=$pnr check_vt_eco
check_bad vt_eco_bad env STAGE_INPUT=$final RVT_MIN=35 openroad -no_init -exit tests/vt/check_vt.tcl

# at SS, TT and FF in both modes on the sign-off run's extracted parasitics
check clock tests/clock/check_all.sh $final build/signoff/nyala_pmi/parasitics build/checks/clock
# the placed database, whose clocks have no tree yet
check_bad clock_bad env STAGE_INPUT=$pnr/6_detail_place.odb openroad -no_init -exit tests/clock/check_clock.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
