#!/usr/bin/env bash
# The stamp is a hash of the inputs' contents, not their dates, because every checkout lays the files anew.
set -euo pipefail

name=$1
output=$2
inputs=$3
command=$4
build=${FLOW_BUILD:-build/flow}
stamp=$build/$name.stamp
mkdir -p $build/logs

key=$(
  for file in $inputs; do
    printf '%s\n' "$file"
    cat "$file"
  done | sha256sum | cut -d' ' -f1
)
key="$key ${FLOW_STAMP_VARIABLES:-}"

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
log=$build/logs/$name.log
echo "$name: running, log in $log"
start=$(date +%s)
if bash -c "$command" > "$log" 2>&1; then
  seconds=$(( $(date +%s) - start ))
  printf '%s\n' "$key" > "$stamp"
  printf '%-14s %6d s\n' "$name" "$seconds" >> $build/logs/times.txt
  echo "$name: done in $seconds s"
else
  status=$?
  tail -40 "$log"
  echo "$name: FAILED (exit $status), log in $log"
  exit 1
fi
