#!/usr/bin/env bash
# Builds the bench with four VCs under Verilator and runs it. With a patch, the RTL is copied and patched first.
# Usage: checks/bench_four.sh [PATCH]
set -uo pipefail
patch_file=${1:-}
work=build/checks/bench_four

bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || exit 1
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
models=$(ls models/*.sv)

if [ -n "$patch_file" ]; then
  work=$work-$(basename "$patch_file" .patch)
  rm -rf "$work/src"
  mkdir -p "$work/src"
  cp --parents $rtl $models "$work/src/" || exit 1
  patch -s -d "$work/src" -p1 <"$patch_file" || { echo "bench_four: patch $patch_file does not apply"; exit 1; }
  rtl=$(for file in $rtl; do echo "$work/src/$file"; done)
  models=$(for file in $models; do echo "$work/src/$file"; done)
fi
mkdir -p "$work"

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-8}" --top-module llr_tb \
     -DBENCH_NUM_VC=4 --Mdir "$work/obj" $bench $rtl $models -o ../Vllr_tb >"$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "bench_four: build failed"
  exit 1
fi

# Runs bypass, resets, ordered_sets, queue_full and bad_frames name VCs 4 to 7 or replay the vectors of
# eight VCs, so they run with eight VCs only.
runs=(
  "+test=workload"
  "+test=loop300"
  "+test=nak_sweep +then=nak_stall"
  "+test=reinit +then=epoch_reset"
  "+test=backpressure +then=nak_wait_end"
  "+test=registers +then=scan_mode"
  "+test=starved_idle"
)

status=0
for run in "${runs[@]}"; do
  log="$work/$(echo "$run" | tr ' ' ',').log"
  timeout 120 "$work/Vllr_tb" $run "+period_ns=$period" >"$log" 2>&1
  run_status=$?
  last=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  printf "%-40s %s\n" "$run" "${last:-no verdict} (exit $run_status)"
  if [ $run_status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE "^BENCH FAIL|^%Error|Assertion failed" "$log"; then
    grep -E "^ERROR|^%Error" "$log" | head -3
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "BENCH FOUR FAIL"
  exit 1
fi
echo "BENCH FOUR PASS"
