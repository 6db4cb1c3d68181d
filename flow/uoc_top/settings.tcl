# Top settings by stage

# Synthesis and every repair
set extra_dont_use {DFFHQx4_* DFFL* DFFASR* SDFL* DHL* DLL*}

# Floorplan
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
set spine_width 80.0
set channel_width 12.0
set outline_aspect 1.53
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
# Both grades place release 1.x's signal pins from this list, so the chip floorplan takes either.
set pin_list flow/uoc_top/pins_release_1.txt

# Placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
# Repair can take out the buffer behind an input that then meets logic directly.
set inputs_rebuffered 1

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set macro_clock_buffer BUFx4_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 30
set clock_trunk_buffer BUFx12_ASAP7_75t_R
set clock_delay_buffer BUFx2_ASAP7_75t_R
set clock_balance_tolerance 10
set clock_delay_limit 24

# Repair
# In flat timing the port budgets count from the mean of all registers, the
# banks' included, and the builder's build port paths lost 11 ps there, so the
# top keeps 20 ps of setup in hand.
set setup_margin 20
set hold_buffer BUFx2_ASAP7_75t_R
set hold_margin 10

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# ECO on the routed level
# Endpoints under these slacks are mended, hold by at most a few buffers each.
# Flat timing takes the banks' registers into the mean clock arrival that the
# port budgets count from, which moves the reference about 8 ps later, so the
# top's own setup target is 20 ps.
set eco_setup_target 20
set eco_hold_target 10
set eco_hold_buffers 3
# setup slack that a pin keeps in hand before it takes a hold buffer
set eco_hold_setup_reserve 40

# Finishing
set fill_cells {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
