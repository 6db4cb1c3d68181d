# Bank constraints with one response bit left without an output delay
source constraints/uoc_bank.sdc
unset_output_delay -clock clk -max [get_ports {resp_data[0]}]
unset_output_delay -clock clk -min [get_ports {resp_data[0]}]
