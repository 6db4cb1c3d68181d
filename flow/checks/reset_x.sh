#!/bin/bash
# Four-state reset simulation of the top: no control output unknown after reset, every lookup a miss
set -euo pipefail

usage="usage: reset_x.sh [--from x|ones] OUT_DIR SOURCE..."
start=x
if [[ ${1:-} == --from ]]; then
  start=${2:?$usage}
  shift 2
fi
if [[ $start != x && $start != ones ]]; then
  echo "$usage" >&2
  exit 2
fi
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

# kit cells (clock gates in the RTL, every cell of a netlist) run on the kit's models, timing checks off
python3 "$here/kit_models.py" "$out/cells.v" "$@"
{ echo "+nospecify"; realpath "$out/cells.v"; cat "$out/sources.f"; echo "$here/reset_x_tb.sv"; } > "$out/files.f"

# From ones, every kit flop's table starts at 0, because the kit's flops keep QN there, and every SRAM bit at 1.
primitive_start=
if [[ $start == ones ]]; then
  primitive_start=0
  { echo "+start_ones"; echo "$here/reset_ones_preset.sv"; } >> "$out/files.f"
fi

status=0
SIM_PRIMITIVE_START=$primitive_start "$SIM_RUN" "$out/files.f" reset_x_tb > "$out/sim.log" 2>&1 || status=$?
grep '^RESET_X' "$out/sim.log" || true

if [[ $status -ne 0 ]] || ! grep -q '^RESET_X PASS' "$out/sim.log"; then
  echo "reset_x: FAIL from $start (simulator exit $status, log $out/sim.log)" >&2
  exit 1
fi
echo "reset_x: PASS from $start"
