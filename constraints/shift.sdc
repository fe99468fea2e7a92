# Mode shift: scan shift with both clocks at 100 MHz

set sdc_mode shift
set core_period 10000
set ring_period 10000
set sdc_dir [file dirname [info script]]

source $sdc_dir/clocks.sdc

# Chains shift while scan_en is high
set_case_analysis 1 [get_ports scan_en]
# Test mode stays on for the whole scan session
set_case_analysis 1 [get_ports scan_mode]
# The tester holds core_rst_n released during shift, so the chains keep their contents
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds ring_rst_n released during shift, for the same reason
set_case_analysis 1 [get_ports ring_rst_n]

source $sdc_dir/boundary.sdc
source $sdc_dir/derates.sdc

source /opt/signoff/sdc.tcl
source $sdc_dir/ports_west.sdc
source $sdc_dir/ports_east.sdc
source $sdc_dir/ports_south.sdc
source $sdc_dir/scan.sdc
source $sdc_dir/crossings.sdc
