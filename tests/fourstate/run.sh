#!/bin/sh
# four-state reset simulation in Icarus, from all-X, of the RTL or of a netlist
# +rst_cycles=0 (rst_n left off) and +x_inputs (unknown bus inputs) must make it fail
set -u
cd "$(dirname "$0")/../.."
out=${FOURSTATE_BUILD:-build/fourstate}
mkdir -p "$out"

# FOURSTATE_NETLIST names a netlist to simulate in place of the RTL
if [ -n "${FOURSTATE_NETLIST:-}" ]; then
  if [ ! -f "$FOURSTATE_NETLIST" ]; then
    echo "FOURSTATE FAIL: $FOURSTATE_NETLIST is missing"
    exit 1
  fi
  files=$FOURSTATE_NETLIST
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
fi
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb $files tb/macros/*.v tests/fourstate/fourstate_tb.sv \
    > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "FOURSTATE FAIL: Icarus could not build the design"
  exit 1
fi

vvp -n "$out/fourstate.vvp" "$@" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -ne 0 ] || grep -q '^FOURSTATE FAIL' "$out/run.log" || ! grep -q '^FOURSTATE PASS$' "$out/run.log"; then
  exit 1
fi
exit 0
