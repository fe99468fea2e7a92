# The flow's own view: func's clocks and budgets with scan_en and scan_mode free

set sdc_mode func
set core_period 841.75
set ring_period 10000
set sdc_dir [file dirname [info script]]

# scan_en and scan_mode get no case analysis here, so placement and repair
# time the shift paths and the clock gates' test enables as well as func.
source $sdc_dir/clocks.sdc
source $sdc_dir/boundary.sdc
source $sdc_dir/derates.sdc

# A fanout limit makes repair split the nets of a thousand loads and more
# (the filters' phase selects, the SATD sign nets) into trees by location.
# Without it, repair buffers them for slew alone and chains the buffers, as it
# did with 428 of them on scan_en.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
source $sdc_dir/ports_west.sdc
source $sdc_dir/ports_east.sdc
source $sdc_dir/ports_south.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc

# scan_en changes only while the clocks run at the shift rate, since func
# holds it at 0 and shift at 1. Its core_clk paths are therefore bounded by
# half of the 10 ns shift period, the budget that shift gives it, and not by
# the core period. At the core period repair chained 428 buffers on it and
# its 2.2 ns miss led the timing-driven placement.
set shift_period 10000
set_max_delay [expr {$shift_period / 2.0}] -from [get_ports scan_en] -to [get_clocks core_clk]

# scan_en also drives the ring clock gate and, once the chains are stitched,
# chain 15, so it gets a ring_clk budget beside its core_clk one. Signoff holds
# scan_en constant in both modes, so this view is the only one that times it.
set ring_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_reference -max [expr {$ring_period / 2.0}] -add_delay [get_ports scan_en]
set_input_delay {*}$ring_reference -min 0 -add_delay [get_ports scan_en]
# The core_clk budget says nothing about ring flops, which the ring_clk budget covers
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
# The ring_clk budget says nothing about core flops, which the core_clk budget covers
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
