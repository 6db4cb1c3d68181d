# Hand-off constraints of one level, mode and corner, read as sign-off reads them and written out whole

foreach name {LEVEL MODE CORNER STAGE LIBS LEF_FILES NETLIST SPEF SDC_FILE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_sdc: $name is not set"
  }
}
foreach name {NETLIST SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    error "write_sdc: $::env($name) is missing"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set out $::env(OUT)

# the routed level with the macros and partitions as abstracts
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# the committed constraints after the clock tree, clocks propagated
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Units are fixed and stated in the file, because an SDC carries no units of its own and a
# session takes those of the first Liberty that it reads.
set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp $out.body
set body [open $out.body]
set sdc [open $out w]
puts $sdc "# $level constraints, mode $mode, $::env(CORNER) corner, stage $::env(STAGE)"
puts $sdc "set_units -time ps -capacitance fF"
puts -nonewline $sdc [read $body]
close $body
close $sdc
file delete $out.body

# Every endpoint's slack, setup and hold, for the load check to compare against.
set slacks [open $out.slack w]
foreach side {max min} {
  set count 0
  set sum 0.0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set sum [expr {$sum + [get_property $path slack]}]
    incr count
  }
  if {!$count} {
    error "write_sdc: no $side path in $level, mode $mode"
  }
  puts $slacks [format "%s %d %.3f" $side $count $sum]
}
close $slacks
puts "write_sdc: $out"
