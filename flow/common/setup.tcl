# Libraries, corners, approved cells and the design, for every stage

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source flow/$level/settings.tcl
# A speed grade changes some of the level's settings in a file of its own.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/$level/settings_$::env(FLOW_GRADE).tcl
}

# Liberty by corner; a block's timing views are written one corner a session
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# design
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $level
}

# Extracted wires come before the constraints, because the port delays take
# their reference register from the mean clock arrival when they are read.
foreach corner $corners {
  set name STAGE_SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    read_spef -corner $corner $::env($name)
  }
}

# After the tree the SDC is read again with clock_tree_built set, so that
# port delays count from the mean clock arrival at the registers.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The platform gives M8 and M9 no resistance, which stops a power-grid
# analysis of the top's straps there. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# approved cells
set list_file [open $::env(CELL_LIST)]
set approved [dict create]
foreach name [split [read $list_file] "\n"] {
  if {$name ne ""} {
    dict set approved $name 1
  }
}
close $list_file
set barred {}
foreach lib_cell [get_lib_cells *] {
  set name [get_name $lib_cell]
  if {![dict exists $approved $name] && ![string match fake* $name]} {
    lappend barred $lib_cell
  }
}
set_dont_use $barred
set_dont_use [get_lib_cells $extra_dont_use]

# A hook holds settings of the layout tool that OpenROAD's commands lack. A
# step without a hook file goes on without one.
proc run_hook {name} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
    uplevel #0 source $::env(HOOK_DIR)/$name.tcl
  }
}

# Cells that a step adds join the supply nets before the design is written.
proc save_stage {} {
  set out $::env(STAGE_OUT)
  global_connect
  write_db $out.odb
  write_def $out.def
  write_verilog -remove_cells [concat $::tap_cell $::fill_cells] $out.v
  write_sdc -no_timestamp $out.sdc
}

# Parasitics of the routed wires, through a SPEF file for every corner
proc extract_routed {} {
  set spef $::env(STAGE_OUT).spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc report_stage {} {
  set out $::env(STAGE_OUT)
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $out.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $out.hold.rpt
  report_check_types -violators > $out.drv.rpt
}
