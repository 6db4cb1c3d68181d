#!/bin/sh
# Usage: run.sh MODEL VARIANT [EXPECTED]
# Variant 0 must pass. A broken variant must fail on the property EXPECTED.
set -u

model=$1
variant=$2
expected=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
out=${PROTOCOL_BUILD:-$here/../../build/protocol}
threads=${PROTOCOL_THREADS:-4}
limit=${PROTOCOL_TIME_LIMIT:-300}
name=${model}_$variant
mkdir -p "$out"

# select the variant
sed "s/^  BROKEN: 0;/  BROKEN: $variant;/" "$here/uoc_$model.m" > "$out/$name.m"
if ! grep -q "^  BROKEN: $variant;" "$out/$name.m"; then
  echo "FAIL $name: no BROKEN constant to set"
  exit 1
fi

# generate and compile the verifier
if ! rumur --quiet --threads "$threads" --pack-state off --deadlock-detection stuck \
     --output "$out/$name.c" "$out/$name.m"; then
  echo "FAIL $name: rumur rejected the model"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
  echo "FAIL $name: verifier does not compile"
  exit 1
fi

# check
start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$out/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi

if [ "$variant" = 0 ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: ${states:-?} states, $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -A 2 'error trace for' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')"
  exit 1
fi

# a broken variant passes only when the checker stops on the property it breaks
if [ "$status" -ne 0 ] && grep -A 2 "error trace for\|violated" "$out/$name.log" | grep -qF "$expected"; then
  echo "PASS $name: counterexample as expected ($expected), $seconds s"
  exit 0
fi
echo "FAIL $name: expected a counterexample on \"$expected\", got exit $status"
grep -A 2 "error trace for" "$out/$name.log" | tail -n 1
exit 1
