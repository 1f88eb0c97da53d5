#!/bin/bash
# each check runs whatever came before it; the last line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "build/ci/$name.log"
    echo "FAIL $name"
  fi
}

check model python3 model/check_model.py
check fourstate bash tests/fourstate/run.sh
check signoff_function signoff run signoff/nyala_pmi.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_function
check flow_place make detail_place
check signoff_early signoff run signoff/nyala_pmi.toml --early build/pnr/6_detail_place.odb
check floorplan make check_floorplan

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
