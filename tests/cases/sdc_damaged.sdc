# Hand-off SDC check: a written SDC whose input port was renamed after it was written
set_units -time ps -capacitance fF
current_design sdc_small
create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 560.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_input}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_input}]
set_output_delay 500.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_out}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {data_out}]
set_load -pin_load 10.0000 [get_ports {data_out}]
