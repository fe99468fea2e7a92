# Worst setup endpoints grouped by the units of their start and end points

package require json

# Unit of a start or end point, without its index (g_window_bank[3] gives
# g_window_bank). A pin path has a slash and a port has none.
proc path_unit {name} {
    set name [string map {\\ {}} $name]
    set slash [string last / $name]
    if {$slash < 0} {
        return port
    }
    set unit [unit_instance_of [string range $name 0 [expr {$slash - 1}]]]
    if {$unit eq ""} {
        return top
    }
    regsub {\[[0-9]+\]$} $unit {} unit
    return $unit
}

proc instance_location {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return ""
    }
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One path from report_checks' JSON: slack, stages, and the largest cell arc and wire
proc path_summary {check} {
    set points [dict get $check source_path]
    if {[llength $points] < 2} {
        error "path to [dict get $check endpoint] has [llength $points] points"
    }
    # Launch time at the start point's clock pin. The JSON lists the clock
    # pins' propagated arrivals even for an ideal clock, so an ideal clock
    # launches at its source, as in the text report.
    set launch 0.0
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
        set clock_path [dict get $check source_clock_path]
        set launch [dict get [lindex $clock_path 0] arrival]
        set clock [get_clocks -quiet [dict get $check source_clock]]
        if {[llength $clock] == 1 && [get_property $clock is_propagated]} {
            set launch [dict get [lindex $clock_path end] arrival]
        }
    }
    set stages 0
    set buffers 0
    set cell_total 0.0
    set wire_total 0.0
    set worst_cell [list 0.0 "" ""]
    set worst_wire [list 0.0 "" "" ""]

    # The start point's own delay, clock to output or the input delay
    set first [lindex $points 0]
    set start_delay [expr {[dict get $first arrival] - $launch}]
    set cell_total $start_delay
    set worst_cell [list $start_delay [dict get $first instance] [dict get $first cell]]

    for {set i 1} {$i < [llength $points]} {incr i} {
        set from [lindex $points [expr {$i - 1}]]
        set to [lindex $points $i]
        set delay [expr {[dict get $to arrival] - [dict get $from arrival]}]
        if {[dict get $to instance] eq [dict get $from instance] && [dict get $to instance] ne ""} {
            incr stages
            if {[regexp {^(BUF|INV|HB)} [dict get $to cell]]} {
                incr buffers
            }
            set cell_total [expr {$cell_total + $delay}]
            if {$delay > [lindex $worst_cell 0]} {
                set worst_cell [list $delay [dict get $to instance] [dict get $to cell]]
            }
        } else {
            set wire_total [expr {$wire_total + $delay}]
            if {$delay > [lindex $worst_wire 0]} {
                set distance ""
                set a [instance_location [dict get $from instance]]
                set b [instance_location [dict get $to instance]]
                if {$a ne "" && $b ne ""} {
                    set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
                }
                set net [expr {[dict exists $to net] ? [dict get $to net] : ""}]
                set worst_wire [list $delay $net [dict get $to pin] $distance]
            }
        }
    }
    return [dict create slack [dict get $check slack] startpoint [dict get $check startpoint] \
        endpoint [dict get $check endpoint] stages $stages buffers $buffers start_delay $start_delay \
        cell_total $cell_total wire_total $wire_total worst_cell $worst_cell worst_wire $worst_wire \
        arrival [expr {[dict get $check data_arrival_time] - $launch}] required [dict get $check required_time]]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc write_path_report {path corner count} {
    sta::redirect_string_begin
    report_checks -corner $corner -path_delay max -group_path_count $count -endpoint_path_count 1 -format json
    set text [sta::redirect_string_end]
    set checks [dict get [::json::json2dict $text] checks]
    if {[llength $checks] == 0} {
        error "report_checks gave no path at $corner"
    }
    set paths {}
    foreach check $checks {
        if {[dict get $check type] ne "check" && [dict get $check type] ne "output_delay" && [dict get $check type] ne "path_delay"} {
            error "unexpected path type [dict get $check type] to [dict get $check endpoint]"
        }
        lappend paths [path_summary $check]
    }
    set paths [lrange [lsort -real -index 1 [lmap item $paths {list $item [dict get $item slack]}]] 0 [expr {$count - 1}]]
    set paths [lmap item $paths {lindex $item 0}]

    # Groups by start and end unit, worst first
    set groups {}
    foreach item $paths {
        set key "[path_unit [dict get $item startpoint]] -> [path_unit [dict get $item endpoint]]"
        dict lappend groups $key $item
    }

    set file [open $path w]
    puts $file "Worst [llength $paths] setup endpoints at $corner, placement parasitics, times in ps"
    puts $file ""
    puts $file [format "%-44s %5s %9s %7s %10s %10s" "start unit -> end unit" paths worst stages cell_ps wire_ps]
    dict for {key items} $groups {
        set worst [dict get [lindex $items 0] slack]
        set stages 0
        set cell 0.0
        set wire 0.0
        foreach item $items {
            set stages [expr {max($stages, [dict get $item stages])}]
            set cell [expr {$cell + [dict get $item cell_total]}]
            set wire [expr {$wire + [dict get $item wire_total]}]
        }
        set n [llength $items]
        puts $file [format "%-44s %5d %9s %7d %10s %10s" $key $n [ps $worst] $stages \
            [ps [expr {$cell / $n}]] [ps [expr {$wire / $n}]]]
    }
    puts $file ""
    puts $file "stages counts the cell arcs after the start point (the worst path of the group), and"
    puts $file "cell_ps and wire_ps are the group's mean totals. The start point's own delay (clock to"
    puts $file "output, a macro's access, or an input's external delay) is counted as a cell."

    dict for {key items} $groups {
        puts $file ""
        puts $file $key
        foreach item $items {
            lassign [dict get $item worst_cell] cell_delay cell_inst cell_master
            lassign [dict get $item worst_wire] wire_delay wire_net wire_pin wire_distance
            set distance [expr {$wire_distance eq "" ? "" : [format " over %.1f um" $wire_distance]}]
            puts $file "  slack [ps [dict get $item slack]]  [dict get $item startpoint] -> [dict get $item endpoint]"
            set sum [expr {[dict get $item cell_total] + [dict get $item wire_total]}]
            set consistent [expr {[dict get $item start_delay] >= 0 && abs($sum - [dict get $item arrival]) < 1e-13 ? "" : ", NOT ADDING UP"}]
            puts $file "    stages [dict get $item stages] ([dict get $item buffers] buffers or inverters), arrival [ps [dict get $item arrival]] = start [ps [dict get $item start_delay]] + other cells [ps [expr {[dict get $item cell_total] - [dict get $item start_delay]}]] + wires [ps [dict get $item wire_total]]$consistent"
            puts $file "    largest cell [ps $cell_delay] $cell_master $cell_inst"
            puts $file "    largest wire [ps $wire_delay] $wire_net to $wire_pin$distance"
        }
    }
    close $file
    return [llength $paths]
}
