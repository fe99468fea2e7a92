# Detailed routing, its violation count, antennas and wire length

source flow/config.tcl
set ::clock_tree_built 1
open_checkpoint $build_dir/8_grt.odb

set block [ord::get_db_block]
set start [clock seconds]

# The thread count comes from openroad -threads, which the Makefile pins
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
    -droute_end_iter 64 -verbose 1
set routed [clock seconds]

# The routed database is written at once under a working name, so that an
# error in the reports below costs no route. It takes the stage's name only
# once the counts are clean.
set unchecked $build_dir/9_route_unchecked.odb
write_db $unchecked

set violations [drt::detailed_route_num_drvs]
if {![string is integer -strict $violations]} {
    error "unreadable violation count '$violations'"
}

check_antennas -report_file $report_dir/antennas.txt
set antenna_nets [ant::antenna_violation_count]

# Wire length of the signal and clock nets, summed over the layers of the
# routed wires
tee -variable wire_log [list report_wire_length -net * -detailed_route -summary]
set wire_length 0.0
foreach line [split $wire_log \n] {
    if {[regexp {^M\d+\s+([0-9.]+)um} $line -> length]} {
        set wire_length [expr {$wire_length + $length}]
    }
}
if {$wire_length <= 0} {
    error "no routed wire length in the report"
}

set report [open $report_dir/detail_route.txt w]
puts $report "violations after detailed routing: $violations"
puts $report "nets with antenna violations: $antenna_nets"
puts $report "wire length, um: [format %.0f $wire_length]"
puts $report "detailed route, s: [expr {$routed - $start}]"
puts $report ""
puts $report $wire_log
close $report

if {$violations > 0 || $antenna_nets > 0} {
    file rename -force $unchecked $build_dir/9_route_failed.odb
    error "detailed routing leaves $violations violations and $antenna_nets antenna nets,\
        see $report_dir/route_drc.rpt and $report_dir/antennas.txt"
}
file rename -force $unchecked $build_dir/9_route.odb
