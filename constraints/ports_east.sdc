# East edge: result and cost table

set core_reference [at_mean_arrival core_clk]

# Shift holds every core port to half the period
if {$sdc_mode eq "shift"} {
    set result_delay [expr {$core_period / 2.0}]
    set cost_input_delay [expr {$core_period / 2.0}]
    set cost_output_delay [expr {$core_period / 2.0}]
} else {
    set result_delay 420
    set cost_input_delay 420
    set cost_output_delay 460
}

set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_reference -max $result_delay $result_inputs
set_input_delay {*}$core_reference -min 0 $result_inputs
set_output_delay {*}$core_reference -max $result_delay $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs

set cost_inputs [get_ports {cost_req cost_addr[*]}]
set cost_outputs [get_ports {cost_ack cost_data[*]}]
set_input_delay {*}$core_reference -max $cost_input_delay $cost_inputs
set_input_delay {*}$core_reference -min 0 $cost_inputs
set_output_delay {*}$core_reference -max $cost_output_delay $cost_outputs
set_output_delay {*}$core_reference -min 0 $cost_outputs
