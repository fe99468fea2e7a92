# Revision B: detailed route of the nets that flow/eco_b.tcl rewired, part
# 2, after the route (flow/eco_b_route.py): the cells' masters and Revision
# A's vias come back, and the routed database is written. It reads the
# variables that part 1 (flow/eco_b_route.tcl) and the route set: eco_dir,
# block, nets, swaps, violations, routed, hidden, m1_before.

if {![string is integer -strict $violations]} {
    error "unreadable violation count '$violations'"
}

# Each instance gets its master back and its kept vias; the route's masters
# then go from the database
set added [access_restore $swaps]
set lib [[ord::get_db] findLib route_masters]
if {$lib eq "NULL"} {
    error "the route's library route_masters is missing"
}
foreach master [$lib getMasters] {
    foreach swap $swaps {
        if {[lindex $swap 1] eq [$master getName] && [[$block findInst [lindex $swap 0]] getMaster] eq $master} {
            error "[lindex $swap 0] still has the route's master [$master getName]"
        }
    }
}
# The instances' access points still name the route masters' pins; they
# go, and the router's pin access runs again on the cells' own masters, for
# the checks that read them
foreach swap $swaps {
    foreach iterm [[$block findInst [lindex $swap 0]] getITerms] {
        $iterm clearPrefAccessPoints
    }
}
odb::dbLib_destroy $lib
set enclosed [access_enclose]
pin_access
set outside [access_new_vias $nets]
set m1_after [m1_shapes $nets]

# The routed database; flow/eco_b_corners.tcl repairs its M2 corner
# spacing and writes level amaryllis_b's database, DEF and netlist
if {$violations > 0} {
    write_db $eco_dir/final_failed.odb
} else {
    write_db $eco_dir/routed.odb
}

set report [open $eco_dir/reports/eco_b.txt a]
puts $report "instances on their route masters: [llength $swaps]"
puts $report "pins with shapes above M1 and a VIA12 in Revision A, left as they are:\
    [llength $::access_upper] {[join $::access_upper ", "]}"
puts $report "pins without a via in Revision A, on their upright bars for the route: [llength $::access_free],\
    of which without a bar that a via fits in: [llength $::access_unbarred] {[join $::access_unbarred ", "]}"
puts $report "M1-to-M2 vias of Revision A kept: $added on [dict size $::access_kept] pins,\
    $::access_stubs of them off the M3 tracks with an M2 stub to the next one"
puts $report "kept vias on nets left with their driver alone, with a stub: [llength $::access_lone]\
    {[join $::access_lone ", "]}; not kept, no side clear: [llength $::access_dropped] {[join $::access_dropped ", "]}"
puts $report "kept vias given an M2 segment for V1's enclosure: $::access_segments planned before the route,\
    $enclosed after it; no side clear: [llength $::access_unenclosed] {[join $::access_unenclosed ", "]}"
puts $report "M1-to-M2 vias neither kept nor inside one pin rectangle: [llength $outside] {[join $outside ", "]}"
puts $report "M1 segments and patches on these nets: $m1_before before, $m1_after after"
puts $report "nets held as fixed shapes during the route: $held_nets ($held_shapes shapes, standing as $held_obstructions obstructions with those for the clock tree's spacing)"
puts $report "violations after the incremental route: $violations"
puts $report "incremental route, s: [expr {$routed - $hidden}]"
puts $report ""
puts $report "nets:"
foreach net $nets {
    puts $report "    [$net getName]"
}
close $report

if {$violations > 0} {
    error "the incremental route leaves $violations violations, see $eco_dir/reports/eco_b_drc.rpt"
}
if {$m1_after > 0} {
    error "the router left $m1_after M1 shapes on the rerouted nets"
}
