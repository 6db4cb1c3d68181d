# Clock tree, then setup and hold repair with the tree in place

source flow/common/setup.tcl
set block [ord::get_db_block]

# Built as sinks of the tree, the SRAMs are clocked after the registers that
# feed them, which doubled the hold buffers on their inputs. Their clock pins
# come off the net now and join the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]]} {
      lappend macro_clock_pins $pin
      $pin disconnect
    }
  }
}

# A level with hardened blocks brings its own trunk, which feeds the blocks'
# clock pins and balances its registers against theirs.
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
}

# Each macro hangs on the tree through a buffer of its own beside its clock
# pin, fed from the nearest ungated tree buffer, so that it is clocked with the
# registers around it and not after them.
proc behind_gate {cell} {
  while {![string match ICG* [[$cell getMaster] getName]]} {
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set cell $driver
  }
  return 1
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && ![behind_gate $inst]} {
    lappend tree_buffers $inst
  }
}
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach driver $tree_buffers {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  $pin connect [[$best findITerm Y] getNet]
  set macro [[$pin getInst] getName]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro/[[$pin getMTerm] getName]] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name macro_clkbuf -net_name macro_clk
  puts [format "macro %s hangs on %s, %.1f um away" $macro [$best getName] [expr {$best_distance / 1000.0}]]
}

# constraints again, with port delays from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk

run_hook repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage
save_stage
