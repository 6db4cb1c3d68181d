#!/bin/bash
# Four-state reset simulation of the RTL top: no control output unknown after reset
set -euo pipefail

usage="usage: reset_x.sh OUT_DIR SOURCE..."
out=${1:?$usage}
shift
if [[ $# -eq 0 ]]; then
  echo "$usage" >&2
  exit 2
fi
if [[ -z "${SIM_RUN:-}" ]]; then
  echo "reset_x: SIM_RUN is not set (the simulator's run command, taking a file list and a top)" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
for source in "$@"; do
  if [[ ! -f "$source" ]]; then
    echo "reset_x: no source $source" >&2
    exit 2
  fi
  realpath "$source"
done > "$out/sources.f"

# kit cells in the RTL (clock gates) run on the kit's models, timing checks off
python3 "$here/kit_models.py" "$out/cells.v" "$@"
{ echo "+nospecify"; realpath "$out/cells.v"; cat "$out/sources.f"; echo "$here/reset_x_tb.sv"; } > "$out/files.f"

status=0
"$SIM_RUN" "$out/files.f" reset_x_tb > "$out/sim.log" 2>&1 || status=$?
grep '^RESET_X' "$out/sim.log" || true

if [[ $status -ne 0 ]] || ! grep -q '^RESET_X PASS' "$out/sim.log"; then
  echo "reset_x: FAIL (simulator exit $status, log $out/sim.log)" >&2
  exit 1
fi
echo "reset_x: PASS"
