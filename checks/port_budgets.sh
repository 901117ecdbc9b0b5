#!/usr/bin/env bash
# Usage: checks/port_budgets.sh DATABASE SPEF [DAMAGE_TCL]
set -uo pipefail
export BUDGETS_DB=${1:-}
export BUDGETS_SPEF=${2:-}
export BUDGETS_DAMAGE=${3:-}
work=build/checks/port_budgets${BUDGETS_DAMAGE:+-$(basename "$BUDGETS_DAMAGE" .tcl)}
mkdir -p "$work"
rm -f "$work"/report.txt "$work"/*.log

for file in "$BUDGETS_DB" "$BUDGETS_SPEF" $BUDGETS_DAMAGE; do
  if [ ! -r "$file" ]; then
    echo "BUDGETS FAIL: no file '$file'" | tee "$work/report.txt"
    exit 1
  fi
done

# one session per corner
status=0
for corner in slow typical fast; do
  BUDGETS_CORNER=$corner timeout 1800 openroad -exit -no_init checks/port_budgets.tcl >"$work/$corner.log" 2>&1
  exit_code=$?
  awk '/^corner [a-z]+$/ { table = 1 } /^corner [a-z]+ (pass|fail)$/ { next } table && !/^\[/ || /^BUDGETS FAIL/' \
    "$work/$corner.log" >>"$work/report.txt"
  if [ $exit_code -ne 0 ] || ! grep -qx "corner $corner pass" "$work/$corner.log"; then
    status=1
    if ! grep -q "^BUDGETS FAIL" "$work/$corner.log"; then
      grep -E "ERROR|Error|Signal|FLOW FAIL" "$work/$corner.log" | head -5 >>"$work/report.txt"
      echo "BUDGETS FAIL: the $corner corner did not finish (exit $exit_code), see $work/$corner.log" >>"$work/report.txt"
    fi
  fi
done

if [ $status -eq 0 ]; then
  echo "BUDGETS PASS" >>"$work/report.txt"
fi
cat "$work/report.txt"
exit $status
