#!/usr/bin/env bash
# Builds BENCH with the RTL under Icarus and runs it. With a patch, the RTL is copied and patched first.
# Usage: checks/rtl_check.sh BENCH [PATCH]
set -uo pipefail
bench=$1
patch_file=${2:-}
name=$(basename "$bench" .sv)
work=build/checks/$name

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
models=$(ls models/*.sv)

if [ -n "$patch_file" ]; then
  work=$work-$(basename "$patch_file" .patch)
  rm -rf "$work/src"
  mkdir -p "$work/src"
  cp --parents $rtl $models "$work/src/" || exit 1
  patch -s -d "$work/src" -p1 <"$patch_file" || { echo "$name: patch $patch_file does not apply"; exit 1; }
  rtl=$(for file in $rtl; do echo "$work/src/$file"; done)
  models=$(for file in $models; do echo "$work/src/$file"; done)
fi
mkdir -p "$work"

if ! iverilog -g2012 -s "$name" -o "$work/sim.vvp" "$bench" $rtl $models >"$work/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/build.log" | tail -20
  echo "$name: build failed"
  exit 1
fi

timeout 180 vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1
status=$?
tail -20 "$work/sim.log"
last=$(grep -E "^[A-Z]+ (PASS|FAIL)" "$work/sim.log" | tail -1)
if [ $status -ne 0 ] || [[ "$last" != *" PASS"* ]] || grep -q " FAIL" "$work/sim.log"; then
  echo "$name: failed"
  exit 1
fi
echo "$name: passed"
