# Kangasala-UOC top level, 937.5 MHz speed grade (ps, fF)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "uoc_top_938.sdc: set SIGNOFF_MODE to func or shift"
}
if {$mode ni {func shift}} {
  error "uoc_top_938.sdc: unknown SIGNOFF_MODE $mode"
}

# core clock
set period 1066.6
if {$mode eq "func"} {
  create_clock -name clk -period $period [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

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

# The page table and build queue macros have only a typical view, so they get 10% in place of 5%.
set typical_only [get_lib_cells {fakeram7_64x28/fakeram7_64x28 fakeregfile_64x64/fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]

# north edge, lookup request
# The predictor and the decoders close at this clock too, so their budgets keep their share of the period.
set_input_delay {*}$core_clock -max [expr {0.448 * $period}] [get_ports fetch_*]
set_input_delay {*}$core_clock -min 0 [get_ports fetch_*]

# south edge, decoder build port and micro-op group
set_input_delay {*}$core_clock -max [expr {0.500 * $period}] [get_ports build_*]
set_input_delay {*}$core_clock -min 0 [get_ports build_*]
set_output_delay {*}$core_clock -max [expr {0.400 * $period}] [get_ports uop_*]
set_output_delay {*}$core_clock -min 0 [get_ports uop_*]

# east edge, snoop
# The snoop budget is mostly the wire to the far L2, which does not shrink with the clock.
set_input_delay {*}$core_clock -max 680 [get_ports {snoop_valid snoop_kind snoop_ppn}]
set_input_delay {*}$core_clock -min 0 [get_ports {snoop_valid snoop_kind snoop_ppn}]
set_output_delay {*}$core_clock -max 680 [get_ports {snoop_ready snoop_ack}]
set_output_delay {*}$core_clock -min 0 [get_ports {snoop_ready snoop_ack}]

# east edge, APB
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# west edge, scan
set_input_delay {*}$core_clock -max 500 [get_ports scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out]
if {!$scan_en_held} {
  set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  # Only the flow frees scan_en, for hold repair on the chains. Both modes hold it constant, so its setup paths are
  # left out there and do not draw the repair away from the functional ones.
  set_false_path -setup -from [get_ports scan_en]
}

# core reset
set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
# rst_n is asynchronous and enters through a two-flop synchroniser, so its wire to the first stage is bounded by one
# core period. The port keeps its hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period

# APB reset
# apb_rst_n keeps the APB port's budget, but it is also asynchronous and enters through a two-flop synchroniser, so
# its wire to the first stage is bounded by one APB period.
set_max_delay -ignore_clock_latency -from [get_ports apb_rst_n] 10000

# clock-domain crossings
# APB requests and core acknowledges cross through two-flop synchronisers, with the data held stable by the handshake.
# One core period bounds the wire and gate delay of every crossing path, so data settles before its synchronised request.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk] $period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk] $period
# The APB domain's chain takes its scan input from, and gives its scan output to, ports that are timed against the
# core clock. Those paths carry data only while shifting, when both clocks come from the tester at 100 MHz, so they
# are bounded by half the shift period, which is far more than they need, in place of one core period.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks apb_clk] 5000
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_ports scan_out*] 5000
# The two clocks have no phase relation, so a hold check across them means nothing once the bound above holds.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
