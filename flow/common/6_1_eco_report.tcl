# Slack after the ECO, in one mode, from the sign-off extraction of its result

source flow/common/setup.tcl
set mode $::env(SIGNOFF_MODE)

proc endpoint_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    error "eco report: no path to $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "eco report: no path at the $corner corner"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set report_file [open $::env(ECO_REPORT) w]
puts $report_file "after, mode $mode: setup at slow [worst max slow] ps, hold at fast [worst min fast] ps"
puts $report_file ""
puts $report_file [format "%-7s %-22s %-40s %-13s %-48s %8s %8s" change cell master reason endpoint before after]

set changes [open $::env(ECO_CHANGES)]
foreach line [split [read $changes] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] change_mode kind name master reason endpoint before
  if {$change_mode ne $mode} {
    continue
  }
  if {$reason eq "hold at fast"} {
    set after [endpoint_slack $endpoint min fast]
  } else {
    set after [endpoint_slack $endpoint max slow]
  }
  puts $report_file [format "%-7s %-22s %-40s %-13s %-48s %8.1f %8.1f" $kind $name $master $reason $endpoint $before $after]
}
close $changes
close $report_file
