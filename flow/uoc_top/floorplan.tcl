# Top die, banks at the corners, spine macros and plain channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set core_margin 0.54

# banks by master
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "uoc_bank"} {
    dict set banks [$inst getName] $inst
  }
}
if {[lsort [dict keys $banks]] ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  error "floorplan: expected u_bank0 to u_bank3 of master uoc_bank, found [dict keys $banks]"
}
set bank_master [[dict get $banks u_bank0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Outline from the banks, the spine and the channel. The width is fixed by the
# bank columns and the spine, and the height follows from the aspect, so the
# bank stack leaves a band of a few microns along the north and south edges.
set die_width [expr {ceil((2 * ($core_margin + $bank_width) + $spine_width) / $site_width) * $site_width}]
set die_height [expr {ceil($die_width / $outline_aspect / $row_height) * $row_height}]

# Bank origins sit on a 0.192 um grid in y, the common pitch of the M4 and M6
# tracks, so that every bank pin lands on a track of the top.
set track_step 0.192
set stack_height [expr {2 * $bank_height + $channel_width}]
set south_y [expr {floor(($die_height - $stack_height) / 2 / $track_step) * $track_step}]
set north_y [expr {floor(($south_y + $bank_height + $channel_width) / $track_step) * $track_step}]
set west_x $core_margin
set east_x [expr {$die_width - $core_margin - $bank_width}]
set north_band [expr {$die_height - $north_y - $bank_height}]
if {$south_y < $core_margin || $north_band < $core_margin || $south_y > $channel_width || $north_band > $channel_width} {
  error "floorplan: bands of [format %.2f $south_y] and [format %.2f $north_band] um do not fit between the core margin and the channel limit"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Banks at the corners. The east banks are mirrored about the vertical axis,
# so every bank has its pin edge on the spine.
foreach {name x y orientation} [list \
    u_bank0 $west_x $north_y R0 \
    u_bank1 $east_x $north_y MY \
    u_bank2 $west_x $south_y R0 \
    u_bank3 $east_x $south_y MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [dict get $banks $name] setPlacementStatus FIRM
}

set spine_left [expr {$west_x + $bank_width}]
set spine_right $east_x
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set channel_bottom [expr {$south_y + $bank_height}]
set channel_top $north_y
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
puts [format "floorplan: die %.3f x %.3f um (%.3f:1), spine %.2f um, channel %.3f um, bands %.3f and %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$spine_right - $spine_left}] \
  [expr {$channel_top - $channel_bottom}] $south_y $north_band]

# span of the bank's response pins, read from its pins
set response_low 1e9
set response_high -1e9
foreach mterm [$bank_master getMTerms] {
  if {![string match resp_* [$mterm getName]]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set response_low [expr {min($response_low, [$box yMin] / double($dbu))}]
      set response_high [expr {max($response_high, [$box yMax] / double($dbu))}]
    }
  }
}

# Spine macros avoid M5 straps across their ends. A strap that half covers the
# end of a macro's M4 supply rails gets no via there, so such a macro moves east
# by a site until both ends are clear of the VSS and VDD pair.
set strap_offset [expr {$core_margin + 0.300}]
set strap_pitch 5.4
set strap_width [expr {2 * 0.12 + 0.072}]

proc place_spine_macro {inst x y orientation} {
  global site_width strap_offset strap_pitch strap_width dbu
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set x [expr {ceil($x / $site_width) * $site_width}]
  set y [expr {round($y / 0.048) * 0.048}]
  while 1 {
    set straddled 0
    foreach edge [list [expr {$x + 0.1}] [expr {$x + $width - 0.1}]] {
      set into [expr {fmod($edge - $strap_offset + 0.2, $strap_pitch) - 0.2}]
      if {$into > -0.1 && $into < $strap_width + 0.1} {
        set straddled 1
      }
    }
    if {!$straddled} {
      break
    }
    set x [expr {$x + $site_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Page table at the channel. The two ways face each other across a gap that
# holds their compare, so both read paths are equally short.
set table_macros [instances_of fakeram7_64x28]
if {[llength $table_macros] != 2} {
  error "floorplan: expected two page table macros, found [llength $table_macros]"
}
set table_gap 10.0
set table_width [expr {[[[lindex $table_macros 0] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $table_macros 0] getMaster] getHeight] / double($dbu)}]
set table_y [expr {$channel_middle - $table_height / 2}]
place_spine_macro [lindex $table_macros 0] [expr {$spine_middle - $table_gap / 2 - $table_width}] $table_y MY
place_spine_macro [lindex $table_macros 1] [expr {$spine_middle + $table_gap / 2}] $table_y R0

# Build queue south of the channel, in two rows of four. A column of four
# would be 112 um tall and reach the south banks' response pins, where the
# response buses must cross the spine on M4 and M6, so the queue stays in the
# 60 um between those pins and the channel. Each row is two facing pairs with a
# shared channel for the write and read logic and the hold buffers. The rows
# are pushed apart as far as the pins allow, because M4 is blocked over the
# macros and the gap between the rows carries the wires from one pair's logic
# to the other pair's pins beside M6.
set queue_macros [instances_of fakeregfile_64x64]
if {[llength $queue_macros] != 8} {
  error "floorplan: expected eight build queue macros, found [llength $queue_macros]"
}
set queue_master [[lindex $queue_macros 0] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set pair_channel 15.0
set back_gap [expr {2 * $macro_halo}]
set row_width [expr {4 * $queue_width + 2 * $pair_channel + $back_gap}]
set row_left [expr {$spine_middle - $row_width / 2}]
set column_x [list \
  $row_left \
  [expr {$row_left + $queue_width + $pair_channel}] \
  [expr {$row_left + 2 * $queue_width + $pair_channel + $back_gap}] \
  [expr {$row_left + 3 * $queue_width + 2 * $pair_channel + $back_gap}]]
set column_orientation {MY R0 MY R0}
set upper_row_y [expr {$table_y - 2 * $macro_halo - $queue_height}]
set lower_row_y [expr {ceil(($south_y + $response_high + 2 * $macro_halo) / 0.048) * 0.048}]
if {$upper_row_y - $lower_row_y - $queue_height < 2 * $macro_halo} {
  error "floorplan: the build queue rows do not fit between the response pins and the page table"
}
foreach inst $queue_macros index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set y [expr {$index < 4 ? $upper_row_y : $lower_row_y}]
  place_spine_macro $inst [lindex $column_x $column] $y [lindex $column_orientation $column]
}

# Rows are cut around every macro, and the taps follow.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Plain channels: the gap between the bank rows and the bands along the north
# and south edges, outside the spine. Soft blockages keep logic out of them and
# leave room for the repeaters that repair puts on the wires through them.
proc soft_blockage {x1 y1 x2 y2} {
  global dbu
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
foreach {left right} [list $core_margin $spine_left $spine_right $core_right] {
  soft_blockage $left $channel_bottom $right $channel_top
  soft_blockage $left $core_margin $right $south_y
  soft_blockage $left [expr {$north_y + $bank_height}] $right $core_top
}
