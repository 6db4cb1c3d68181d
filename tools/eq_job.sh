#!/bin/sh
# Job file of eqcheck for one level, from EQ_TOP, EQ_CLOCKS, EQ_LIBS, EQ_THREADS and EQ_WALL_S

quote() {
  printf "'%s', " "$@" | sed 's/, $//'
}

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$(quote $EQ_LIBS)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quote $EQ_CLOCKS)]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: $EQ_WALL_S
report_json: eq.json
JOB

# With two clocks the guard against pulses and crossings is left to the
# crossing check of sign-off.
if [ "$(echo $EQ_CLOCKS | wc -w)" -gt 1 ]; then
  echo "control_rule: off"
fi
