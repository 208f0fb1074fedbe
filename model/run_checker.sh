#!/bin/sh
# Run one model checker

set -eu

if [ $# -lt 3 ]; then
  echo "usage: $0 NAME MODEL EXPECT [CONSTANT=VALUE ...]" >&2
  exit 2
fi
name=$1
model=$2
expect=$3
shift 3

build=build/model
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

# Set the switches of this run
cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : .*;" "$build/$name.m"; then
    echo "model: $name: FAIL, no constant $constant in $model" >&2
    exit 1
  fi
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m"
  echo "model: $name: $constant = $value"
done

# Generate and compile the verifier
echo "model: $name: generating C"
rumur --quiet --threads "$threads" --output "$build/$name.c" "$build/$name.m"
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it under the time limit
echo "model: $name: checking"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1 || true)

# Judge the outcome
if [ "$status" -eq 124 ]; then
  echo "model: $name: FAIL, time-out after $limit s"
  exit 1
fi
if [ "$status" -gt 1 ]; then
  echo "model: $name: FAIL, checker ended with status $status, see $build/$name.log"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "model: $name: PASS, $states in $seconds s"
    exit 0
  fi
  grep -E 'failed|violated|deadlock|error' "$build/$name.log" | head -n 5
  echo "model: $name: FAIL, see $build/$name.log"
  exit 1
fi
if [ "$status" -eq 1 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "model: $name: PASS, fails as required with: $expect ($states in $seconds s)"
  exit 0
fi
grep -E 'failed|violated|deadlock|error' "$build/$name.log" | head -n 5
echo "model: $name: FAIL, expected the error: $expect"
exit 1
