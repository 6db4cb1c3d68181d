# Kangasala-UOC bank partition, 937.5 MHz speed grade (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "uoc_bank_938.sdc: set SIGNOFF_MODE to func or shift"
}
if {$mode ni {func shift}} {
  error "uoc_bank_938.sdc: unknown SIGNOFF_MODE $mode"
}

# core clock
if {$mode eq "func"} {
  create_clock -name clk -period 1066.6 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# The flow may set SCAN_EN_FREE to 1 and leave scan_en as a timed input, so that its repair also fixes hold on the chains.
set scan_en_held [expr {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)}]
if {$scan_en_held && $mode eq "func"} {
  # scan_en is low in functional operation, so only the D inputs of the scan flops are timed
  set_case_analysis 0 [get_ports scan_en]
}
if {$scan_en_held && $mode eq "shift"} {
  # scan_en is high while shifting, so SI is timed and every clock gate is open through its test enable
  set_case_analysis 1 [get_ports scan_en]
}

# boundary drivers and loads
# Timing views are written with NO_DRIVING_CELL set to 1, because a driving cell on clk is counted into every arc of the view.
if {![info exists ::env(NO_DRIVING_CELL)] || !$::env(NO_DRIVING_CELL)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag, data and back-pointer macros have only a typical view, so they get 10% in place of 5%.
set typical_only [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port budgets from the mean clock arrival
# Every bank input goes straight to a register and every output comes from one. The top keeps 680 ps to reach a bank
# input and 810 ps from a bank output through the return mux to its output register.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fill_inputs {fill_valid fill_beat fill_data fill_set fill_entry fill_page0 fill_page1 fill_two_pages fill_new0 fill_new1
  fill_drop}
set inputs [get_ports [concat rst_n lookup_* $fill_inputs inval_* scan_in]]
set outputs [get_ports {resp_* fill_done scan_out}]
set_input_delay {*}$core_clock -max 680 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 810 $outputs
set_output_delay {*}$core_clock -min 0 $outputs
if {!$scan_en_held} {
  set_input_delay {*}$core_clock -max 680 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  # Only the flow frees scan_en, for hold repair on the chains. Both modes hold it constant, so its setup paths are
  # left out there and do not draw the repair away from the functional ones.
  set_false_path -setup -from [get_ports scan_en]
}
