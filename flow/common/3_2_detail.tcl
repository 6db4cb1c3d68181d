# Port buffers, electrical repair and legal placement

source flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
run_hook repair
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage
save_stage

# Global route as a probe of the placement; the result is not kept.
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $::env(STAGE_OUT).congestion.rpt
