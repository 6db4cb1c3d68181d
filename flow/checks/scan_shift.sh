#!/bin/bash
# Scan shift simulation through every chain of one level
set -euo pipefail

usage="usage: scan_shift.sh TOP NETLIST OUT_DIR [PARTITION_NETLIST...]"
top=${1:?$usage}
design=${2:?$usage}
out=${3:?$usage}
shift 3

if [[ -z "${SIM_RUN:-}" ]]; then
  echo "scan_shift: SIM_RUN is not set (the simulator's run command, taking a file list and a top)" >&2
  exit 2
fi
if [[ ! -f "$design" ]]; then
  echo "scan_shift: no netlist $design" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
partitions=()
for partition in "$@"; do
  partitions+=(--partition "$partition")
done

rm -rf "$out"
mkdir -p "$out"

# trace the chains and write the testbench
python3 "$here/scan_chains.py" "$design" --top "$top" --out "$out" \
  --macros "$root"/macros/*.v "${partitions[@]}" | tee "$out/chains.log"

# The chains shift with scan_en high and every clock running, so each flop inverts once (SDFH has only QN).
status=0
"$SIM_RUN" "$out/files.f" scan_tb > "$out/sim.log" 2>&1 || status=$?
grep '^SCAN' "$out/sim.log" || true

expected=$(wc -l < "$out/chains.txt")
if [[ $status -ne 0 ]] || ! grep -q "^SCAN PASS: $expected chains" "$out/sim.log"; then
  echo "scan_shift: FAIL ($top, simulator exit $status, log $out/sim.log)" >&2
  exit 1
fi
echo "scan_shift: PASS ($top, $expected chains)"
