#!/usr/bin/env bash
# Usage: checks/clock_report.sh DATABASE [SPEF] [DAMAGE_TCL]
# Without a SPEF the parasitics are estimated from placement. CLOCKS_JOBS sessions run at once, with
# CLOCKS_THREADS threads each.
set -uo pipefail
export CLOCKS_DB=${1:-}
export CLOCKS_SPEF=${2:-}
export CLOCKS_DAMAGE=${3:-}
jobs=${CLOCKS_JOBS:-3}
export CLOCKS_THREADS=${CLOCKS_THREADS:-4}
work=build/checks/clocks${CLOCKS_DAMAGE:+-$(basename "$CLOCKS_DAMAGE" .tcl)}
mkdir -p "$work"
rm -f "$work"/report.txt "$work"/*.log

for file in "$CLOCKS_DB" $CLOCKS_SPEF $CLOCKS_DAMAGE; do
  if [ ! -r "$file" ]; then
    echo "CLOCKS FAIL: no file '$file'" | tee "$work/report.txt"
    exit 1
  fi
done

# one session per mode and corner
sessions=()
for mode in func shift; do
  for corner in slow fast typical; do
    sessions+=("$mode-$corner")
  done
done
declare -A pids
for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  CLOCKS_MODE=${session%-*} CLOCKS_CORNER=${session#*-} timeout 1200 openroad -exit -no_init checks/clock_report.tcl \
    >"$work/$session.log" 2>&1 &
  pids[$session]=$!
done

status=0
for session in "${sessions[@]}"; do
  mode=${session%-*}
  corner=${session#*-}
  wait "${pids[$session]}"
  exit_code=$?
  awk '/^\[(INFO|WARNING)/ { next } /^corner [a-z]+, [a-z]+ mode$/ { table = 1 } /^corner [a-z]+, [a-z]+ mode: (pass|fail)$/ { next }
    table || /^CLOCKS FAIL/' "$work/$session.log" >>"$work/report.txt"
  if [ $exit_code -ne 0 ] || ! grep -qx "corner $corner, $mode mode: pass" "$work/$session.log"; then
    status=1
    if ! grep -q "^CLOCKS FAIL" "$work/$session.log"; then
      grep -E "ERROR|Error|Signal|FLOW FAIL" "$work/$session.log" | head -5 >>"$work/report.txt"
      echo "CLOCKS FAIL: the $corner corner in $mode mode did not finish (exit $exit_code), see $work/$session.log" \
        >>"$work/report.txt"
    fi
  fi
  echo >>"$work/report.txt"
done

if [ $status -eq 0 ]; then
  echo "CLOCKS PASS" >>"$work/report.txt"
fi
cat "$work/report.txt"
exit $status
