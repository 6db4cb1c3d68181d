# Worst ten endpoints of one level at one corner, from the sign-off run's netlist and parasitics, functional mode

foreach name {LEVEL CORNER LIBS LEF_FILES NETLIST SPEF SDC_FILE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "level_paths: $name is not set"
  }
}
foreach name {NETLIST SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    error "level_paths: $::env($name) is missing"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
foreach {delay label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "level_paths: no $label path"
  }
  foreach path [lrange $paths 0 9] {
    puts $out [join [list $::env(LEVEL) $::env(CORNER) $label [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]] "\t"]
  }
}
close $out
