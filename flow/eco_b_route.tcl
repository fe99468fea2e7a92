# Revision B: detailed route of the nets that flow/eco_b.tcl rewired, with
# Revision A's M1-to-M2 vias kept in place (flow/eco_b_vias.tcl), part 1:
# the route's masters. flow/eco_b_route.py runs this, holds every other net
# (flow/eco_b_hold.py), routes, and then runs flow/eco_b_route_finish.tcl.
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
set swaps [access_hide $nets $found $eco_dir/route_masters.lef $eco_dir/route_plan.txt [expr {!$resume}]]
set hidden [clock seconds]

# A resumed session takes the route's figures from the session that routed
if {$resume} {
    set file [open $eco_dir/route_done.txt]
    set figures [read $file]
    if {[llength $figures] != 6} {
        error "unparsed route_done.txt: $figures"
    }
    lassign $figures violations seconds m1_before held_nets held_shapes held_obstructions
    close $file
    set routed [expr {$hidden + $seconds}]
}
