# Bank die, macro row and keep-outs

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

# Die of 1.3:1 at 54% with macros, from the first synthesis (see the
# floorplan section of the plan). The macro row takes the top 84 um, and the
# logic the strip below it and the strip east of the tag macro.
set die_width 165.240
set die_height 124.200
set core_margin 0.540
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# macros by master
set data_macros {}
set pointer_macro ""
set tag_macro ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set tag_macro $inst
  } elseif {$master eq "fakeram_256x128"} {
    if {[string match u_backptr.* [$inst getName]]} {
      set pointer_macro $inst
    } else {
      lappend data_macros $inst
    }
  }
}
if {[llength $data_macros] != 4 || $pointer_macro eq "" || $tag_macro eq ""} {
  error "expected four data macros, one back-pointer and one tag macro"
}
set data_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_macros]

# Row from west to east. Data macros face each other in pairs across 15 um
# channels, the back-pointer faces an 8 um channel and the tag faces east to
# the lookup pins. Pin edges are the west edge in R0 and the east edge in MY.
set pair_channel 15.0
set single_channel 8.0
# Macros back to back stand a little apart, since M4 obstructions 20 nm apart
# break the spacing rule.
set back_gap 0.216
set row_plan [list \
  [lindex $data_macros 0] MY $pair_channel \
  [lindex $data_macros 1] R0 $back_gap \
  [lindex $data_macros 2] MY $pair_channel \
  [lindex $data_macros 3] R0 $back_gap \
  $pointer_macro MY $single_channel \
  $tag_macro MY 0]

# Tops flush with the core. The origin sits on the M4 track grid so that every
# macro pin lands on a track. An M5 strap that half covers the end of a macro's
# M4 supply rails gets no via there, so such a macro moves east by a site.
set core_top [expr {$die_height - $core_margin}]
set strap_offset [expr {$core_margin + 0.300}]
set strap_pitch 5.4
set strap_width 0.12
set x $core_margin
foreach {inst orientation gap} $row_plan {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  set x [expr {ceil($x / $site_width) * $site_width}]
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
  set x [expr {$x + $width + $gap}]
}
puts "macro row ends at x = [format %.2f $x] of [format %.2f [expr {$die_width - $core_margin}]]"

# Keep-outs: rows are cut around every macro, and the taps follow.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
