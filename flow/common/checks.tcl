# Constraint, macro and supply checks on a placed checkpoint

source flow/common/setup.tcl
set failures 0

# A test case may damage the design first, to see the checks fail.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# every endpoint constrained
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  puts "check: unconstrained endpoints, missing clocks or loops in mode $::env(SIGNOFF_MODE)"
  incr failures
}

# Read the constraints again with queries that count empty results, so that a
# name that matches nothing fails here rather than being dropped with a warning.
set ::empty_queries 0
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      puts "check: QUERY $args matches nothing"
      incr ::empty_queries
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
incr failures $::empty_queries

# macros inside the core, on the M4 track grid, never rotated, not overlapping
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro $name is not fixed"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "check: macro $name is rotated ([$inst getOrient])"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name leaves the core"
    incr failures
  }
  set origin_y [lindex [$inst getOrigin] 1]
  if {$origin_y % [ord::microns_to_dbu 0.048] != 0} {
    puts "check: macro $name is off the M4 track grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  foreach other [lrange $macros [expr {$i + 1}] end] {
    set b [$other getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      puts "check: macros [[lindex $macros $i] getName] and [$other getName] overlap"
      incr failures
    }
  }
}

# every supply pin on its net, every shape joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr failures
    }
  }
}
# Cells are not on rows yet after global placement, so the grid is judged by
# its own shapes and the macro pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} connected] || !$connected} {
    puts "check: supply net $net has unconnected shapes"
    incr failures
  }
}

if {$failures > 0} {
  error "checks: $failures failures"
}
puts "checks: passed"
