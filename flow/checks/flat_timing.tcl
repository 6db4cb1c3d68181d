# Flat timing of the top with its four banks, one corner a session

foreach name {CORNER LIBS LEF_FILES TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC_FILE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
foreach name {TOP_NETLIST BANK_NETLIST TOP_SPEF BANK_SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    error "flat_timing: $::env($name) is missing"
  }
}
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "uoc_top"}]
set banks [expr {[info exists ::env(BANK_INSTANCES)] ? $::env(BANK_INSTANCES) : "u_bank0 u_bank1 u_bank2 u_bank3"}]
set max_latency 595.0
set max_skew 100.0

# libraries of this corner, without the bank's own view
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# both netlists, the banks kept as hierarchy so that each copy takes its own parasitics
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $top

read_spef $::env(TOP_SPEF)
foreach bank $banks {
  if {![llength [get_cells -quiet $bank/*]]} {
    error "flat_timing: no instance $bank in $top"
  }
  read_spef -path $bank $::env(BANK_SPEF)
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    puts "unannotated driver with loads: $name"
    incr unannotated
  }
}
if {$unannotated > 0} {
  error "flat_timing: parasitics incomplete: $unannotated drivers with loads"
}

# the top's constraints, functional mode, clocks propagated
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The bank's macros have only a typical view, as the top's do, so they get 10% in place of 5%.
set bank_macros [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $bank_macros
set_timing_derate -late 1.10 -cell_delay $bank_macros

# setup and hold
set failures 0
set results {}
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "flat_timing: no $label path"
  }
  set worst [get_property [lindex $paths 0] slack]
  dict set results $label $worst
  if {$worst < 0} {
    incr failures
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 2 > $out/$label.rpt
  set worst_file [open $out/$label.tsv w]
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    puts $worst_file [join [list flat $corner $label [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]] "\t"]
  }
  close $worst_file
  report_tns -[expr {$side eq "max" ? "max" : "min"}] -digits 2 > $out/${label}_tns.rpt
}

# clock insertion delay and skew over the registers of both levels
# Each register counts at the midpoint of its early and late arrival. Macros and clock gates are no sinks.
set sinks 0
set count {}
set sum {}
set latest ""
set earliest ""
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    error "flat_timing: no clock arrival at [get_full_name $pin]"
  }
  set middle [expr {($late + $early) / 2.0}]
  set side [expr {[string match u_bank?/* [get_full_name $pin]] ? "bank" : "top"}]
  dict incr count $side
  dict set sum $side [expr {([dict exists $sum $side] ? [dict get $sum $side] : 0.0) + $middle}]
  if {$latest eq "" || $middle > [lindex $latest 0]} {
    set latest [list $middle [get_full_name $pin] $late]
  }
  if {$earliest eq "" || $middle < [lindex $earliest 0]} {
    set earliest [list $middle [get_full_name $pin]]
  }
  incr sinks
}
if {!$sinks} {
  error "flat_timing: no register on clk"
}
set latency [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
if {$latency > $max_latency} {
  incr failures
}
if {$skew > $max_skew} {
  incr failures
}

# summary
set report [open $out/summary.txt w]
foreach channel [list stdout $report] {
  puts $channel "flat_timing: corner $corner, $top with [llength $banks] banks"
  puts $channel [format "flat_timing:   setup slack %8.2f ps" [dict get $results setup]]
  puts $channel [format "flat_timing:   hold slack  %8.2f ps" [dict get $results hold]]
  puts $channel [format "flat_timing:   clock insertion %6.2f ps (at most %.0f) at %s, late %.2f" \
    $latency $max_latency [lindex $latest 1] [lindex $latest 2]]
  puts $channel [format "flat_timing:   clock skew %6.2f ps (at most %.0f) over %d registers, earliest %s" \
    $skew $max_skew $sinks [lindex $earliest 1]]
}
close $report
foreach side {top bank} { puts [format "flat_timing:   %s registers %d, mean %.1f ps" $side [dict get $count $side] [expr {[dict get $sum $side] / [dict get $count $side]}]] }
report_clock_latency -digits 2 > $out/clock_latency.rpt

if {$failures} {
  error "flat_timing: FAIL, $failures of 4 figures missed at the $corner corner"
}
puts "flat_timing: PASS at the $corner corner"
