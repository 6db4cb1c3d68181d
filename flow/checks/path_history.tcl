# Worst endpoints of one stage of a level, setup and hold at both corners, functional mode

source flow/common/setup.tcl

set stage [file rootname [file tail $::env(STAGE_IN)]]
# A routed stage's parasitics are read with the design; earlier stages take estimates.
if {$stage eq "5_1_groute"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route
  estimate_parasitics -global_routing
} elseif {![info exists ::env(STAGE_SPEF_SLOW)]} {
  estimate_parasitics -placement
}

set out [open $::env(HISTORY_OUT) w]
foreach {delay corner label} {max slow setup min slow hold max fast setup min fast hold} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count $::env(HISTORY_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "path_history: no $label path at $stage, $corner corner"
  }
  foreach path [lrange $paths 0 [expr {$::env(HISTORY_COUNT) - 1}]] {
    puts $out [format "%s %s %s %s %.2f" $stage $corner $label [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
close $out
