# Top pins: fetch, clock and reset north, micro-ops and build south, snoop and APB east, scan west

# A speed grade takes release 1.x's pin shapes as they are, from the list that
# flow/uoc_top/pin_list.py wrote, so that the chip floorplan takes either grade.
if {[info exists pin_list]} {
  set block [ord::get_db_block]
  set list_file [open $pin_list]
  set placed 0
  foreach line [split [read $list_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer x1 y1 x2 y2
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [llength [$port getBPins]]} {
      error "pins: $name of $pin_list is no port, or one that is placed already"
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $pin setPlacementStatus PLACED
    incr placed
  }
  close $list_file
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && ![llength [$port getBPins]]} {
      error "pins: [$port getName] is not in $pin_list"
    }
  }
  puts "pins: $placed placed from $pin_list"
  return
}

set spine_pin_left [expr {$spine_left + 1.0}]
set spine_pin_right [expr {$spine_right - 1.0}]

# clock root and reset at the middle of the spine's north edge
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$spine_middle - 2.0}]-[expr {$spine_middle + 2.0}]
set_io_pin_constraint -pin_names [get_ports fetch_*] -region top:$spine_pin_left-$spine_pin_right

# micro-op group and build port along the spine's south edge
set_io_pin_constraint -pin_names [get_ports {uop_* build_*}] -region bottom:$spine_pin_left-$spine_pin_right

# snoop and APB on the east edge, scan on the west edge, both at the channel
set_io_pin_constraint -pin_names [get_ports {snoop_* apb_*}] -region right:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names [get_ports scan_*] -region left:$channel_bottom-$channel_top

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
