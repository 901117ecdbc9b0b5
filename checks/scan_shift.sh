#!/usr/bin/env bash
# Shifts a pattern through every scan chain of the scan-inserted netlist, written from DATABASE.
# Usage: checks/scan_shift.sh [DATABASE] [DAMAGE_TCL]
set -uo pipefail
export SCAN_DB=${1:-build/flow/place.odb}
export SCAN_DAMAGE=${2:-}
export SCAN_WORK=build/checks/scan${SCAN_DAMAGE:+-$(basename "$SCAN_DAMAGE" .tcl)}
mkdir -p "$SCAN_WORK"

# netlist and chains
if ! openroad -exit -no_init checks/scan_chains.tcl >"$SCAN_WORK/chains.log" 2>&1; then
  tail -20 "$SCAN_WORK/chains.log"
  echo "SCAN FAIL: netlist not written"
  exit 1
fi
grep -E "^(chain|SCAN)" "$SCAN_WORK/chains.log"
grep -q "^SCAN FAIL" "$SCAN_WORK/chains.log" && exit 1

# Cell models are run-time copies of the kit's, without timing checks, with the delayed inputs tied to
# the pins and 10 ps from clock to output so that clock buffers cannot race the shift. LVT and SLVT get
# copies under their own names.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  for file in "$models"/asap7sc7p5t_*.v "$models"/empty.v; do
    awk '/^[ \t]*specify/ { skip = 1 } !skip { print } /^[ \t]*endspecify/ { skip = 0 }' "$file" |
      sed -E -e '/^\s*wire delayed_/ s/delayed_([A-Za-z0-9]+)([,;])/delayed_\1 = \1\2/g' \
        -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
        -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
  done
done >"$SCAN_WORK/cells.v"
if [ ! -s "$SCAN_WORK/cells.v" ]; then
  echo "SCAN FAIL: no cell models under $models"
  exit 1
fi

if ! iverilog -g2012 -s llr_scan_tb -o "$SCAN_WORK/sim.vvp" checks/llr_scan_tb.sv "$SCAN_WORK/netlist.v" \
    "$SCAN_WORK/cells.v" models/fakeram_256x128.sv models/fakeregfile_128x64.sv >"$SCAN_WORK/build.log" 2>&1; then
  grep -m 20 error "$SCAN_WORK/build.log"
  echo "SCAN FAIL: simulation not built"
  exit 1
fi

timeout 600 vvp -n "$SCAN_WORK/sim.vvp" +chains="$SCAN_WORK/chains.txt" >"$SCAN_WORK/sim.log" 2>&1
status=$?
grep -v "finish called" "$SCAN_WORK/sim.log" | tail -20
last=$(grep -E "^SCAN (PASS|FAIL)" "$SCAN_WORK/sim.log" | tail -1)
if [ $status -ne 0 ] || [[ "$last" != "SCAN PASS"* ]] || grep -q "^SCAN FAIL" "$SCAN_WORK/sim.log"; then
  echo "SCAN FAIL: simulation failed (exit $status)"
  exit 1
fi
