# Spare clusters on a 25 um grid, then scan chains stitched by placement

source flow/config.tcl
source flow/place/scan_rules.tcl
open_checkpoint $build_dir/5_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cell area before the spares
proc cell_area {} {
    global block dbu
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    return $area
}
set placed_area [cell_area]

# Free row segments: rows minus macros with their halos and minus placement
# blockages. Soft blockages count as taken, since they mark gaps where a
# spare would have no routing.
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lassign {0 0 0 0} left bottom right top
    if {$halo ne "NULL"} {
        lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
    }
    lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set cuts {}
    foreach obstacle $obstacles {
        lassign $obstacle ox1 oy1 ox2 oy2
        if {$oy1 < $y2 && $y1 < $oy2} {
            lappend cuts [list $ox1 $ox2]
        }
    }
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx1 cx2
        if {$cx1 > $x && $x < [$box xMax]} {
            lappend segments [list $x [expr {min($cx1, [$box xMax])}] $y1 $y2]
        }
        set x [expr {max($x, $cx2)}]
    }
    if {$x < [$box xMax]} {
        lappend segments [list $x [$box xMax] $y1 $y2]
    }
}

# Squares on a 25 um grid from the core origin. A square counts as placeable
# when at least 5% of it (31 um2) is free rows, enough for a cluster, so the
# table banks' channel gets spares of its own while the slivers at the core
# edge and squares filled by a macro need none.
set square [expr {round(25.0 * $dbu)}]
set placeable_share 0.05
set columns [expr {([$core dx] + $square - 1) / $square}]
set rows [expr {([$core dy] + $square - 1) / $square}]
set squares {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set sx1 [expr {[$core xMin] + $column * $square}]
        set sy1 [expr {[$core yMin] + $row * $square}]
        set sx2 [expr {min($sx1 + $square, [$core xMax])}]
        set sy2 [expr {min($sy1 + $square, [$core yMax])}]
        set centre_x [expr {($sx1 + $sx2) / 2}]
        set centre_y [expr {($sy1 + $sy2) / 2}]
        set free 0.0
        set best {}
        foreach segment $segments {
            lassign $segment x1 x2 y1 y2
            set x1 [expr {max($x1, $sx1)}]
            set x2 [expr {min($x2, $sx2)}]
            set height [expr {min($y2, $sy2) - max($y1, $sy1)}]
            if {$x2 <= $x1 || $height <= 0} {
                continue
            }
            set free [expr {$free + ($x2 - $x1) * double($height)}]
            if {$y1 < $sy1 || $y2 > $sy2} {
                continue
            }
            # Nearest free point to the centre, 3 um inside a segment of at
            # least 6 um so that the cluster need not spread far
            set inset [expr {min(3 * $dbu, ($x2 - $x1) / 2)}]
            set x [expr {max($x1 + $inset, min($x2 - $inset, $centre_x))}]
            set distance [expr {abs($x - $centre_x) + abs($y1 - $centre_y)}]
            if {$x2 - $x1 < 6 * $dbu} {
                set distance [expr {$distance + 1000 * $dbu}]
            }
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y1]
            }
        }
        if {$free >= $placeable_share * $square * $square} {
            lappend squares [list $column $row [lindex $best 1] [lindex $best 2] \
                [expr {$free / ($dbu * $dbu)}] $sx1 $sy1 $sx2 $sy2]
        }
    }
}
if {[llength $squares] == 0} {
    error "no placeable square found"
}

# One set of spares, at the logic's own threshold, as pairs of master and count. A cluster holds
# three or four sets, so that the spares come to the specification's 2% of
# the cell area even after the tree and the repairs that are still to come,
# which have added up to a quarter of the area in earlier runs.
set cluster_set {
    SDFHx1 1
    NAND2x1 1
    NOR2x1 1
    INVx2 1
    AND2x2 1
    OR2x2 1
    AOI21x1 1
    AOI22x1 1
    OAI21x1 1
    OAI22x1 1
    XOR2x2 1
    BUFx2 1
    BUFx4 1
}
# Spares take the primary threshold that the logic takes before the
# placement repair. With RVT spares, Revision B's tie key missed setup at SS
# by 37 ps before routing (run eco-b-2), an RVT spare flop being the
# slowest stage of its path.
set spare_vt $primary_vt
set growth_allowance 1.25
set ring_flop_count 4
# The spares' ties stay RVT, apart from the logic's LVT ties, which the
# one-tie-a-load repair below splits
set spare_tie_vt R
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_tie_vt]
set tie_fanout 16
set scan_enable_fanout 32
set set_area 0.0
foreach {cell count} $cluster_set {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
        error "missing spare master ${cell}_ASAP7_75t_$spare_vt"
    }
    set set_area [expr {$set_area + $count * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
if {$tie_master eq "NULL"} {
    error "missing tie master TIELOx1_ASAP7_75t_$spare_tie_vt"
}
set target_area [expr {$spare_fraction * $growth_allowance * $placed_area / (1.0 - $spare_fraction)}]
set total_sets [expr {max([llength $squares], int(ceil($target_area / $set_area)))}]

# Scan flops with their scan enable nets, for the spare flops' SE
set scan_enable_loads [dict create]
set scan_sites {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        error "scan flop [$inst getName] has no scan enable"
    }
    lassign [$inst getLocation] x y
    lappend scan_sites [list $x $y $net [$net getName]]
    dict set scan_enable_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
}

# The nearest scan enable net with room under the fanout limit, or the
# nearest of all when every one is full
proc nearest_scan_enable {x y} {
    global scan_sites scan_enable_loads scan_enable_fanout
    set best {}
    set nearest {}
    foreach site $scan_sites {
        lassign $site sx sy net name
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net $name]
        }
        if {[dict get $scan_enable_loads $name] >= $scan_enable_fanout} {
            continue
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $name]
        }
    }
    if {$best eq ""} {
        set best $nearest
    }
    dict incr scan_enable_loads [lindex $best 2]
    return [lindex $best 1]
}

# Creates one cluster near (x, y): gates stacked on four rows around the
# point, inputs tied low, flops on the clock net and a nearby scan enable.
# Detailed placement legalizes them afterwards.
proc place_cluster {prefix x y cells clock_net} {
    global db block dbu spare_vt tie_master tie_fanout tie_cells
    set created {}
    set ties 0
    set tie_net NULL
    set tie_loads $tie_fanout
    set offsets {0 0 0 0}
    set index 0
    foreach {cell count} $cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$k]
            set lane [expr {$index % 4}]
            set lane_x [lindex $offsets $lane]
            $inst setLocation [expr {$x + $lane_x}] [expr {$y + ($lane - 1) * round(0.27 * $dbu)}]
            $inst setPlacementStatus PLACED
            lset offsets $lane [expr {$lane_x + [$master getWidth]}]
            incr index
            set flop [string match SDFH* $cell]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$flop && $pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$flop && $pin eq "SE"} {
                    $iterm connect [nearest_scan_enable $x $y]
                } elseif {$flop && $pin eq "SI"} {
                    continue
                } else {
                    if {$tie_loads >= $tie_fanout} {
                        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
                        set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
                        [$tie findITerm L] connect $tie_net
                        $tie setLocation [expr {$x - [$tie_master getWidth] * ($ties + 1)}] $y
                        $tie setPlacementStatus PLACED
                        lappend tie_cells $tie $tie_net
                        incr ties
                        set tie_loads 0
                    }
                    $iterm connect $tie_net
                    incr tie_loads
                }
            }
            lappend created $inst
        }
    }
    return $created
}

# Scan flops reached from a clock port through buffers and clock gates
proc clock_flops {port} {
    global block
    set flops {}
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
            if {[is_flop $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
                    lappend flops $inst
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
    return $flops
}
# Core clusters
set tie_cells {}
set core_clock [[$block findBTerm core_clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]
if {$core_clock eq "NULL" || $ring_clock eq "NULL"} {
    error "a clock port has no net"
}
set spares {}
set clusters [llength $squares]
for {set index 0} {$index < $clusters} {incr index} {
    lassign [lindex $squares $index] column row x y
    set sets [expr {($total_sets * ($index + 1)) / $clusters - ($total_sets * $index) / $clusters}]
    set cells {}
    foreach {cell count} $cluster_set {
        lappend cells $cell [expr {$count * $sets}]
    }
    lappend spares {*}[place_cluster spare_${column}_$row $x $y $cells $core_clock]
}

# Ring flops beside the ring node, at the centroid of the ring_clk flops
set ring_x 0
set ring_y 0
set ring_existing [clock_flops ring_clk]
foreach inst $ring_existing {
    lassign [$inst getLocation] x y
    incr ring_x $x
    incr ring_y $y
}
set ring_x [expr {$ring_x / [llength $ring_existing]}]
set ring_y [expr {$ring_y / [llength $ring_existing]}]
lappend spares {*}[place_cluster spare_ring $ring_x $ring_y [list SDFHx1 $ring_flop_count] $ring_clock]

# Legalize around the existing cells
detailed_placement

# Scan flops by clock, spares included. Each must be on exactly one clock.
set core_flops [clock_flops core_clk]
set ring_flops [clock_flops ring_clk]
set clock_of [dict create]
foreach inst $core_flops {
    dict set clock_of [$inst getName] core_clk
}
foreach inst $ring_flops {
    if {[dict exists $clock_of [$inst getName]]} {
        error "scan flop [$inst getName] is on both clocks"
    }
    dict set clock_of [$inst getName] ring_clk
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
        error "scan flop [$inst getName] is on neither clock"
    }
}

# Serpentine through {inst x y} items: bands of the given height from north
# to south (or south to north), alternating east and west within each band
proc serpentine {items band southward} {
    set ys [lmap item $items {lindex $item 2}]
    set top [tcl::mathfunc::max {*}$ys]
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {($top - [lindex $item 2]) / $band}] $item
    }
    set order {}
    set keys [lsort -integer [dict keys $bands]]
    if {!$southward} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set sorted [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $order
}

# One chain from a strip of flops: south along its west half and back north
# along its east half, so both ends lie near the scan ports on the north
# edge. The band height minimizes the serpentine length for the strip's
# flop density.
proc strip_order {insts} {
    set items [lsort -integer -index 1 [lmap inst $insts {concat [list $inst] [$inst getLocation]}]]
    set half [expr {[llength $items] / 2}]
    set order {}
    foreach part [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]] southward {1 0} {
        if {[llength $part] == 0} {
            continue
        }
        set xs [lmap item $part {lindex $item 1}]
        set ys [lmap item $part {lindex $item 2}]
        set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set band [expr {max(270, round(sqrt(3.0 * $width * $height / [llength $part])))}]
        lappend order {*}[lmap item [serpentine $part $band $southward] {lindex $item 0}]
    }
    # No chain may end on a synchronizer's first stage, so the last flop
    # that is none moves to the end
    if {[is_synchronizer [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![is_synchronizer [lindex $order $index]]} {
                break
            }
        }
        if {$index < 0} {
            error "every flop of a chain is a synchronizer stage"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    return $order
}

# Core chains from 15 strips of equal flop count, west to east, matched to
# the scan ports, which are numbered west to east too
set core_chains 15
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 0]}]]
set chains {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set next [expr {([llength $by_x] * ($chain + 1)) / $core_chains}]
    lappend chains [strip_order [lmap item [lrange $by_x $first [expr {$next - 1}]] {lindex $item 0}]]
    set first $next
}
lappend chains [strip_order $ring_flops]

proc port_centre {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a net left without loads, with the buffer or tie that drove it
proc drop_if_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend driver [$iterm getInst]
    }
    foreach inst $driver {
        if {[regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
            set input {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            if {$input ne ""} {
                drop_if_unloaded $input
            }
        }
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Stitch: scan_in, SI, QN, SI, ... QN, scan_out. The unstitched scan inputs
# hang on a dont_touch tie net, which is released first.
set scan_tie [$block findNet scan_si_low]
if {$scan_tie ne "NULL"} {
    $scan_tie setDoNotTouch 0
}

set link_buffer_length [expr {10 * $dbu}]
set link_buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
if {$link_buffer_master eq "NULL"} {
    error "missing link buffer BUFx2_ASAP7_75t_$primary_vt"
}
set link_buffers 0

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "missing scan port of chain $chain"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    set flops [lindex $chains $chain]
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set flop [lindex $flops $index]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        lassign [$flop getLocation] x y
        if {$index + 1 < [llength $flops]} {
            set next [[lindex $flops [expr {$index + 1}]] getLocation]
        } else {
            set next [port_centre "scan_out\[$chain\]"]
        }
        # A long link would load the flop's functional output with its wire,
        # so it starts with a buffer beside the flop
        if {abs([lindex $next 0] - $x) + abs([lindex $next 1] - $y) > $link_buffer_length} {
            set buffer [odb::dbInst_create $block $link_buffer_master scan_buffer_${chain}_$index]
            set buffered [odb::dbNet_create $block scan_link_${chain}_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $buffered
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $buffered
            incr link_buffers
        }
    }
    set tied [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    drop_if_unloaded $tied
}
if {$scan_tie ne "NULL"} {
    if {[llength [$scan_tie getITerms]] > 1} {
        error "scan_si_low still has [expr {[llength [$scan_tie getITerms]] - 1}] loads after stitching"
    }
    drop_if_unloaded $scan_tie
}

# Ties, one a load
# Synthesis leaves one tie cell of each kind, and the high one drove every
# macro's write mask and five set pins across the die. Each load gets its
# own tie beside it. The spares' RVT ties stay as they are.
set ties_before [llength [$block getInsts]]
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_$primary_vt/H
repair_tie_fanout -separation 0.5 $tie_low_master/$tie_low_port
set tie_count [expr {[llength [$block getInsts]] - $ties_before}]

# Port buffers
# Every port that switches gets a buffer at its pin, scan ports included,
# which is why this waits for the stitching. The clocks' roots come with
# the tree.
set buffers_before [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$primary_vt
set port_buffers [expr {[llength [$block getInsts]] - $buffers_before}]

# Legalize the link, tie and port buffers, then supplies
detailed_placement
connect_supplies
check_placement -verbose -report_file_name $report_dir/check_placement_dft.txt

# Gates and ties stay as they are through repair, so that an ECO finds
# them. This comes after the supplies, which global_connect leaves off a
# dont_touch cell. The flops stay free, since a dont_touch flop would stop
# the tree builder from taking it as a leaf.
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach item $tie_cells {
    $item setDoNotTouch 1
}

# Spares in each square after legalization
set empty {}
foreach entry $squares {
    lassign $entry column row x y free sx1 sy1 sx2 sy2
    set found 0
    foreach inst $spares {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx >= $sx1 && $cx < $sx2 && $cy >= $sy1 && $cy < $sy2} {
            incr found
        }
    }
    if {$found == 0} {
        lappend empty "$column,$row"
    }
}

# Timing after the spares moved their neighbours. Scan links get their
# hold buffers with the tree.
estimate_parasitics -placement
set wns [worst_slack -corner ss -max]
set tns [total_negative_slack -corner ss -max]
set hold_wns [worst_slack -corner ff -min]

# Reports
set spare_area 0.0
set counts [dict create]
foreach inst $spares {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set final_area [cell_area]
set report [open $report_dir/dft.txt w]
puts $report "cell area before spares, um2: [format %.1f $placed_area]"
puts $report "spare target, um2: [format %.1f $target_area] ([expr {100 * $spare_fraction}]% of the cell area grown by $growth_allowance)"
puts $report "spare area, um2: [format %.1f $spare_area]"
puts $report "spare share of the cell area: [format %.2f [expr {100 * $spare_area / $final_area}]]% of [format %.1f $final_area] um2"
puts $report "placeable 25 um squares: [llength $squares] of [expr {$columns * $rows}], one cluster each"
puts $report "spare sets: $total_sets of [format %.3f $set_area] um2, [expr {$total_sets / $clusters}] or [expr {($total_sets + $clusters - 1) / $clusters}] a cluster"
puts $report "placeable squares without a spare after legalization: [llength $empty] {[join $empty " "]}"
puts $report "ring spare flops: $ring_flop_count"
puts $report "tie cells added, one a load: $tie_count"
puts $report "port buffers: $port_buffers"
puts $report "scan links over [expr {$link_buffer_length / $dbu}] um, buffered at their flop: $link_buffers"
puts $report ""
puts $report "spares by master:"
foreach name [lsort [dict keys $counts]] {
    puts $report [format "  %-24s %5d" $name [dict get $counts $name]]
}
puts $report ""
puts $report "timing with placement parasitics, setup at SS: wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"
puts $report "hold at FF before any hold repair: worst [format %.1f $hold_wns] ps"
puts $report ""
puts $report "chain wire is the Manhattan distance from scan_in through each flop to scan_out"
puts $report "chain  clock     flops  wire_um  first flop -> last flop"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
    set points [list [port_centre "scan_in\[$chain\]"]]
    foreach flop [lindex $chains $chain] {
        lappend points [$flop getLocation]
    }
    lappend points [port_centre "scan_out\[$chain\]"]
    set wire 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    puts $report [format "%5d  %-8s %6d %8.0f  %s -> %s" $chain $clock [llength [lindex $chains $chain]] \
        [expr {$wire / double($dbu)}] [[lindex $chains $chain 0] getName] [[lindex $chains $chain end] getName]]
}
close $report

# Chain order for the shift simulation, one flop a line from scan_in on
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
    puts $report "chain $chain $clock [llength [lindex $chains $chain]]"
    foreach flop [lindex $chains $chain] {
        puts $report "  [$flop getName]"
    }
}
close $report

if {[llength $empty] > 0} {
    error "placeable squares without a spare after legalization: $empty"
}

write_db $build_dir/6_dft.odb
