# Timing of one stage's database at one corner

source flow/corner.tcl

foreach name {TIMING_DB TIMING_CORNER TIMING_REPORT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set corner $::env(TIMING_CORNER)
set spef ""
if {[info exists ::env(TIMING_SPEF)]} {
    set spef $::env(TIMING_SPEF)
}

open_one_corner $::env(TIMING_DB) $corner
set parasitics [load_parasitics $spef]

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
        error "unreadable slack '$value'"
    }
}

set report [open $::env(TIMING_REPORT) w]
puts $report "database [file tail $::env(TIMING_DB)], corner $corner, parasitics $parasitics"
puts $report "setup wns [format %.1f $setup_wns] tns [format %.1f $setup_tns]"
puts $report "hold wns [format %.1f $hold_wns] tns [format %.1f $hold_tns]"
puts $report "setup endpoints failing: [sta::endpoint_violation_count max]"
puts $report "hold endpoints failing: [sta::endpoint_violation_count min]"
puts $report ""
close $report

report_clock_skew -setup >> $::env(TIMING_REPORT)
report_clock_skew -hold >> $::env(TIMING_REPORT)
report_clock_latency >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(TIMING_REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TIMING_REPORT)
puts "corner $corner: setup wns [format %.1f $setup_wns] tns [format %.1f $setup_tns], hold wns [format %.1f $hold_wns] tns [format %.1f $hold_tns]"
