# Synthesis of one level to the approved cells

set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# libraries, macros and block views last
read_liberty {*}$::env(SYNTH_LIBS)

# approved list, plus the flops that scan cannot swap
set approved [dict create]
set list_file [open $::env(CELL_LIST)]
foreach cell [split [read $list_file] "\n"] {
  if {$cell ne ""} {
    dict set approved $cell 1
  }
}
close $list_file
set barred {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {![dict exists $approved $name] && ![string match fake* $name] && $name ne "uoc_bank"} {
    lappend barred $name
  }
}
set_dont_use $barred

# Flops are DFFHQN only, since scan swaps each one for its SDFH twin.
set_dont_use -quiet {DFFHQx4_* DFFL* DFFASR* SDF* DHL* DLL*}

# Registers keep the names and polarity of the RTL, so that the sign-off
# check of the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay modules while the logic is optimised across them, so that every
# cell of the flat netlist carries the path of its unit.
set_keep_hierarchy -all -across

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)
report_results
write_netlist -flat -paths $::env(SYNTH_NETLIST)
report_cell_usage > $::env(SYNTH_REPORT)
