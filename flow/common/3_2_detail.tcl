# Port buffers, electrical repair and legal placement

source flow/common/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
run_hook repair
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup -setup_margin $setup_margin

# Repair can take out the buffer that synthesis left behind an input port. A
# level that sets inputs_rebuffered gives each input that now meets more than
# one pin a buffer of its own again.
if {[info exists inputs_rebuffered]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {$name in $clock_ports || [llength $loads] < 2} {
      continue
    }
    insert_buffer -buffer_cell $port_buffer -load_pins $loads -buffer_name port_buffer -net_name port_net
    puts "port $name takes a buffer again before [llength $loads] pins"
  }
}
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
