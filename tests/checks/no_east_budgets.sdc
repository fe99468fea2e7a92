# The func view without the east edge's budgets, so the result and cost ports are unconstrained

set sdc_mode func
set core_period 841.75
set ring_period 10000
set sdc_dir constraints

source $sdc_dir/clocks.sdc

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/derates.sdc

source /opt/signoff/sdc.tcl
source $sdc_dir/ports_west.sdc
source $sdc_dir/ports_south.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
