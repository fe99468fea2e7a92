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

source /opt/signoff/sdc.tcl
source $sdc_dir/ports_west.sdc
source $sdc_dir/ports_east.sdc
source $sdc_dir/ports_south.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc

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
