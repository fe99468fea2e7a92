# Mode func: the engine at 1.188 GHz

set sdc_mode func
set core_period 841.75
set ring_period 10000
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc

# Scan is off in functional use
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional use
set_case_analysis 0 [get_ports scan_mode]

source $sdc_dir/boundary.sdc
source $sdc_dir/derates.sdc

source /opt/signoff/sdc.tcl
source $sdc_dir/ports_west.sdc
source $sdc_dir/ports_east.sdc
source $sdc_dir/ports_south.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
