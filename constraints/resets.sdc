# Asynchronous resets

# core_rst_n is asynchronous to both clocks and reaches only the core reset_sync
# and, through it, the clears of the port handshake flops. Its spread is bounded
# to one core period so that every port closes within a cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# No clock edge relates to the pin, so there is no hold check to keep
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n gets the same bound for the ring reset_sync and ring handshake flops
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
# No clock edge relates to the pin, so there is no hold check to keep
set_false_path -hold -from [get_ports ring_rst_n]
