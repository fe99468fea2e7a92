# Timing of Revision B's new paths at one corner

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

# A database from before the clock tree is timed with ideal clocks, since
# its clock nets are still one unbuffered net each
set clocks propagated
if {[info exists ::env(TIMING_IDEAL_CLOCKS)] && $::env(TIMING_IDEAL_CLOCKS)} {
    unset_propagated_clock [all_clocks]
    set clocks ideal
}

set eco_nets [get_nets -quiet eco_b_*]
if {[llength $eco_nets] == 0} {
    error "the database has no eco_b_* net"
}
set eco_regs [get_cells -quiet {u_cost_compare.cost_tie* back_lambda_nonzero_reg clamp_flag_reg
    u_ring_cdc.snapshot_clamp_reg snap_clamp_reg}]
if {[llength $eco_regs] < 5} {
    error "the database has only [llength $eco_regs] of Revision B's registers"
}

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value]} {
        error "unreadable slack '$value'"
    }
}

# Worst slack of the paths through a net, from a register or into its D. A
# net behind a tie cell has no path and is listed as constant.
proc path_slack {option object delay} {
    set paths [find_timing_paths $option $object -path_delay $delay]
    if {[llength $paths] == 0} {
        return constant
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
        error "unreadable slack '$slack' for [get_full_name $object]"
    }
    return [format %.1f [expr {$slack * 1.0}]]
}

set rows {}
foreach net $eco_nets {
    lappend rows [list "through [get_full_name $net]" [path_slack -through $net max] [path_slack -through $net min]]
}
foreach reg $eco_regs {
    set name [get_full_name $reg]
    set d_pin [get_pins -quiet "$name/D"]
    if {[llength $d_pin] != 1} {
        error "$name has no D pin"
    }
    lappend rows [list "into $name" [path_slack -to $d_pin max] [path_slack -to $d_pin min]]
    lappend rows [list "from $name" [path_slack -from $reg max] [path_slack -from $reg min]]
}

set worst_setup ""
set worst_hold ""
foreach row $rows {
    lassign $row path setup hold
    if {$setup ne "constant" && ($worst_setup eq "" || $setup < $worst_setup)} {
        set worst_setup $setup
    }
    if {$hold ne "constant" && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
    }
}
if {$worst_setup eq "" || $worst_hold eq ""} {
    error "no timed path among Revision B's nets and registers"
}

set report [open $::env(TIMING_REPORT) w]
puts $report "database [file tail $::env(TIMING_DB)], corner $corner, parasitics $parasitics, clocks $clocks"
puts $report "design setup wns [format %.1f $setup_wns] tns [format %.1f [total_negative_slack -max]]"
puts $report "design hold wns [format %.1f $hold_wns] tns [format %.1f [total_negative_slack -min]]"
puts $report "new paths: setup worst $worst_setup, hold worst $worst_hold"
puts $report ""
puts $report [format "%-64s %10s %10s" path setup hold]
foreach row $rows {
    puts $report [format "%-64s %10s %10s" {*}$row]
}
puts $report ""

# Slew and capacitance violators of the whole design, since the new wires
# load existing drivers as well as the spares
tee -variable slew_log [list report_check_types -max_slew -max_capacitance -violators]
set violators [regexp -all -line {VIOLATED} $slew_log]
puts $report "slew and capacitance violators: $violators"
puts $report [string trim $slew_log]
puts $report ""
close $report

# The tie key starts the one-cycle compare, whose worst path is shown in full
report_checks -from [get_cells -quiet u_cost_compare.cost_tie*] -path_delay max -fields {slew cap fanout} -digits 1 \
    >> $::env(TIMING_REPORT)
report_checks -through [get_nets {eco_b_lambda* eco_b_tie*}] -path_delay max -fields {slew cap fanout} -digits 1 \
    >> $::env(TIMING_REPORT)
report_checks -through [get_nets eco_b_clamp*] -path_delay max -digits 1 >> $::env(TIMING_REPORT)
report_checks -through [get_nets {eco_b_snap* eco_b_status*}] -path_delay max -digits 1 >> $::env(TIMING_REPORT)
report_checks -from $eco_regs -path_delay min -digits 1 >> $::env(TIMING_REPORT)
report_checks -through $eco_nets -path_delay min -digits 1 >> $::env(TIMING_REPORT)
puts "corner $corner: new paths setup worst $worst_setup, hold worst $worst_hold;\
    design setup wns [format %.1f $setup_wns], hold wns [format %.1f $hold_wns]"
