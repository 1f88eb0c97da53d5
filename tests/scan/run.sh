#!/bin/sh
# Scan shift simulation of the layout netlist in Verilator, with cell models
# built from the kit's Liberty and the project's clock gate and SRAM models.
# Arguments: netlist, chain listing, and optionally a chain whose connection
# is cut halfway along (the check must then fail).
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/pnr/10_final.v}
chains=${2:-build/pnr/scan_chains.txt}
cut=${3:-}
out=${SCAN_BUILD:-build/scan}
mkdir -p "$out"

for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: $file is missing"
    exit 1
  fi
done

# cell models
# Liberty gives every cell's function but not the clock gate's, which comes
# from tb/macros like the SRAMs.
libs=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
    libs="$libs $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group"
  done
done
if ! yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $libs; delete ICG*; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1; then
  tail -n 20 "$out/cells.log"
  echo "SCAN FAIL: the cell models could not be built"
  exit 1
fi

# a cut chain for the failing run: the middle flop's scan input tied low
if [ -n "$cut" ]; then
  flop=$(awk -v chain="$cut" '$1 == chain { name[$3] = $4; count++ } END { print name[int(count / 2)] }' "$chains")
  if [ -z "$flop" ]; then
    echo "SCAN FAIL: chain $cut is not in $chains"
    exit 1
  fi
  python3 - "$netlist" "$out/cut.v" "$flop" <<'PY' || exit 1
import re
import sys

source, target, flop = sys.argv[1:]
text = open(source).read()
escaped = "\\" + flop + " " if re.search(r"[^\w]", flop) else flop + " "
start = text.find(" " + escaped)
if start < 0:
    sys.exit(f"SCAN FAIL: {flop} not found in the netlist")
end = text.index(";", start)
cell = text[start:end]
patched = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", cell, count=1)
if patched == cell:
    sys.exit(f"SCAN FAIL: {flop} has no SI connection")
open(target, "w").write(text[:start] + patched + text[end:])
print(f"scan: chain cut at the SI of {flop}")
PY
  netlist="$out/cut.v"
fi

# The clock stage after the ECO gives some clock gates the LVT or SLVT twin
# of the RVT gate, with the same function: the same model under each name.
for vt in L SL; do
  sed "s/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_$vt/" tb/macros/ICGx1_ASAP7_75t_R.v > "$out/ICGx1_ASAP7_75t_$vt.v"
done

if ! verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --top-module scan_shift_tb -Mdir "$out/obj" \
    "$out/cells.v" tb/macros/*.v "$out"/ICGx1_ASAP7_75t_*.v "$netlist" tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "SCAN FAIL: Verilator could not build the netlist"
  exit 1
fi

"$out/obj/Vscan_shift_tb" +chains="$chains" +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
if [ $status -ne 0 ] || grep -q '^SCAN FAIL' "$out/run.log" || ! grep -q '^SCAN PASS' "$out/run.log"; then
  exit 1
fi
exit 0
