# Abstract and timing view of a block, for one corner

source flow/common/setup.tcl

read_spef -corner $::env(VIEW_CORNER) $::env(VIEW_SPEF)
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${level}_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/${level}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}

# Register clock latency for the parent's tree. The timing model's clock tree
# paths span the earliest and latest clock pins, SRAMs included, so they say
# little about where the registers are clocked. Each register counts at the
# middle of its early and late arrival.
set count 0
set total 0.0
set earliest ""
set latest ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
    continue
  }
  set middle [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set total [expr {$total + $middle}]
  incr count
  if {$earliest eq "" || $middle < $earliest} {
    set earliest $middle
  }
  if {$latest eq "" || $middle > $latest} {
    set latest $middle
  }
}
if {!$count} {
  error "views: no register clock pin in $level"
}
set latency_file [open $::env(VIEW_DIR)/${level}_$::env(VIEW_CORNER).latency w]
puts $latency_file [format "mean %.1f earliest %.1f latest %.1f registers %d" [expr {$total / $count}] $earliest $latest $count]
close $latency_file
