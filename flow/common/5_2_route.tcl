# Detailed route

source flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

# Extraction drops the router's patches, so the design is written first.
save_stage
extract_routed
report_stage
