# Global placement, then scan chains stitched by location

source flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# A speed grade places its spare cells before the chains are stitched, so that each spare flop joins one.
if {[info exists spare_share]} {
  source flow/common/spares.tcl
}
source $::env(SCAN_STITCH)

report_stage
save_stage
