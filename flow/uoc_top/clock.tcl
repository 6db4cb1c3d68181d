# Top clock: trunk from the clk pin down the spine, bank feeds, register tree

set dbu [$block getDbUnitsPerMicron]

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc output_net {inst_name} {
  return [get_nets -of_objects [get_pins $inst_name/Y]]
}

# hardened blocks by master, and their clock pins
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    lappend blocks $inst
  }
}
if {[llength $blocks] != 4} {
  error "clock: expected four hardened blocks, found [llength $blocks]"
}
set block_master [[lindex $blocks 0] getMaster]
set north_pins {}
set south_pins {}
set pin_x {}
set pin_y {}
foreach inst $blocks {
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "clock: [$inst getName] has no clk pin on a net"
  }
  lassign [location_of $pin] x y
  lappend pin_x $x
  lappend pin_y $y
}
set pin_middle_y [expr {([tcl::mathfunc::max {*}$pin_y] + [tcl::mathfunc::min {*}$pin_y]) / 2.0}]
foreach inst $blocks y $pin_y {
  if {$y > $pin_middle_y} {
    lappend north_pins [$inst getName]/clk
  } else {
    lappend south_pins [$inst getName]/clk
  }
}
set spine_x [expr {([tcl::mathfunc::max {*}$pin_x] + [tcl::mathfunc::min {*}$pin_x]) / 2.0}]
set north_y [tcl::mathfunc::max {*}$pin_y]
set south_y [tcl::mathfunc::min {*}$pin_y]

# clock port at the north edge
set clock_port [[$block findBTerm clk] getBPins]
set port_box [lindex [[lindex $clock_port 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu)}]

# Root beside the port, then the trunk down the middle of the spine to a hub
# halfway between the north and south bank clock pins. Each bank pair hangs on
# its own buffer between its two pins, so the four wires from the hub are equal
# and the banks are balanced by construction.
set hub_location [list $spine_x $pin_middle_y]
set root [insert_buffer -buffer_cell $clock_trunk_buffer -net [get_nets clk] -location [list $port_x [expr {$port_y - 2.0}]] \
  -buffer_name clk_root -net_name clk_trunk]
set hub [insert_buffer -buffer_cell $clock_trunk_buffer -net [output_net [get_name $root]] \
  -location $hub_location -buffer_name clk_hub -net_name clk_hub]
set bank_north [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $north_pins] \
  -location [list $spine_x $north_y] -buffer_name clk_bank_north -net_name clk_bank_north]
set bank_south [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $south_pins] \
  -location [list $spine_x $south_y] -buffer_name clk_bank_south -net_name clk_bank_south]

# The top's own registers and clock gates get one tree, rooted at their centre.
set hub_net [[[$block findInst [get_name $hub]] findITerm Y] getNet]
set spine_loads {}
set load_x 0.0
set load_y 0.0
foreach iterm [$hub_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] in [list [get_name $bank_north] [get_name $bank_south]]} {
    continue
  }
  lappend spine_loads [$inst getName]/[[$iterm getMTerm] getName]
  lassign [location_of $iterm] x y
  set load_x [expr {$load_x + $x}]
  set load_y [expr {$load_y + $y}]
}
set spine_centre [list [expr {$load_x / [llength $spine_loads]}] [expr {$load_y / [llength $spine_loads]}]]
set spine_root [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins $spine_loads] -location $spine_centre \
  -buffer_name clk_spine_root -net_name clk_spine]

# Each branch leaves the hub through a buffer of its own, so delay buffers
# can go in front of either one at the hub and see a short wire.
set spine_feed [insert_buffer -buffer_cell $clock_trunk_buffer -load_pins [get_pins [get_name $spine_root]/A] \
  -location $hub_location -buffer_name clk_spine_feed -net_name clk_spine_feed]
set bank_feed [insert_buffer -buffer_cell $clock_trunk_buffer \
  -load_pins [get_pins [list [get_name $bank_north]/A [get_name $bank_south]/A]] \
  -location $hub_location -buffer_name clk_bank_feed -net_name clk_bank_feed]
puts [format "clock: trunk from (%.1f, %.1f) to the hub at (%.1f, %.1f), banks at y = %.1f and %.1f, %d top sinks from (%.1f, %.1f)" \
  $port_x $port_y $spine_x $pin_middle_y $north_y $south_y [llength $spine_loads] {*}$spine_centre]

# Trees behind the clock gates come first. The spine tree then takes each
# gate's own latency into account and balances the gated registers with the rest.
set gated_nets {}
foreach load $spine_loads {
  set gate [get_cells -of_objects [get_pins $load]]
  if {[get_property $gate is_clock_gate]} {
    lappend gated_nets [get_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  }
}
clock_tree_synthesis -clk_nets [concat $gated_nets apb_clk] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
clock_tree_synthesis -clk_nets [get_name [output_net [get_name $spine_root]]] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Balance the top's registers against the bank registers. A bank register is
# clocked at the bank pin's arrival plus the block's own latency, which its
# views give for the slow corner. Delay buffers go in front of the earlier
# branch at the hub: the spine feed if the banks are later, the bank feed if not.
set latency_files [lsearch -all -inline $::env(BLOCK_LATENCY) */[$block_master getName]_slow.latency]
if {[llength $latency_files] != 1} {
  error "clock: no slow-corner latency for [$block_master getName] in BLOCK_LATENCY"
}
set latency_channel [open [lindex $latency_files 0]]
set block_latency [dict get [read $latency_channel] mean]
close $latency_channel

set_propagated_clock [all_clocks]

# A pin's early and late arrival at the slow corner. The pin properties take
# the early time from the fast corner when both corners are loaded.
proc middle_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_balance {} {
  global blocks block_latency block_master
  estimate_parasitics -placement
  set bank_sum 0.0
  set bank_arrivals {}
  foreach inst $blocks {
    set arrival [middle_arrival [get_pins [$inst getName]/clk]]
    lappend bank_arrivals $arrival
    set bank_sum [expr {$bank_sum + $arrival}]
  }
  set count 0
  set sum 0.0
  set earliest ""
  set latest ""
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [get_property $cell is_clock_gate] || [get_property $cell ref_name] eq [$block_master getName]} {
      continue
    }
    set arrival [middle_arrival $pin]
    set sum [expr {$sum + $arrival}]
    incr count
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  set bank_mean [expr {$bank_sum / [llength $blocks]}]
  return [dict create bank_mean $bank_mean bank_spread [expr {[tcl::mathfunc::max {*}$bank_arrivals] - [tcl::mathfunc::min {*}$bank_arrivals]}] \
    target [expr {$bank_mean + $block_latency}] top_mean [expr {$sum / $count}] top_earliest $earliest top_latest $latest \
    deficit [expr {$bank_mean + $block_latency - $sum / $count}]]
}

proc clock_delay {pins location} {
  set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins [get_pins $pins] -location $location \
    -buffer_name clk_delay -net_name clk_delay]
  return [get_name $buffer]
}

proc clock_report {label balance} {
  puts [format "clock: %s: bank pins %.1f ps (spread %.1f), bank registers %.1f, top registers %.1f mean, %.1f to %.1f" \
    $label [dict get $balance bank_mean] [dict get $balance bank_spread] [dict get $balance target] \
    [dict get $balance top_mean] [dict get $balance top_earliest] [dict get $balance top_latest]]
}

set balance [clock_balance]
clock_report "tree built" $balance
set deficit [dict get $balance deficit]
if {$deficit > 0} {
  set chain_front [get_name $spine_feed]
  set early_branch spine
} else {
  set chain_front [get_name $bank_feed]
  set early_branch banks
}
set steps 0
set step_delay 0.0
while {abs($deficit) > max($clock_balance_tolerance, $step_delay / 2) && $steps < $clock_delay_limit} {
  set chain_front [clock_delay $chain_front/A $hub_location]
  incr steps
  set balance [clock_balance]
  set step_delay [expr {abs($deficit) - abs([dict get $balance deficit])}]
  set deficit [dict get $balance deficit]
  if {$deficit * ($early_branch eq "spine" ? 1 : -1) < 0} {
    break
  }
}
if {$steps} {
  puts [format "clock: %d delay buffers ahead of the %s, %.1f ps for the last" $steps $early_branch $step_delay]
}
clock_report balanced $balance

foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
