#!/bin/bash
# usage: check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the text of the error that the run must report
set -u

model=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
limit=${MODEL_LIMIT:-300}

if ! command -v rumur > /dev/null; then
  echo "FAIL $name: rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"

# instantiate the model at the requested size
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "FAIL $name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

# an expected counterexample is searched breadth first on one thread, so that its trace is
# the shortest one and the same on every run
threads=0
if [ "$expect" != pass ]; then
  threads=1
fi

rumur --value-type int16_t --deadlock-detection stuck --threads $threads \
  "$source" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1 || {
  echo "FAIL $name: rumur rejected the model, see $build/$name.rumur.log"
  exit 1
}
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || {
  echo "FAIL $name: the verifier did not compile"
  exit 1
}

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^\s+[0-9]+ states, ' "$build/$name.log" | tail -1 | sed 's/^\s*//')
error=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^\s*//')

if [ $status -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name: $explored ($seconds s)"
    exit 0
  fi
  echo "FAIL $name: ${error:-verifier exit $status}, trace in $build/$name.log"
  exit 1
fi
if [ $status -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "PASS $name: found \"$expect\" after $explored ($seconds s)"
  exit 0
fi
echo "FAIL $name: expected \"$expect\", got ${error:-no error}"
exit 1
