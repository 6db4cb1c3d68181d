# Global route and repair on its wires

source flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt

estimate_parasitics -global_routing
run_hook repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_OUT).congestion.rpt

estimate_parasitics -global_routing
report_stage
save_stage
