# Floorplan: die, macros, pins, taps, power grid and scan flops

source flow/common/setup.tcl

source flow/$level/floorplan.tcl
source flow/$level/pins.tcl
source flow/$level/pdn.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(SCAN_SWAP)

report_stage
save_stage
