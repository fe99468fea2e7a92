# Holds the placed design and the flow's settings to the floorplan and scan targets

source flow/config.tcl
source flow/place/regions.tcl

set placed_db $build_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set placed_db $::env(CHECK_DB)
}
set scan_db $build_dir/2_scan.odb
foreach path [list $placed_db $scan_db] {
    if {![file exists $path]} {
        error "missing database $path"
    }
}

set failures 0
proc verdict {item ok message} {
    global failures
    if {$ok} {
        puts "PASS $item: $message"
    } else {
        puts "FAIL $item: $message"
        incr failures
    }
}

# Cell area after the scan swap, from the scan checkpoint in a database of its own
set scan_database [odb::dbDatabase_create]
odb::read_db $scan_database $scan_db
set scan_block [[$scan_database getChip] getBlock]
set dbu [$scan_block getDbUnitsPerMicron]
set square [expr {double($dbu) * $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
odb::dbDatabase_destroy $scan_database

read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Outline
set utilization [expr {100 * ($cell_area * (1.0 + $spare_fraction) + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - 100 * $core_utilization) <= 1.0}] \
    "[format %.2f $utilization]% at the floorplan, target [expr {100 * $core_utilization}]% +/- 1"
set aspect [expr {$core_width / $core_height}]
verdict aspect_ratio [expr {abs($aspect / $aspect_ratio - 1.0) <= 0.01}] \
    "[format %.4f $aspect], target $aspect_ratio +/- 1%"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 20}] "[llength $macros] macros"

set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
if {$m4_grid eq "NULL"} {
    error "no M4 track grid in $placed_db"
}
set m4_tracks [$m4_grid getGridY]
set grid [expr {round([$tech getManufacturingGrid])}]
set bands [region_boxes $block]

proc band_of {box} {
    global bands
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    dict for {name band} $bands {
        if {$center >= [lindex $band 0] && $center < [lindex $band 2]} {
            return $name
        }
    }
    return outside
}

# Pins face west in R0 and east in MY
proc pin_side {inst} {
    switch [$inst getOrient] {
        R0 {return west}
        MY {return east}
        default {return other}
    }
}

# The macro whose pins face this one's across a channel at the same height
proc facing_partner {inst} {
    global macros
    set box [$inst getBBox]
    foreach other $macros {
        if {$other eq $inst || [$other getMaster] ne [$inst getMaster]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] != [$box yMin]} {
            continue
        }
        if {[pin_side $inst] eq "east" && [pin_side $other] eq "west" && [$other_box xMin] > [$box xMax]} {
            return $other
        }
        if {[pin_side $inst] eq "west" && [pin_side $other] eq "east" && [$other_box xMax] < [$box xMin]} {
            return $other
        }
    }
    return ""
}

array set macro_band {fakeregfile_64x64 window fakeregfile_32x46 satd fakeram_256x64 table}
set std_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend std_cells $inst
    }
}

foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]

    verdict "macro $name fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach shape [[$iterm getMTerm] getMPins] {
            foreach pin_box [$shape getGeometry] {
                if {[$pin_box getTechLayer] ne $m4} {
                    continue
                }
                set center [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
                if {[lsearch -integer -sorted $m4_tracks $center] < 0} {
                    incr off_track
                }
            }
        }
    }
    verdict "macro $name grid" [expr {$inside && $on_grid && $off_track == 0}] \
        "inside core $inside, on manufacturing grid $on_grid, signal pins off the M4 tracks $off_track"

    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    verdict "macro $name overlap" [expr {[llength $overlaps] == 0}] "overlaps {$overlaps}"

    # Orientation by region: window and table banks face a partner across a
    # channel, source banks face the SATD logic to their west
    set band [band_of $box]
    set expected $macro_band($master)
    if {$master eq "fakeregfile_32x46"} {
        set oriented [expr {[$inst getOrient] eq "R0"}]
    } else {
        set oriented [expr {[facing_partner $inst] ne ""}]
    }
    verdict "macro $name orientation" [expr {$band eq $expected && $oriented}] \
        "[$inst getOrient] in the $band band, expected the $expected band with pins facing [expr {$master eq "fakeregfile_32x46" ? "west" : "a partner"}]"

    # Keep-out: a halo, and no standard cell inside it
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        verdict "macro $name keep-out" 0 "no halo"
        continue
    }
    set x1 [expr {[$box xMin] - [$halo xMin]}]
    set y1 [expr {[$box yMin] - [$halo yMin]}]
    set x2 [expr {[$box xMax] + [$halo xMax]}]
    set y2 [expr {[$box yMax] + [$halo yMax]}]
    set intruders 0
    foreach cell $std_cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x2 && $x1 < [$cell_box xMax] && [$cell_box yMin] < $y2 && $y1 < [$cell_box yMax]} {
            incr intruders
        }
    }
    set smallest [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) / double($dbu)}]
    verdict "macro $name keep-out" [expr {$smallest >= 1.0 && $intruders == 0}] \
        "halo [format %.2f $smallest] um, cells inside $intruders"
}

# Pins by edge and layer
set edges {
    west  {cmd_* win_* src_*}
    east  {res_* cost_*}
    south {ring_in_* ring_out_* core_clk ring_clk core_rst_n ring_rst_n}
    north {scan_*}
}
set corner_ports {core_clk ring_clk core_rst_n ring_rst_n}
set lowest [[$tech findLayer $min_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $max_signal_layer] getRoutingLevel]
set wrong_edge {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [string map {\\ {}} [$bterm getName]]
    set expected ""
    dict for {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend unplaced $name
        continue
    }
    foreach bpin $bpins {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            lappend unplaced $name
        }
        foreach pin_box [$bpin getBoxes] {
            set level [[$pin_box getTechLayer] getRoutingLevel]
            if {$level < $lowest || $level > $highest} {
                lappend wrong_layer "$name on [[$pin_box getTechLayer] getName]"
            }
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            if {$edge ne $expected} {
                lappend wrong_edge "$name on the $edge edge"
            } elseif {$name in $corner_ports && $x - [$die xMin] > 10 * $dbu} {
                lappend wrong_edge "$name [expr {($x - [$die xMin]) / $dbu}] um from the south-west corner"
            }
        }
    }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "unplaced {$unplaced}"
verdict pin_edges [expr {[llength $wrong_edge] == 0}] "misplaced {[lrange $wrong_edge 0 9]}"
verdict pin_layers [expr {[llength $wrong_layer] == 0}] "outside $min_signal_layer to $max_signal_layer {[lrange $wrong_layer 0 9]}"

# Routing layers of the flow's settings
set routing_ok 1
foreach layer [list $min_signal_layer $max_signal_layer $min_clock_layer $max_clock_layer] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level < [[$tech findLayer M2] getRoutingLevel] || $level > [[$tech findLayer M7] getRoutingLevel]} {
        set routing_ok 0
    }
}
verdict routing_layers $routing_ok "signals $min_signal_layer-$max_signal_layer, clocks $min_clock_layer-$max_clock_layer"

# Power straps on every layer of the grid, and every supply pin on its net
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        verdict "grid $net_name" 0 "no net"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        verdict "grid $net_name $layer" [dict exists $layers $layer] "straps on $layer"
    }
}
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $unconnected] == 0}] "[llength $unconnected] unconnected {[lrange $unconnected 0 4]}"
foreach net_name {VDD VSS} {
    set status [catch {check_power_grid -net $net_name} result]
    verdict "grid $net_name connected" [expr {$status == 0 && $result == 1}] "check_power_grid gave $result"
}

# Region densities before the tree
set densities [region_densities $block]
foreach name [dict keys $bands] {
    set free [dict get $densities $name free]
    set placed [expr {100 * [dict get $densities $name placed] / $free}]
    set planned [expr {100 * [dict get $densities $name planned] / $free}]
    set limit [expr {100 * $region_density_limit}]
    verdict "region $name" [expr {$placed <= $limit && $planned <= $limit}] \
        "placed [format %.1f $placed]%, its units [format %.1f $planned]%, limit $limit%"
}
set share [expr {100 * [dict get $densities named_share]}]
verdict unit_names [expr {$share >= 80.0}] "[format %.1f $share]% of the cell area carries a unit name"

# Scan chains, once stitched
set tie_net [$block findNet scan_si_low]
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] > 1} {
    puts "NOTE chains: scan inputs are still tied low, so chain balance is not judged yet"
} else {
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set count 0
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set visited {}
        while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
            dict set visited [$net getName] 1
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    incr count
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal]} {
                            set next [$out getNet]
                        }
                    }
                }
            }
            if {$next eq "NULL"} {
                foreach iterm [$net getITerms] {
                    set cell [$iterm getInst]
                    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} [[$cell getMaster] getName]]} {
                        foreach out [$cell getITerms] {
                            if {[$out isOutputSignal]} {
                                set next [$out getNet]
                            }
                        }
                    }
                }
            }
            set net $next
        }
        lappend lengths $count
    }
    set core_lengths [lrange $lengths 0 14]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    verdict chain_balance [expr {$shortest > 0 && $longest <= 1.05 * $shortest}] "core chains {$core_lengths}"
    verdict ring_chain [expr {[lindex $lengths 15] > 0}] "chain 15 holds [lindex $lengths 15] flops"
}

if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
