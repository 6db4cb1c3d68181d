# Top pins: fetch, clock and reset north, micro-ops and build south, snoop and APB east, scan west

set spine_pin_left [expr {$spine_left + 1.0}]
set spine_pin_right [expr {$spine_right - 1.0}]

# clock root and reset at the middle of the spine's north edge
set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$spine_middle - 2.0}]-[expr {$spine_middle + 2.0}]
set_io_pin_constraint -pin_names [get_ports fetch_*] -region top:$spine_pin_left-$spine_pin_right

# micro-op group and build port along the spine's south edge
set_io_pin_constraint -pin_names [get_ports {uop_* build_*}] -region bottom:$spine_pin_left-$spine_pin_right

# snoop and APB on the east edge, scan on the west edge, both at the channel
set_io_pin_constraint -pin_names [get_ports {snoop_* apb_*}] -region right:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names [get_ports scan_*] -region left:$channel_bottom-$channel_top

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
