# Revision B: detailed route of the nets that flow/eco_b.tcl rewired, with
# Revision A's M1-to-M2 vias kept in place (flow/eco_b_vias.tcl)
#
# The session reads no timing views: the route's own masters have none, and
# the timing engine cannot swap an instance onto a master without one.

source flow/config.tcl
source flow/eco_b_vias.tcl

set eco_dir build/amaryllis_b
if {[info exists ::env(ECO_BUILD_DIR)]} {
    set eco_dir $::env(ECO_BUILD_DIR)
}
foreach path [list $eco_dir/route_start.odb $eco_dir/route_nets.txt $eco_dir/route_vias.txt] {
    if {![file exists $path]} {
        error "missing $path from flow/eco_b.tcl"
    }
}
# ECO_ROUTE_RESUME=1 starts from the routed database that an earlier session
# wrote (route_done.odb), before the masters went back, and skips the route
set resume [expr {[info exists ::env(ECO_ROUTE_RESUME)] && $::env(ECO_ROUTE_RESUME)}]
if {$resume} {
    if {![file exists $eco_dir/route_done.odb] || ![file exists $eco_dir/route_done.txt]} {
        error "ECO_ROUTE_RESUME is set, but $eco_dir/route_done.odb or route_done.txt is missing"
    }
    read_db $eco_dir/route_done.odb
} else {
    read_db $eco_dir/route_start.odb
}
apply_routing_layers
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set start [clock seconds]

set nets {}
set file [open $eco_dir/route_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of route_nets.txt not found"
    }
    lappend nets $net
}
close $file
set found [dict create]
set file [open $eco_dir/route_vias.txt]
foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 5} {
        error "unparsed line of route_vias.txt: $line"
    }
    lassign $line key x y name stub
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
        error "via $name of route_vias.txt not found"
    }
    dict lappend found $key [list $x $y $via $stub]
}
close $file

# A resumed session gives each instance its own master back first, so that
# the plan below reads the cells' own pins
if {$resume} {
    set lib [[ord::get_db] findLib route_masters]
    if {$lib eq "NULL"} {
        error "route_done.odb has no library route_masters"
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getLib] eq $lib} {
            if {![regsub {_route_[0-9]+$} [$master getName] "" original]} {
                error "route master [$master getName] does not name its cell"
            }
            access_swap $inst $original
        }
    }
}
set m1_before [m1_shapes $nets]
set swaps [access_hide $nets $found $eco_dir/route_masters.lef [expr {!$resume}]]
set hidden [clock seconds]

# The router's own via-in-pin rule is not used: it takes away the access
# points of pins all over the die whose vias in Revision A reach past them
# (run eco-b-7's first attempt stopped on DRT-1231 at 130 such pins of
# untouched nets), as it had stalled Revision A's timing ECO in run vip-1.
if {$resume} {
    set file [open $eco_dir/route_done.txt]
    lassign [read $file] violations seconds m1_before
    close $file
    set routed [expr {$hidden + $seconds}]
} else {
    detailed_route -output_drc $eco_dir/reports/eco_b_drc.rpt -droute_end_iter 64 -verbose 1
    set routed [clock seconds]
    set violations [drt::detailed_route_num_drvs]
    # The routed database, on the route's masters, so that the steps below
    # can run again without the route (ECO_ROUTE_RESUME=1)
    write_db $eco_dir/route_done.odb
    set file [open $eco_dir/route_done.txt w]
    puts $file "$violations [expr {$routed - $hidden}] $m1_before"
    close $file
}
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

# Database, DEF and netlist of level amaryllis_b
set fill_masters {}
foreach vt $vt_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
if {$violations > 0} {
    write_db $eco_dir/final_failed.odb
} else {
    write_db $eco_dir/final.odb
    write_def $eco_dir/final.def
    write_verilog -remove_cells $fill_masters $eco_dir/final.v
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
puts $report "kept vias given an M2 segment for V1's enclosure: $enclosed;\
    no side clear: [llength $::access_unenclosed] {[join $::access_unenclosed ", "]}"
puts $report "M1-to-M2 vias neither kept nor inside one pin rectangle: [llength $outside] {[join $outside ", "]}"
puts $report "M1 segments and patches on these nets: $m1_before before, $m1_after after"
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
