#!/bin/bash
# Checks run on every landing; each step is a make target, and every step runs even after a failure.
# The last line counts the steps in the form the CI reader expects.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  "sources-bank:bench-signoff-uoc_bank"
  "sources-top:bench-signoff-uoc_top"
  "cell-list-cases:check-cases"
  "reset-from-x:check-reset-x"
  "bank-placed:ci-place-uoc_bank"
  "bank-cells:check-cells-uoc_bank"
  "bank-equivalence:ci-eq-uoc_bank"
  "bank-targets:ci-targets-uoc_bank"
  "bank-early:ci-early-uoc_bank"
  "top-early:ci-early-uoc_top"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%:*}
  target=${step#*:}
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $name ($(( $(date +%s) - start )) s)"
  if [[ $result == FAIL ]]; then
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
