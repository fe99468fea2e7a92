# Spare share of the cell area, and a spare in every placeable 25 um square

source flow/checks/common.tcl

# An error of any kind fails the check with its message
try {
    read_db [database_under_test]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    set target_share 0.02
    set square_um 25.0
    set placeable_share 0.05
    set kinds {SDFH NAND NOR INV AND OR AOI OAI XOR BUF}

    # Cell area without taps, end caps, fillers and decaps. Spares are every
    # instance named spare_* except their tie cells.
    set cell_area 0.0
    set spare_area 0.0
    set spares {}
    set unplaced {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} ||
            [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* [$inst getName]] && ![string match TIE* [$master getName]]} {
            if {![$inst isPlaced]} {
                lappend unplaced [$inst getName]
            }
            set spare_area [expr {$spare_area + $area}]
            lappend spares $inst
        }
    }
    if {[llength $spares] == 0} {
        error "no spare cell (spare_*) in [database_under_test]"
    }
    if {$cell_area <= 0} {
        error "no standard cell in [database_under_test]"
    }

    # Kinds present, by master name
    set missing_kinds {}
    foreach kind $kinds {
        set found 0
        foreach inst $spares {
            if {[regexp "^${kind}\[0-9\]*x" [[$inst getMaster] getName]]} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend missing_kinds $kind
        }
    }

    # Spare flops by the clock port that reaches them through the tree
    proc spare_flops_on {port} {
        global block
        set count 0
        set nets [list [[$block findBTerm $port] getNet]]
        set seen [dict create]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![$iterm isInputSignal] || [$master isBlock]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
                    if {[string match spare_* [$inst getName]] && [string match SDFH* [$master getName]]} {
                        incr count
                    }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        return $count
    }
    set core_spare_flops [spare_flops_on core_clk]
    set ring_spare_flops [spare_flops_on ring_clk]

    # Free row area of each square: rows less macros with their halos and less
    # placement blockages. A square is placeable with 5% of a full square
    # free.
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            set margins {0 0 0 0}
            if {$halo ne "NULL"} {
                set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
            }
            lassign $margins left bottom right top
            lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set square [expr {round($square_um * $dbu)}]
    set columns [expr {([$core dx] + $square - 1) / $square}]
    set rows [expr {([$core dy] + $square - 1) / $square}]
    set free [dict create]

    proc free_area {key} {
        global free
        if {[dict exists $free $key]} {
            return [dict get $free $key]
        }
        return 0.0
    }

    # Free area by square, row by row
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y1 [$box yMin]
        set y2 [$box yMax]
        set intervals [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $obstacles {
            lassign $obstacle ox1 oy1 ox2 oy2
            if {$oy1 >= $y2 || $y1 >= $oy2} {
                continue
            }
            set kept {}
            foreach interval $intervals {
                lassign $interval x1 x2
                if {$ox1 > $x1} {
                    lappend kept [list $x1 [expr {min($x2, $ox1)}]]
                }
                if {$ox2 < $x2} {
                    lappend kept [list [expr {max($x1, $ox2)}] $x2]
                }
            }
            set intervals $kept
        }
        for {set grid_row [expr {max(0, ($y1 - [$core yMin]) / $square)}]} {$grid_row < $rows} {incr grid_row} {
            set sy1 [expr {[$core yMin] + $grid_row * $square}]
            set sy2 [expr {$sy1 + $square}]
            if {$sy1 >= $y2} {
                break
            }
            set height [expr {min($y2, $sy2) - max($y1, $sy1)}]
            foreach interval $intervals {
                lassign $interval x1 x2
                for {set column [expr {max(0, ($x1 - [$core xMin]) / $square)}]} {$column < $columns} {incr column} {
                    set sx1 [expr {[$core xMin] + $column * $square}]
                    if {$sx1 >= $x2} {
                        break
                    }
                    set width [expr {min($x2, $sx1 + $square) - max($x1, $sx1)}]
                    if {$width > 0 && $height > 0} {
                        dict set free $column,$grid_row [expr {[free_area $column,$grid_row] + $width * double($height)}]
                    }
                }
            }
        }
    }

    # Spares by square, from each cell's centre
    set held [dict create]
    foreach inst $spares {
        set box [$inst getBBox]
        set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $square}]
        set grid_row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $square}]
        dict incr held $column,$grid_row
    }
    set placeable 0
    set empty {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
            if {[free_area $column,$grid_row] < $placeable_share * $square * $square} {
                continue
            }
            incr placeable
            if {![dict exists $held $column,$grid_row]} {
                set x1 [expr {$column * $square_um}]
                set y1 [expr {$grid_row * $square_um}]
                lappend empty "square $column,$grid_row (x [format %.0f $x1]-[format %.0f [expr {$x1 + $square_um}]],\
     y [format %.0f $y1]-[format %.0f [expr {$y1 + $square_um}]] um from the core origin)"
            }
        }
    }
    if {$placeable == 0} {
        error "no placeable square found"
    }

    set share [expr {$spare_area / $cell_area}]
    set ok [expr {$share >= $target_share && [llength $empty] == 0 && [llength $missing_kinds] == 0 &&
                  [llength $unplaced] == 0 && $core_spare_flops >= 1 && $ring_spare_flops >= 2}]
    set message "[llength $spares] spares of [format %.1f $spare_area] um2, [format %.2f [expr {100 * $share}]]% of\
     [format %.1f $cell_area] um2 of cells (at least [expr {round(100 * $target_share)}]%),\
     [expr {$placeable - [llength $empty]}] of $placeable placeable squares hold a spare,\
     spare flops on core_clk $core_spare_flops and on ring_clk $ring_spare_flops"
    if {[llength $missing_kinds] > 0} {
        append message ", kinds missing {$missing_kinds}"
    }
    if {[llength $unplaced] > 0} {
        append message ", [llength $unplaced] unplaced {[join [lrange $unplaced 0 4] " "]}"
    }
    if {[llength $empty] > 0} {
        append message ", no spare in [join $empty ", "]"
    }
    verdict spares $ok $message
    finish spares
} on error {message} {
    puts "FAIL spares: $message"
    exit 1
}
