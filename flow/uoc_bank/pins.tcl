# Bank pins, all on the east edge facing the spine

set half [expr {$die_height / 2.0}]
set top_end [expr {$die_height - 1.0}]

# clock and reset at the north end
set_io_pin_constraint -pin_names {clk rst_n} -region right:[expr {$top_end - 1.5}]-$top_end

# lookup, fill and invalidation in the upper half, responses in the lower half
set_io_pin_constraint -pin_names [get_ports {lookup_* fill_* inval_*}] -region right:$half-[expr {$top_end - 2.0}]
set_io_pin_constraint -pin_names [get_ports {resp_*}] -region right:1.0-[expr {$half - 4.0}]

# scan at the middle of the edge
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region right:[expr {$half - 4.0}]-$half

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
