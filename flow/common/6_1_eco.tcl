# Timing ECO on the routed level, in one mode
#
# The endpoints that miss or barely meet setup at the slow corner or hold at
# the fast one are taken from the sign-off extraction of the routed wires.
# Setup is mended by sizing cells up on the worst path, hold by a buffer in
# front of the endpoint pin. Untouched cells keep their places and only the
# changed nets are routed again. Every change is listed with its slack before,
# and 6_1_eco_report.tcl adds the slack after from the next extraction.

source flow/common/setup.tcl
set block [ord::get_db_block]
set mode $::env(SIGNOFF_MODE)
set report_file [open $::env(STAGE_OUT).changes.rpt w]
set change_file [open $::env(STAGE_OUT).changes.tsv w]

proc endpoint_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

proc thin_endpoints {delay corner limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max $limit \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set changes {}
set rewired {}
set before_setup [worst max slow]
set before_hold [worst min fast]
puts $report_file "ECO of $level in mode $mode"
puts $report_file "before: setup at slow $before_setup ps, hold at fast $before_hold ps"

# sizes that a cell may take: the approved cells of the same function, larger
# in drive or lower in threshold, smallest first
proc larger_cells {master} {
  if {![regexp {^(.+)x([0-9p]+)_ASAP7_75t_([RLS]+)$} $master -> function drive vt]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells $master] 0] area]
  set found {}
  foreach lib_cell [get_lib_cells ${function}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if {$name eq $master || [lsearch -exact -index 0 $found $name] >= 0} {
      continue
    }
    if {![dict exists $::approved $name] || [get_property $lib_cell dont_use]} {
      continue
    }
    if {![regexp {_(R|L)$} $name]} {
      continue
    }
    set candidate_area [get_property $lib_cell area]
    if {$candidate_area > $area || ($candidate_area == $area && [string match *_L $name] && $vt eq "R")} {
      lappend found [list $name $candidate_area]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

proc through_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# delay of a buffer on the worst early path through it at the fast corner
proc early_delay {name} {
  set path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner fast] 0]
  set input ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$pin_name eq "$name/Y" && $input ne ""} {
      return [expr {[get_property $point arrival] - $input}]
    }
  }
  return 1e6
}

# setup at the slow corner: on the worst path, buffers come out where hold
# keeps its target without them, and cells take the first larger size that helps
foreach entry [thin_endpoints max slow $eco_setup_target] {
  lassign $entry endpoint slack
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner slow] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set inst [get_property $pin instance]
    if {[get_property $inst is_sequential] || [get_property $inst is_macro] || [string match clkbuf* [get_full_name $inst]]} {
      continue
    }
    lappend cells [list [get_full_name $inst] [get_property $inst ref_name]]
  }

  # Only hold buffers come out: port buffers must stay, and a repair buffer
  # that splits a large load can make the path slower without it.
  foreach cell $cells {
    lassign $cell name master
    set now [endpoint_slack $endpoint max slow]
    if {$now >= $eco_setup_target || ![string match BUFx* $master] || ![regexp {^(eco_)?hold[0-9]+$} $name]} {
      continue
    }
    set hold_through [through_slack [get_pins $name/Y] min fast]
    if {$hold_through - [early_delay $name] >= $eco_hold_target} {
      set nets [list [get_full_name [get_nets -of_objects [get_pins $name/A]]] [get_full_name [get_nets -of_objects [get_pins $name/Y]]]]
      remove_buffers [list [get_cells $name]]
      lappend rewired {*}$nets
      lappend changes [list remove $name $master "setup at slow" $endpoint $now]
    }
  }

  foreach cell $cells {
    lassign $cell name master
    set now [endpoint_slack $endpoint max slow]
    if {$now >= $eco_setup_target} {
      break
    }
    if {![llength [get_cells -quiet $name]]} {
      continue
    }
    set inst [get_cells $name]
    foreach candidate [larger_cells $master] {
      if {![replace_cell $inst $candidate]} {
        continue
      }
      set after [endpoint_slack $endpoint max slow]
      if {$after > $now + 0.5 && [endpoint_slack $endpoint min fast] >= $eco_hold_target} {
        lappend changes [list resize $name "$master -> $candidate" "setup at slow" $endpoint $now]
        break
      }
      replace_cell $inst $master
    }
  }
}

# hold at the fast corner: a buffer in front of the input pin on the early
# path nearest the endpoint whose late paths keep the setup target with it
foreach entry [thin_endpoints min fast $eco_hold_target] {
  lassign $entry endpoint slack
  if {[llength [get_ports -quiet $endpoint]]} {
    puts $report_file "not mended: hold at port $endpoint, $slack ps"
    continue
  }
  for {set round 0} {$round < $eco_hold_buffers} {incr round} {
    set now [endpoint_slack $endpoint min fast]
    if {$now >= $eco_hold_target} {
      break
    }
    set path [lindex [find_timing_paths -to $endpoint -path_delay min -corner fast] 0]
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "input" && ![llength [get_ports -quiet [get_full_name $pin]]]} {
        set candidates [linsert $candidates 0 [get_full_name $pin]]
      }
    }
    set placed 0
    foreach pin_name $candidates {
      set pin [get_pins $pin_name]
      if {[through_slack $pin max slow] < $eco_setup_target + $eco_hold_setup_reserve} {
        continue
      }
      set owner [$block findInst [get_full_name [get_property $pin instance]]]
      lassign [$owner getLocation] x y
      set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold -net_name eco_hold_net]
      if {[through_slack $pin max slow] < $eco_setup_target} {
        remove_buffers [list $buffer]
        continue
      }
      lappend changes [list insert [get_full_name $buffer] $hold_buffer "hold at fast" $endpoint $now]
      set placed 1
      break
    }
    if {!$placed} {
      puts $report_file "not mended: hold at $endpoint, $now ps, since no pin on its early path keeps setup with a buffer"
      break
    }
  }
}

if {![llength $changes]} {
  puts $report_file "no changes: every endpoint meets setup by $eco_setup_target ps and hold by $eco_hold_target ps"
} else {
  # Untouched cells are locked while the changed ones are legalised.
  set changed_names [dict create]
  foreach change $changes {
    dict set changed_names [lindex $change 1] 1
  }
  remove_fillers
  global_route -start_incremental
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict exists $changed_names [$inst getName]]} {
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Every net on a changed cell is routed again.
  set touched [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  check_antennas -report_file $::env(STAGE_OUT).antenna.rpt
  filler_placement $fill_cells
  check_placement
  puts $report_file "changed cells [llength $changes], rerouted nets [dict size $touched]"
}

save_stage

foreach change $changes {
  puts $change_file [join [concat $mode $change] "\t"]
}
close $change_file
close $report_file
