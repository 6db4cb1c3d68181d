# Load check of one hand-off SDC with the hand-off netlist, Liberty and parasitics

foreach name {LEVEL LIBS NETLIST SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_sdc: $name is not set"
  }
}
foreach name {NETLIST SDC_FILE} {
  if {![file exists $::env($name)]} {
    error "check_sdc: $::env($name) is missing"
  }
}
set level $::env(LEVEL)
set sdc_file $::env(SDC_FILE)

# The file must stand alone, so it reads no other file and states its units.
set handle [open $sdc_file]
set text [read $handle]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^\s*(source|read_sdc|include|exec|open)\s} $line]} {
    error "check_sdc: FAIL, $sdc_file reads another file: $line"
  }
}
if {![regexp -line {^\s*set_units\s.*-time\s} $text]} {
  error "check_sdc: FAIL, $sdc_file gives no time unit"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# Any message while reading fails the check: an object that matches nothing, a name
# that is not in the netlist or a unit that differs from the Liberty's.
sta::redirect_string_begin
set status [catch { read_sdc $sdc_file } message]
set messages [sta::redirect_string_end]
if {$status} {
  error "check_sdc: FAIL, $sdc_file: $message"
}
set faults [lsearch -all -inline -regexp [split $messages "\n"] {\S}]
foreach fault $faults {
  puts "check_sdc: $fault"
}
if {[llength $faults]} {
  error "check_sdc: FAIL, $sdc_file gave [llength $faults] messages"
}
if {![llength [all_clocks]]} {
  error "check_sdc: FAIL, $sdc_file defines no clock"
}

# The same endpoints and slacks as the committed constraints gave in the session that wrote this file
if {[info exists ::env(SLACK_FILE)] && $::env(SLACK_FILE) ne ""} {
  set expected [dict create]
  set handle [open $::env(SLACK_FILE)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
      dict set expected [lindex $line 0] [lrange $line 1 2]
    }
  }
  close $handle
  foreach side {max min} {
    set count 0
    set sum 0.0
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set sum [expr {$sum + [get_property $path slack]}]
      incr count
    }
    lassign [dict get $expected $side] expected_count expected_sum
    puts [format "check_sdc: %s %d endpoints, slack sum %.3f ps (written from %d, %.3f ps)" \
      $side $count $sum $expected_count $expected_sum]
    if {$count != $expected_count || abs($sum - $expected_sum) > 0.001 * $count + 0.01} {
      error "check_sdc: FAIL, $sdc_file does not time $level as the committed constraints did"
    }
  }
}
puts "check_sdc: PASS, $sdc_file"
