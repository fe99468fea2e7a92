# The func view with one budget on a port that the design does not have

source constraints/func.sdc

set_input_delay -clock core_clk -max 380 [get_ports cmd_parity]
