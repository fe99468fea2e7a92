# West edge: command, window and source

set core_reference [at_mean_arrival core_clk]

# Shift holds every core port to half the period
if {$sdc_mode eq "shift"} {
    set stream_delay [expr {$core_period / 2.0}]
    set command_delay [expr {$core_period / 2.0}]
} else {
    set stream_delay 340
    set command_delay 380
}

set stream_inputs [get_ports {win_tvalid win_tdata[*] win_tlast src_tvalid src_tdata[*] src_tlast}]
set stream_outputs [get_ports {win_tready src_tready}]
set_input_delay {*}$core_reference -max $stream_delay $stream_inputs
set_input_delay {*}$core_reference -min 0 $stream_inputs
set_output_delay {*}$core_reference -max $stream_delay $stream_outputs
set_output_delay {*}$core_reference -min 0 $stream_outputs

set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set command_outputs [get_ports cmd_ready]
set_input_delay {*}$core_reference -max $command_delay $command_inputs
set_input_delay {*}$core_reference -min 0 $command_inputs
set_output_delay {*}$core_reference -max $command_delay $command_outputs
set_output_delay {*}$core_reference -min 0 $command_outputs
