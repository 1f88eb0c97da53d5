#!/bin/sh
# the four-state reset simulation on the RTL mapped to Yosys's generic gates,
# with every flop a plain one behind its enable and reset logic, so that an
# unknown select, enable or reset is not resolved as an if in the RTL resolves it
set -u
cd "$(dirname "$0")/../.."
out=${FOURSTATE_BUILD:-build/fourstate_gates}
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
if ! yosys -q -l "$out/yosys.log" -p "read_verilog -lib $(echo tb/macros/*.v); read_slang $files --top nyala_pmi; \
    hierarchy -top nyala_pmi; synth -flatten -top nyala_pmi; dffunmap; write_verilog -noattr $out/nyala_pmi_gates.v" \
    > /dev/null 2>&1; then
  tail -n 20 "$out/yosys.log"
  echo "FOURSTATE FAIL: Yosys could not map the RTL to gates"
  exit 1
fi

FOURSTATE_BUILD=$out FOURSTATE_NETLIST=$out/nyala_pmi_gates.v exec tests/fourstate/run.sh "$@"
