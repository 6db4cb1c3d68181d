# Global placement, then scan chains stitched by location

source flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density
source $::env(SCAN_STITCH)

report_stage
save_stage
