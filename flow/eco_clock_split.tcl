# Clock leaves whose register clock pins miss the slew limit, split in two for the timing ECO
#
# Run signoff-4 read 149.3 ps of clock slew at TT, against the
# specification's 60 ps, at nine far sinks of one window read leaf
# (clknet_leaf_19_u_window_read.gated_clk, 34 sinks, 122 um of wire on M2
# and M3, 6.0 kohm). The tree's layer range binds only the nets above the
# leaves, so a leaf is routed as a signal; the wire, not the BUFx16f that
# drives it, sets the slew, and the same nine sinks were the latest clock
# pins of the design at every corner. A leaf with a sink over the limit at
# any loaded corner (the slow corner reads highest) has its sinks parted in
# two by location, the group nearest its driver staying on it; the far group
# gets a buffer of the driver's own master at its centroid, fed from the
# driver's input net, so that it is a sibling leaf at the same depth. The
# ECO's legalization places the buffer, its hold repair sees the new
# arrivals, and the nets are routed again with the rest.

source flow/clock_balance.tcl

# Worst slew at each leaf net's register clock pins over the loaded corners
proc slow_clock_leaves {limit} {
    set worst [dict create]
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $slew]} {
            error "no slew at [get_full_name $pin]: '$slew'"
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $worst $net] || [lindex [dict get $worst $net] 0] < $slew} {
            dict set worst $net [list $slew [get_full_name $pin]]
        }
    }
    set slow {}
    dict for {net entry} $worst {
        if {[lindex $entry 0] > $limit} {
            lappend slow [list $net {*}$entry]
        }
    }
    return [lsort -real -decreasing -index 1 $slow]
}

# Two groups by location: seeds at the driver and at the sink farthest from
# it, ten rounds of nearest-seed assignment and centroids
proc part_by_location {driver_xy sinks} {
    lassign $driver_xy dx dy
    set far_xy $driver_xy
    set far_distance -1
    foreach {iterm x y} $sinks {
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_xy [list $x $y]
        }
    }
    set near_xy $driver_xy
    for {set round 0} {$round < 10} {incr round} {
        set near {}
        set far {}
        foreach {iterm x y} $sinks {
            set to_near [expr {abs($x - [lindex $near_xy 0]) + abs($y - [lindex $near_xy 1])}]
            set to_far [expr {abs($x - [lindex $far_xy 0]) + abs($y - [lindex $far_xy 1])}]
            if {$to_far < $to_near} {
                lappend far $iterm $x $y
            } else {
                lappend near $iterm $x $y
            }
        }
        foreach group {near far} {
            set members [set $group]
            if {[llength $members] == 0} {
                continue
            }
            set sx 0
            set sy 0
            foreach {iterm x y} $members {
                incr sx $x
                incr sy $y
            }
            set count [expr {[llength $members] / 3}]
            set ${group}_xy [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
    }
    return [list $near $far $far_xy]
}

# Splits every slow leaf; returns the report lines and the nets whose pins changed
proc split_slow_clock_leaves {limit} {
    set block [ord::get_db_block]
    set lines {}
    set changed {}
    set index 0
    foreach entry [slow_clock_leaves $limit] {
        lassign $entry name slew pin
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "clock leaf $name not in the database"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock leaf $name has no driver"
        }
        set driver_inst [$driver getInst]
        set master [[$driver_inst getMaster] getName]
        set input [$driver_inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "driver [$driver_inst getName] of $name has no input net"
        }
        set feed [$input getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm {*}[pin_location $iterm]
            }
        }
        lassign [part_by_location [pin_location $driver] $sinks] near far far_xy
        set far_count [expr {[llength $far] / 3}]
        set near_count [expr {[llength $near] / 3}]
        if {$far_count < 1 || $near_count < 1} {
            error "clock leaf $name ($slew ps at $pin) cannot be parted by location"
        }
        set pins {}
        foreach {iterm x y} $far {
            $iterm disconnect
            $iterm connect $feed
            lappend pins [get_pins [iterm_name $iterm]]
        }
        set buffer_name clkbuf_split_$index
        set net_name clknet_split_$index
        insert_buffer -buffer_cell $master -net [get_nets [$feed getName]] -load_pins $pins \
            -location [list [um [lindex $far_xy 0]] [um [lindex $far_xy 1]]] \
            -buffer_name $buffer_name -net_name $net_name
        # insert_buffer may append a number to the names it is given, so the
        # new leaf is found from a moved sink
        set new_net [[lindex $far 0] getNet]
        if {$new_net eq "NULL" || [$new_net getName] eq [$feed getName] || [$new_net getFirstOutput] eq "NULL"} {
            error "insert_buffer left the far sinks of $name without a leaf of their own"
        }
        set buffer_name [[[$new_net getFirstOutput] getInst] getName]
        lappend changed $net $feed $new_net
        lappend lines [format "%s: %.1f ps at %s; %d sinks kept on %s, %d moved to %s (%s at %.1f, %.1f um) on %s" \
            $name $slew $pin $near_count [$driver_inst getName] $far_count [$new_net getName] $master \
            [um [lindex $far_xy 0]] [um [lindex $far_xy 1]] $buffer_name]
        incr index
    }
    return [list $lines $changed]
}
