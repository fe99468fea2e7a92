# Legal macro placement: inside the core, apart from each other and from blockages, pins on their tracks

source flow/checks/common.tcl

read_db [database_under_test]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
if {$grid <= 0} {
    error "the technology has no manufacturing grid"
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# Masters and counts
set macros {}
set counts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        dict incr counts [[$inst getMaster] getName]
    }
}
set expected {fakeregfile_64x64 12 fakeregfile_32x46 4 fakeram_256x64 4}
set counted [lsort -stride 2 $counts]
verdict count [expr {$counted eq [lsort -stride 2 $expected]}] "[llength $macros] macros {$counted}"

# Track grid of every layer that carries a macro pin, in the layer's own direction
proc track_positions {layer} {
    global block
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        error "no track grid on [$layer getName]"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list y [lsort -integer -unique [$track_grid getGridY]]]
    }
    return [list x [lsort -integer -unique [$track_grid getGridX]]]
}
set tracks [dict create]

foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]

    verdict "$name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict "$name inside" $inside "at ([$box xMin], [$box yMin]) to ([$box xMax], [$box yMax]) in DBU"

    set others {}
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} {
            lappend others [string map {\\ {}} [$other getName]]
        }
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[overlaps $box $area]} {
            set depth [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
            set height [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
            lappend blocked "[expr {[$blockage isSoft] ? "soft" : "hard"}] ${depth}x$height"
        }
    }
    verdict "$name apart" [expr {[llength $others] == 0 && [llength $blocked] == 0}] \
        "overlaps macros {[join $others ", "]} and blockages {[join $blocked ", "]} (DBU)"

    # A signal pin is on the grid when its centre lies on a routing track of
    # its layer, across the layer's direction
    set off_track {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set layer_name [$layer getName]
        if {![dict exists $tracks $layer_name]} {
            dict set tracks $layer_name [track_positions $layer]
        }
        lassign [dict get $tracks $layer_name] axis positions
        if {$axis eq "y"} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        if {[lsearch -integer -sorted $positions $centre] < 0} {
            lappend off_track [$mterm getName]
        }
    }
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    verdict "$name grid" [expr {$on_grid && [llength $off_track] == 0}] \
        "origin on the manufacturing grid $on_grid, [llength $off_track] signal pins off their tracks {[join [lrange $off_track 0 4] ", "]}"
}

finish macros
