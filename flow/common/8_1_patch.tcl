# Functional ECO on the routed level: copied input cones of the changed registers

source flow/common/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(STAGE_OUT)

# what the patch calls
set new_cells {}
set cut_nets {}
set end_pins {}
set source_pins [dict create]

proc eco_source_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no start cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    error "eco: $name has no output $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [string map {\\ "" [ _ ] _ $ _} eco_$name]_$pin]
    $iterm connect $net
  }
  dict set ::source_pins [$net getName] $iterm
  return $net
}

proc eco_port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: no port $name"
  }
  return [$port getNet]
}

proc eco_cell {master name} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL" || ![dict exists $::approved $master]} {
    error "eco: $master of $name is not an approved cell"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: a cell named $name is already in the start"
  }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  lappend ::new_cells $inst
  return $inst
}

proc eco_connect_input {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no start register $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::cut_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::end_pins $iterm
}

remove_fillers
global_route -start_incremental

source $::env(ECO_PATCH)
puts "eco: [llength $new_cells] cells copied, [llength $end_pins] register inputs moved"

# Dead gates are swept back from the nets that the registers left. Flops,
# blocks, taps and the clock tree stay, and so does a cell with a live output.
proc sinks {net} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match *clkbuf* [$inst getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [sinks $net])} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set changed_nets [dict create]
set work $cut_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [sinks $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![removable $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$pin isInputSignal]} {
        lappend work [$pin_net getName]
      }
      dict set changed_nets [$pin_net getName] 1
      $pin disconnect
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {![$net getITermCount] && ![$net getBTermCount]} {
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach entry $removed {
  puts "eco: swept [lindex $entry 0] ([lindex $entry 1])"
}

# New cells start at the centre of what they connect to: the start cell that
# drives a net they read, the register that they feed, and each other. The
# detailed placer then moves them into the nearest free sites.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set anchors [dict create]
foreach iterm $end_pins {
  dict lappend anchors [[$iterm getNet] getName] [centre [$iterm getInst]]
}
dict for {name iterm} $source_pins {
  dict lappend anchors $name [centre [$iterm getInst]]
}
set fixed [dict create]
set links [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  dict set fixed $name {}
  dict set links $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[dict exists $anchors [$net getName]]} {
      dict set fixed $name [concat [dict get $fixed $name] [dict get $anchors [$net getName]]]
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [lsearch -exact $new_cells $other_inst] >= 0} {
        dict lappend links $name [$other_inst getName]
      }
    }
  }
}

set all_x 0.0
set all_y 0.0
set all_count 0
dict for {name points} $fixed {
  foreach point $points {
    set all_x [expr {$all_x + [lindex $point 0]}]
    set all_y [expr {$all_y + [lindex $point 1]}]
    incr all_count
  }
}
set places [dict create]
foreach inst $new_cells {
  dict set places [$inst getName] [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [concat [dict get $fixed $name] [lmap other [dict get $links $name] {dict get $places $other}]]
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Start cells are locked while the new ones are legalised.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Only nets that changed are routed again: those of the new cells, the
# register inputs and the nets that the swept cells left.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach name $cut_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set changed_nets $name 1
  }
}
proc destroy_wires {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict keys $changed_nets]
global_route -end_incremental

set_routing_layers -signal $signal_layers -clock $clock_layers
proc route {} {
  detailed_route -output_drc $::out.drc.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] -verbose 1
}

# A pin that the router finds no access to (DRT-1231) can sit on a net that
# was not changed. Its wires are removed too and the route is run again.
if {[catch route message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked [regexp -all -inline {net ([^ ,;]+)} $message]
  set names [lmap {match name} $blocked {set name}]
  puts "eco: no pin access (DRT-1231) on [join $names], routed again without their wires"
  global_route -start_incremental
  destroy_wires $names
  global_route -end_incremental
  route
}
check_antennas -report_file $out.antenna.rpt
filler_placement $fill_cells
check_placement

set list_file [open $out.changes.txt w]
foreach inst $new_cells {
  puts $list_file "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
  puts $list_file "removed\t[join $entry \t]"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $list_file "net\t$name"
}
close $list_file

save_stage
