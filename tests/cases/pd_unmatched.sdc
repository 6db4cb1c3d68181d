# Bank constraints with an exception on a port that does not exist
source constraints/uoc_bank.sdc
set_false_path -to [get_ports resp_spare]
