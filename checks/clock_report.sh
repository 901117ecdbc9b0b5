#!/usr/bin/env bash
# Usage: checks/clock_report.sh DATABASE [SPEF] [DAMAGE_TCL]
# Without a SPEF the parasitics are estimated from placement.
set -uo pipefail
export CLOCKS_DB=${1:-}
export CLOCKS_SPEF=${2:-}
export CLOCKS_DAMAGE=${3:-}
work=build/checks/clocks${CLOCKS_DAMAGE:+-$(basename "$CLOCKS_DAMAGE" .tcl)}
mkdir -p "$work"
rm -f "$work"/report.txt "$work"/*.log

for file in "$CLOCKS_DB" $CLOCKS_SPEF $CLOCKS_DAMAGE; do
  if [ ! -r "$file" ]; then
    echo "CLOCKS FAIL: no file '$file'" | tee "$work/report.txt"
    exit 1
  fi
done

# one session per corner
declare -A pids
for corner in slow fast typical; do
  CLOCKS_CORNER=$corner timeout 1200 openroad -exit -no_init checks/clock_report.tcl >"$work/$corner.log" 2>&1 &
  pids[$corner]=$!
done

status=0
for corner in slow fast typical; do
  wait "${pids[$corner]}"
  exit_code=$?
  awk '/^\[(INFO|WARNING)/ { next } /^corner [a-z]+$/ { table = 1 } /^corner [a-z]+ (pass|fail)$/ { next } table || /^CLOCKS FAIL/' \
    "$work/$corner.log" >>"$work/report.txt"
  if [ $exit_code -ne 0 ] || ! grep -qx "corner $corner pass" "$work/$corner.log"; then
    status=1
    if ! grep -q "^CLOCKS FAIL" "$work/$corner.log"; then
      grep -E "ERROR|Error|Signal|FLOW FAIL" "$work/$corner.log" | head -5 >>"$work/report.txt"
      echo "CLOCKS FAIL: the $corner corner did not finish (exit $exit_code), see $work/$corner.log" >>"$work/report.txt"
    fi
  fi
  echo >>"$work/report.txt"
done

if [ $status -eq 0 ]; then
  echo "CLOCKS PASS" >>"$work/report.txt"
fi
cat "$work/report.txt"
exit $status
