#!/bin/bash
# Checks run on every landing; each step is a make target, and every step runs even after a failure.
# The last line counts the steps in the form the CI reader expects.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# The source checks of both levels and both grades (mutants and bench builds are most of CI's time) run side by
# side, the rest in turn.
parallel=(
  "sources-bank:bench-signoff-uoc_bank"
  "sources-top:bench-signoff-uoc_top"
  "sources-938:ci-938-sources"
)
steps=(
  "cell-list-cases:check-cases"
  "reset-from-x:check-reset-x"
  "bank-placed:ci-place-uoc_bank"
  "bank-cells:check-cells-uoc_bank"
  "bank-equivalence:ci-eq-uoc_bank"
  "bank-targets:ci-targets-uoc_bank"
  "bank-early:ci-early-uoc_bank"
  "top-early:ci-early-uoc_top"
  "bank-placed-938:ci-938-place"
)

passed=0
failed=0

record() {
  local name=$1 result=$2 seconds=$3
  echo "$result $name ($seconds s)"
  if [[ $result == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# views that both parallel runs read are made once beforehand
make --no-print-directory macro-views > build/ci/macro-views.log 2>&1 || { cat build/ci/macro-views.log; exit 1; }

start=$(date +%s)
pids=()
for step in "${parallel[@]}"; do
  make --no-print-directory "${step#*:}" > "build/ci/${step%%:*}.log" 2>&1 &
  pids+=($!)
done
for index in "${!parallel[@]}"; do
  if wait "${pids[$index]}"; then
    record "${parallel[$index]%%:*}" PASS $(( $(date +%s) - start ))
  else
    record "${parallel[$index]%%:*}" FAIL $(( $(date +%s) - start ))
  fi
done

for step in "${steps[@]}"; do
  name=${step%%:*}
  target=${step#*:}
  start=$(date +%s)
  if make --no-print-directory "$target" > "build/ci/$name.log" 2>&1; then
    record "$name" PASS $(( $(date +%s) - start ))
  else
    record "$name" FAIL $(( $(date +%s) - start ))
  fi
done

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
