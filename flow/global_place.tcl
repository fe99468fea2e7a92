# Global placement, timing-driven at all three corners, then electrical repair

source flow/config.tcl
open_checkpoint $build_dir/3_pdn.odb

set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density
set placed [clock seconds]

# Buffers for slew, capacitance and fanout, from placement parasitics
estimate_parasitics -placement
repair_design
connect_supplies
set repaired [clock seconds]

set report [open $report_dir/global_place.txt w]
puts $report "global placement, s: [expr {$placed - $start}]"
puts $report "repair_design, s: [expr {$repaired - $placed}]"
close $report
report_design_area

write_db $build_dir/4_gpl.odb
