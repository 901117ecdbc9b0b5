#!/usr/bin/env bash
# Runs COMMAND for CASE, which must make it fail with the text on the case's '# expect:' line.
set -uo pipefail
case=$1
command=$2
expected=$(sed -n 's/^# expect: //p' "$case")
if [ -z "$expected" ]; then
  echo "$case: no '# expect:' line"
  exit 1
fi
output=$(CASE="$case" bash -c "$command" 2>&1)
status=$?
if [ $status -ne 0 ] && printf '%s' "$output" | grep -qF -- "$expected"; then
  echo "$case: failed as expected ($expected)"
else
  printf '%s\n' "$output" | tail -20
  echo "$case: did not fail with '$expected' (exit $status)"
  exit 1
fi
