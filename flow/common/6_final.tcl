# Fill, the final database and its parasitics

source flow/common/setup.tcl

# Where a strap falls at a macro's pin edge, the grid's M4 via pads stand closer
# to the macro's signal pins than the M4 spacing, which the router does not
# see. A level that sets rail_via_clearance (nm) takes those vias out, and the
# macro's rails keep their vias to the other straps.
if {[info exists rail_via_clearance]} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set clearance [expr {round($rail_via_clearance * [$block getDbUnitsPerMicron] / 1000.0)}]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via getTechVia] eq "NULL" || ![string match VIA45* [[$via getTechVia] getName]]} {
          continue
        }
        foreach pin $pins {
          lassign $pin x0 y0 x1 y1
          set gap_x [expr {max($x0 - [$via xMax], [$via xMin] - $x1)}]
          set gap_y [expr {max($y0 - [$via yMax], [$via yMin] - $y1)}]
          if {$gap_x < $clearance && $gap_y < 0} {
            odb::dbSBox_destroy $via
            incr removed
            break
          }
        }
      }
    }
  }
  puts "rail vias: $removed taken out beside macro pins"
}

filler_placement $fill_cells
check_placement

# Extraction drops the router's patches, so the design is written first.
save_stage
extract_routed
report_stage
report_clock_skew
