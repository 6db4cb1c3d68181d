# Spare cells in clusters beside the logic, placed after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# masters of the mix, all from the approved list
foreach name [concat [dict keys $spare_mix] $spare_flop $spare_tie] {
  if {![dict exists $approved $name] || [$db findMaster $name] eq "NULL"} {
    error "spares: $name is not an approved cell of the loaded libraries"
  }
}
set gates_per_cluster 0
foreach {name count} $spare_mix {
  incr gates_per_cluster $count
}

# Cells that hold a scan output until the chains are stitched are removed
# by the stitching, so they are not counted.
set placeholders [dict create]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]] && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      dict set placeholders [[$iterm getInst] getName] 1
    }
  }
}

# logic cells and their centres
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$block getName] already holds spare cells"
  }
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || [dict exists $placeholders [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName] $master_name]
}
set pool [expr {round($spare_share * $spare_growth * [llength $logic])}]
set cluster_count [expr {max(1, round(double($pool) / ($gates_per_cluster + 1)))}]
set focus_count 0
foreach {pattern count} $spare_focus {
  incr focus_count $count
}
set spread_count [expr {$cluster_count - $focus_count}]
if {$spread_count < 1} {
  error "spares: $cluster_count clusters leave none to spread after $focus_count beside the focus units"
}

# rows, with the fixed cells and placement blockages that they hold
set dbu [$block getDbUnitsPerMicron]
set rows {}
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend rows [list $y [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  dict set taken $y {}
}
set row_height [expr {[lindex $rows 0 5] - [lindex $rows 0 0]}]
proc take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $taken $y]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}
# Soft blockages keep the channels for repeaters, but the logic that still
# lands there needs spares as much as any other, so only hard ones count.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach row $rows {
    lassign $row y
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# Global placement leaves some cells over blocks and keep-outs, so a cluster
# is centred only on cells that stand on a row and outside every hard blockage.
set row_bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
set row_segments [dict create]
foreach row $rows {
  lassign $row y x0 x1
  dict lappend row_segments $y [list $x0 $x1]
}
proc usable {x y} {
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  set row_y [expr {$::row_bottom + (($y - $::row_bottom) / $::row_height) * $::row_height}]
  if {![dict exists $::row_segments $row_y]} {
    return 0
  }
  foreach segment [dict get $::row_segments $row_y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x < $x1} {
      return 1
    }
  }
  return 0
}

# Cluster centres by k-means from two deterministic starts, of which the one
# with the shorter total distance is kept. Each start point is the farthest
# from those chosen (from the fixed centres, or from the cell nearest the
# mean), which covers the area well but gives a few outlying cells a cluster
# of their own, or points at even ranks along the longer side of the cells.
# Fixed centres take their points but do not move.
proc farthest_start {points count fixed} {
  set centres $fixed
  if {![llength $centres]} {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set distances [lmap point $points {expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}}]
    lappend centres [lrange [lindex $points [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]] 0 1]
    incr count -1
  }
  set nearest [lmap point $points {expr {1e18}}]
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [lmap point $points distance $nearest {
      expr {min($distance, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}
    }]
  }
  for {set i 0} {$i < $count} {incr i} {
    set far [lindex $points [lsearch -exact $nearest [tcl::mathfunc::max {*}$nearest]]]
    lappend centres [lrange $far 0 1]
    lassign $far cx cy
    set nearest [lmap point $points distance $nearest {
      expr {min($distance, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}
    }]
  }
  return $centres
}

proc rank_start {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lsort -integer -index $axis $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $ordered [expr {int(($i + 0.5) * [llength $ordered] / $count)}]] 0 1]
  }
  return $centres
}

proc lloyd {points centres fixed_count} {
  for {set round 0} {$round <= 30} {incr round} {
    set sums [lmap centre $centres {list 0.0 0.0 0}]
    set cost 0.0
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e18
      set index 0
      foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set cost [expr {$cost + $best_distance}]
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved [lrange $centres 0 [expr {$fixed_count - 1}]]
    foreach centre [lrange $centres $fixed_count end] sum [lrange $sums $fixed_count end] {
      lassign $sum sx sy n
      lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [list $centres $cost]
}

proc cluster_centres {points count {fixed {}}} {
  set starts [list [farthest_start $points $count $fixed]]
  if {![llength $fixed]} {
    lappend starts [rank_start $points $count]
  }
  set best ""
  set best_cost 1e30
  foreach start $starts {
    lassign [lloyd $points $start [llength $fixed]] centres cost
    if {$cost < $best_cost} {
      set best $centres
      set best_cost $cost
    }
  }

  # Each centre moves onto its nearest point, so that no cluster sits on a
  # macro or a keep-out between two groups of logic.
  set snapped {}
  foreach centre [lrange $best [llength $fixed] end] {
    lassign $centre cx cy
    set distances [lmap point $points {expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}}]
    lappend snapped [lrange [lindex $points [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]] 0 1]
  }
  return $snapped
}

# focus clusters on the cells of their units
set clusters {}
foreach {pattern count} $spare_focus {
  set label [regsub {^u_} [lindex [split [regsub {\.\*$} $pattern {}] .] end] {}]
  set points {}
  foreach cell $logic {
    if {[string match $pattern [lindex $cell 2]] && [usable {*}[lrange $cell 0 1]]} {
      lappend points $cell
    }
  }
  if {[llength $points] < $count} {
    error "spares: $pattern matches [llength $points] placed cells, too few for $count clusters"
  }
  set index 0
  foreach centre [cluster_centres $points $count] {
    lappend clusters [list $label$index {*}$centre]
    incr index
  }
}

# The other clusters spread over the standard-cell area around the focus
# clusters: every tile that holds logic outside the focus units counts once,
# however full it is. Tie cells are left out, since synthesis places them
# where a constant is needed and not where the logic is.
set tile [expr {round($spare_tile * $dbu)}]
set tiles [dict create]
foreach cell $logic {
  lassign $cell x y name master
  if {[string match TIE* $master]} {
    continue
  }
  set focused 0
  foreach {pattern count} $spare_focus {
    if {[string match $pattern $name]} {
      set focused 1
    }
  }
  if {$focused || ![usable $x $y]} {
    continue
  }
  set key [list [expr {$x / $tile}] [expr {$y / $tile}]]
  if {![dict exists $tiles $key]} {
    dict set tiles $key [list $x $y]
  }
}
set points [dict values $tiles]
set focus_centres [lmap cluster $clusters {lrange $cluster 1 2}]
foreach centre [cluster_centres [lsort -integer -index 1 [lsort -integer -index 0 $points]] $spread_count $focus_centres] {
  lappend clusters [list core$index {*}$centre]
  incr index
}

# nearest free sites to a point, in rows within reach
proc free_slot {width cx cy} {
  set best ""
  set best_cost 1e18
  foreach row $::rows {
    lassign $row y x0 x1 orient site
    set dy [expr {abs($y + $::row_height / 2 - $cy)}]
    if {$dy > $best_cost || $dy > 40 * $::row_height} {
      continue
    }
    set start $x0
    foreach interval [concat [lsort -integer -index 0 [dict get $::taken $y]] [list [list $x1 $x1]]] {
      lassign $interval busy_start busy_end
      set gap_end [expr {min($busy_start, $x1)}]
      set gap_start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($gap_end - $width - $x0) / $site) * $site}]
      if {$last >= $gap_start} {
        set want [expr {$x0 + round(double($cx - $width / 2 - $x0) / $site) * $site}]
        set x [expr {max($gap_start, min($last, $want))}]
        set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
        if {$cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
      }
      set start [expr {max($start, $busy_end)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free sites near ([expr {$cx / 1000.0}], [expr {$cy / 1000.0}])"
  }
  return $best
}

proc place_spare {inst cx cy} {
  set width [[$inst getMaster] getWidth]
  lassign [free_slot $width $cx $cy] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take $y $x [expr {$x + $width}]
}

set clock_port [$block findBTerm $spare_clock]
set scan_en_port [$block findBTerm scan_en]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL" || $scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "spares: [$block getName] needs the $spare_clock and scan_en ports on nets"
}
set clock_net [$clock_port getNet]
set scan_en_net [$scan_en_port getNet]

# Inputs hang on tie cells of their own cluster, a few pins to each. The
# cells and tie nets are marked dont_touch, because repair removes unloaded
# cells, merges ties and gives every tie load a new tie cell otherwise. A tie
# net takes a name of its own, since sign-off's extraction finds no wires on a
# net named as an instance is.
proc tie_pins {cluster pins cx cy} {
  global block db spare_tie spare_tie_loads tie_net tie_loads tie_index
  foreach pin $pins {
    if {$tie_loads == 0 || $tie_loads >= $spare_tie_loads} {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie_$tie_index]
      set tie_net [odb::dbNet_create $block spare_${cluster}_low_$tie_index]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      place_spare $tie $cx $cy
      $tie setDoNotTouch 1
      incr tie_index
      set tie_loads 0
    }
    $pin connect $tie_net
    incr tie_loads
  }
}

set counts [dict create]
foreach cluster $clusters {
  lassign $cluster label cx cy
  set tie_net ""
  set tie_loads 0
  set tie_index 0

  # The flop is clocked from the ungated clock net, so that the tree takes it
  # as a sink, and its scan input is left for the chain stitching.
  set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${label}_sdfh_0]
  place_spare $flop $cx $cy
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_en_net
  tie_pins $label [list [$flop findITerm D]] $cx $cy
  dict incr counts $spare_flop

  foreach {name count} $spare_mix {
    set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_.*$} $name {}]]
    for {set i 0} {$i < $count} {incr i} {
      set gate [odb::dbInst_create $block [$db findMaster $name] spare_${label}_${kind}_$i]
      place_spare $gate $cx $cy
      set inputs {}
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {$tie_loads + [llength $inputs] > $spare_tie_loads} {
        set tie_loads 0
      }
      tie_pins $label $inputs $cx $cy
      $gate setDoNotTouch 1
      dict incr counts $name
    }
  }
  for {set i 0} {$i < $tie_index} {incr i} {
    [$block findNet spare_${label}_low_$i] setDoNotTouch 1
  }
  puts [format "spares: cluster %-7s at (%.1f, %.1f), %d gates, one flop, %d ties" \
    $label [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $gates_per_cluster $tie_index]
}

set total 0
dict for {name count} $counts {
  incr total $count
}
puts [format "spares: %d cells in %d clusters, %d of them beside %s, %.2f%% of %d placed logic cells and %.2f%% of the %.0f expected at the end" \
  $total [llength $clusters] $focus_count [join [dict keys $spare_focus] " and "] [expr {100.0 * $total / [llength $logic]}] [llength $logic] \
  [expr {100.0 * $total / ($spare_growth * [llength $logic])}] [expr {$spare_growth * [llength $logic]}]]
dict for {name count} $counts {
  puts [format "spares:   %-22s %4d" $name $count]
}
