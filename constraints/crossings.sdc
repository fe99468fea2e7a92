# Crossings between core_clk and ring_clk

# Every crossing lands on a synchronizer's first stage or on snapshot data that
# a synchronized toggle qualifies, so only its delay matters. Each is bounded to
# one core period at speed in every mode, and its hold check is cut.
set crossing_delay 841.75

# Enable level from the ring control register into the core synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks ring_clk] -to [get_pins u_ring_cdc.u_enable_sync.stage1_reg/D]
# The clocks share no edge, so there is no hold relation to check
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_ring_cdc.u_enable_sync.stage1_reg/D]

# Snapshot request toggle from the core into the ring synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks core_clk] -to [get_pins u_ring_cdc.u_request_sync.stage1_reg/D]
# The clocks share no edge, so there is no hold relation to check
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_ring_cdc.u_request_sync.stage1_reg/D]

# Snapshot acknowledge toggle from the ring into the core synchronizer
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks ring_clk] -to [get_pins u_ring_cdc.u_acknowledge_sync.stage1_reg/D]
# The clocks share no edge, so there is no hold relation to check
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_ring_cdc.u_acknowledge_sync.stage1_reg/D]

# Snapshot data, which the core holds still from its request until the
# acknowledge returns, so the ring copies it at least a synchronizer delay
# after it settles
set_max_delay -ignore_clock_latency $crossing_delay -from [get_cells u_ring_cdc.snapshot_*] -to [get_clocks ring_clk]
# The clocks share no edge, so there is no hold relation to check
set_false_path -hold -from [get_cells u_ring_cdc.snapshot_*] -to [get_clocks ring_clk]
