# Floorplan regions by x on the plan's 197 um core, and their cell densities

set plan_width 197.0
set region_bands {
    input    0    14
    window   14   67
    filter   67  127
    satd     127 160
    table    160 197
}
set region_units {
    input  {command_queue window_write source_buffer ring_node ring_cdc reset_sync sync_cell}
    window {search_control window_bank}
    filter {window_read interp_luma8 interp_half6 filter_history}
    satd   {residual_satd source_bank}
    table  {cost_table cost_bank rate_estimate cost_compare result_out}
}

# Region boxes in DBU, scaled to the core's width
proc region_boxes {block} {
    global region_bands plan_width
    set core [$block getCoreArea]
    set scale [expr {([$core xMax] - [$core xMin]) / $plan_width}]
    set boxes {}
    foreach {name left right} $region_bands {
        dict set boxes $name [list [expr {round([$core xMin] + $left * $scale)}] [$core yMin] \
            [expr {round([$core xMin] + $right * $scale)}] [$core yMax]]
    }
    return $boxes
}

proc overlap_area {box x1 y1 x2 y2} {
    lassign $box bx1 by1 bx2 by2
    set width [expr {min($x2, $bx2) - max($x1, $bx1)}]
    set height [expr {min($y2, $by2) - max($y1, $by1)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {double($width) * $height}]
}

# Top-level nets by the unit instance that drives them, from synthesis
proc unit_nets {} {
    global build_dir unit_net_map
    if {[info exists unit_net_map]} {
        return $unit_net_map
    }
    set path $build_dir/synth_nets.txt
    if {![file exists $path]} {
        error "missing $path, which synthesis writes"
    }
    set unit_net_map [dict create]
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 2} {
            close $file
            error "$path: unreadable line '$line'"
        }
        dict set unit_net_map {*}$line
    }
    close $file
    return $unit_net_map
}

# The unit instance that an instance name belongs to, or "". A name without
# an instance path is named after a top-level net (the flops and boundary
# cells of a unit's outputs), so its longest leading net name is looked up.
proc unit_instance_of {name} {
    set name [string map {\\ {}} $name]
    set parts [split $name "./"]
    if {[llength $parts] > 1} {
        return [lindex $parts 0]
    }
    set nets [unit_nets]
    set cuts [regexp -all -indices -inline {[_\[]} $name]
    for {set i [llength $cuts]} {$i >= 0} {incr i -1} {
        set end [expr {$i == [llength $cuts] ? [string length $name] : [lindex $cuts $i 0]}]
        set prefix [string range $name 0 [expr {$end - 1}]]
        if {[dict exists $nets $prefix]} {
            return [dict get $nets $prefix]
        }
    }
    return ""
}

# The region and unit that the plan gives an instance, or "" if none
proc unit_of {name} {
    global region_units
    set part [unit_instance_of $name]
    if {$part eq ""} {
        return ""
    }
    dict for {region units} $region_units {
        foreach unit $units {
            if {[string first $unit $part] >= 0} {
                return [list $region $unit]
            }
        }
    }
    return ""
}

# Per region: free row area, placed cell area, and the area of the units
# that the plan puts there, all in um2. Also the share of cell area that
# carries a unit name.
proc region_densities {block} {
    set dbu [$block getDbUnitsPerMicron]
    set square [expr {double($dbu) * $dbu}]
    set boxes [region_boxes $block]
    set result {}
    dict for {name box} $boxes {
        dict set result $name [dict create free 0.0 placed 0.0 planned 0.0]
    }
    foreach row [$block getRows] {
        set rect [$row getBBox]
        dict for {name box} $boxes {
            set area [overlap_area $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            dict set result $name free [expr {[dict get $result $name free] + $area / $square}]
        }
    }
    set named 0.0
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set rect [$inst getBBox]
        set cell [expr {double([$master getWidth]) * [$master getHeight] / $square}]
        dict for {name box} $boxes {
            set area [overlap_area $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            if {$area > 0} {
                dict set result $name placed [expr {[dict get $result $name placed] + $area / $square}]
            }
        }
        set total [expr {$total + $cell}]
        set unit [unit_of [$inst getName]]
        if {$unit ne ""} {
            set region [lindex $unit 0]
            dict set result $region planned [expr {[dict get $result $region planned] + $cell}]
            set named [expr {$named + $cell}]
        }
    }
    dict set result named_share [expr {$total > 0 ? $named / $total : 0.0}]
    return $result
}
