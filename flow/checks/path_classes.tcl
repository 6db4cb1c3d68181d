# Worst setup path of each class that the speed grade's closure follows, at one stage of a level

source flow/common/setup.tcl

set out [open $::env(CLASSES_OUT) w]
proc worst {title args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    error "path_classes: no path for $title"
  }
  set path [lindex $paths 0]
  set line [format "%-34s %8.1f  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $line
  puts $::out $line
}

if {$level eq "uoc_bank"} {
  worst "expansion into response register" -to [get_pins -hierarchical u_data.resp_data*/D]
  worst "tag compare to data address" -from [get_pins -hierarchical u_tag.u_tags.u_macro/rd_out*] \
    -to [get_pins -hierarchical u_data.g_macro*/addr_in*]
  worst "bank inputs" -from [get_ports {lookup_* fill_* inval_*}]
  worst "bank outputs" -to [get_ports {resp_* fill_done}]
} else {
  worst "builder into build queue macros" -from [get_pins -hierarchical u_line_ctl.u_builder.*/CLK] \
    -to [get_pins -hierarchical u_line_ctl.u_queue.g_macro*/wdata_in*]
  worst "build port into builder" -from [get_ports build_*]
  worst "fetch port" -from [get_ports fetch_*]
  worst "micro-op port" -to [get_ports uop_*]
  worst "snoop inputs" -from [get_ports {snoop_valid snoop_kind snoop_ppn}]
  worst "snoop outputs" -to [get_ports {snoop_ready snoop_ack}]
  worst "into the banks" -to [get_pins -hierarchical {u_bank*/lookup_* u_bank*/fill_* u_bank*/inval_*}]
  worst "out of the banks" -from [get_pins -hierarchical {u_bank*/resp_* u_bank*/fill_done}]
}
worst "any path" -from [all_registers] -to [all_registers]
close $out
