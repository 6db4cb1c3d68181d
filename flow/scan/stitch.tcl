# Scan chain stitching by location, run after the first global placement

set block [ord::get_db_block]

namespace eval uoc_scan {}

proc uoc_scan::driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return {}
}

# Clock root port of a register, traced back through clock gates, buffers and inverters
proc uoc_scan::clock_root {flop} {
  set pin [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "stitch: [$flop getName] has an unconnected clock"
    }
    lassign [uoc_scan::driver $net] kind cell
    if {$kind eq ""} {
      error "stitch: clock net [$net getName] of [$flop getName] has no driver"
    }
    if {$kind eq "port"} {
      return [$cell getName]
    }
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin [$cell findITerm A]
    } else {
      error "stitch: clock of [$flop getName] comes from [$cell getName] ($master)"
    }
  }
  error "stitch: clock of [$flop getName] is deeper than 64 cells"
}

proc uoc_scan::output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$flop getBlock] "scan_[string map {/ _ . _ \\ {} [ _ ] _ $ _} [$flop getName]]"]
    $pin connect $net
  }
  return $net
}

# Removes the ties and buffers that drove a placeholder scan_out and now drive nothing
proc uoc_scan::sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach cell $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$cell getMaster] getName]]} {
      return
    }
  }
  foreach cell $drivers {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    uoc_scan::sweep $input
  }
}

# free chains: scan_in ports that reach no cell yet
set free_chains {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend free_chains $chain
  }
}
set free_chains [lsort -integer $free_chains]
if {![llength $free_chains]} {
  error "stitch: [$block getName] has no free scan_in port"
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "stitch: [$inst getName] is already on a chain"
  }
  dict lappend domains [uoc_scan::clock_root $inst] $inst
}
if {![dict size $domains]} {
  error "stitch: no scan flops in [$block getName]"
}

# chains per domain
# Domains get chains of their own, because their shift clocks are not balanced against each other.
set max_length 600
set chain_count [llength $free_chains]
set shares {}
set needed 0
dict for {clock flops} $domains {
  set count [expr {max(1, ([llength $flops] + $max_length - 1) / $max_length)}]
  dict set shares $clock $count
  incr needed $count
}
if {$needed > $chain_count} {
  error "stitch: [dict size $domains] clock domains need $needed chains of at most $max_length, [$block getName] has $chain_count"
}
for {} {$needed < $chain_count} {incr needed} {
  set longest ""
  set longest_length 0
  dict for {clock count} $shares {
    set length [expr {double([llength [dict get $domains $clock]]) / $count}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# order by location
# Each domain is cut into vertical slices of equal count, and each slice is walked in bands from bottom to top,
# left to right and back, so the scan wires stay short.
set chains {}
dict for {clock flops} $domains {
  set slices [dict get $shares $clock]
  set placed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend placed [list $x $y $flop]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set first [expr {$slice * $total / $slices}]
    set last [expr {($slice + 1) * $total / $slices - 1}]
    set members [lsort -integer -index 1 [lrange $placed $first $last]]
    set band_size [expr {max(1, int(sqrt([llength $members])))}]
    set ordered {}
    set forward 1
    for {set start 0} {$start < [llength $members]} {incr start $band_size} {
      set band [lsort -integer -index 0 [lrange $members $start [expr {$start + $band_size - 1}]]]
      if {!$forward} {
        set band [lreverse $band]
      }
      set forward [expr {!$forward}]
      foreach entry $band {
        lappend ordered [lindex $entry 2]
      }
    }
    lappend chains [list $clock $ordered]
  }
}

# connect
foreach chain $free_chains entry $chains {
  lassign $entry clock flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "stitch: scan_out\[$chain\] is missing"
  }

  set head_net [$scan_in getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $head_net
  }
  set net $head_net
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [uoc_scan::output_net $flop]
  }
  set placeholder [$scan_out getNet]
  if {$placeholder ne "NULL"} {
    $scan_out disconnect
    uoc_scan::sweep $placeholder
  }
  $scan_out connect $net

  puts [format "stitch: chain %2d %-8s %4d flops" $chain $clock [llength $flops]]
}
