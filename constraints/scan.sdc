# Scan ports on the north edge, half a period each way

set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]
set core_scan_delay [expr {$core_period / 2.0}]
set ring_scan_delay [expr {$ring_period / 2.0}]

set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_reference -max $core_scan_delay $scan_controls
set_input_delay {*}$core_reference -min 0 $scan_controls

# Chains 0 to 14 shift on core_clk
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max $core_scan_delay [get_ports $core_chain_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_reference -max $core_scan_delay [get_ports $core_chain_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_chain_outputs]

# Chain 15 shifts on ring_clk
set_input_delay {*}$ring_reference -max $ring_scan_delay [get_ports {scan_in[15]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_reference -max $ring_scan_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[15]}]
