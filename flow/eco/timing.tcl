# Slack figures of an ECO's report, in one mode

source flow/common/setup.tcl
set out [open $::env(TIMING_OUT) w]

proc worst {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    error "eco timing: no path for $args"
  }
  set path [lindex $paths 0]
  return [format "%.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# tag macro outputs through the compare to the data macros' address pins
set tag_outputs [get_pins -of_objects [get_cells u_tag.u_tags.u_macro] -filter "direction == output"]
set address_pins {}
foreach pin [get_pins -of_objects [get_cells u_data.g_macro*] -filter "direction == input"] {
  if {[string match */addr_in* [get_full_name $pin]]} {
    lappend address_pins $pin
  }
}
if {![llength $tag_outputs] || ![llength $address_pins]} {
  error "eco timing: no tag macro outputs or data macro address pins"
}
puts $out "tag_data_setup [worst max slow -through $tag_outputs -to $address_pins]"

# inputs of the changed registers
set register_inputs {}
set list_file [open $::env(ECO_REGISTERS)]
foreach line [split [read $list_file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  set cells [get_cells -quiet "${name}$*"]
  if {![llength $cells]} {
    error "eco timing: no register $name"
  }
  lappend register_inputs {*}[get_pins -of_objects $cells -filter "name == D"]
}
close $list_file
puts $out "cone_setup [worst max slow -to $register_inputs]"
puts $out "cone_hold [worst min fast -to $register_inputs]"

puts $out "bank_setup [worst max slow]"
puts $out "bank_hold [worst min fast]"
close $out
