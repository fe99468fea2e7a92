# South edge: register ring on ring_clk

set ring_reference [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_reference -max 5000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 5000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs
