# Bank settings by stage

# Synthesis and every repair
set extra_dont_use {DFFHQx4_* DFFL* DFFASR* SDFL* DHL* DLL*}

# Floorplan
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# Placement
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set macro_clock_buffer BUFx4_ASAP7_75t_R
set clock_wire_layer M5
set clock_max_skew 30

# Repair
set hold_buffer BUFx2_ASAP7_75t_R
set setup_margin 0
set hold_margin 5

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# ECO on the routed level
# Endpoints under these slacks are mended, hold by at most a few buffers each.
set eco_setup_target 10
set eco_hold_target 10
set eco_hold_buffers 3
# setup slack that a pin keeps in hand before it takes a hold buffer
set eco_hold_setup_reserve 40

# Finishing
# M4 spacing, which the grid's vias keep from the macros' signal pins
set rail_via_clearance 40
set fill_cells {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
