# Floorplan: the held outline, macros by the data flow, pins, taps

source flow/config.tcl
source flow/place/scan_rules.tcl
source flow/place/regions.tcl

read_flow_lefs
if {![file exists $netlist]} {
    error "missing netlist $netlist"
}
read_verilog $netlist
link_design $design_name

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer $inst]} {
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan twin $twin is not in the libraries"
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != 20} {
    error "expected 20 macros, found [llength $macros]"
}

# Core at the held outline (flow/config.tcl), which must lie on whole row
# pairs and site pairs. The outline that the planned utilization and aspect
# ratio would give for this netlist is reported beside it.
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area * (1.0 + $spare_fraction) + $macro_area) / $core_utilization}]
set planned_height [expr {round(sqrt($core_target / $aspect_ratio) / (2 * $row_height)) * 2 * $row_height}]
set planned_width [expr {round($core_target / $planned_height / (2 * $site_width)) * 2 * $site_width}]
lassign $core_outline core_width core_height
foreach {size pitch} [list $core_width [expr {2 * $site_width}] $core_height [expr {2 * $row_height}]] {
    set steps [expr {$size / $pitch}]
    if {abs($steps - round($steps)) > 1e-6} {
        error "core outline $core_outline is not on whole row pairs and site pairs"
    }
}

# The margin is a whole number of rows and of 0.108 um M1 periods
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Bands along x, scaled from the plan's 197 um
set scale [expr {$core_width / $plan_width}]
proc band_x {plan_x} {
    global core_left scale
    return [expr {$core_left + $plan_x * $scale}]
}
foreach {name left right} $region_bands {
    set band_left($name) $left
    set band_right($name) $right
}

# Macro queries by master, numbered by the last index in the instance path
proc macros_of {master_name} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set indices [regexp -all -inline {[0-9]+} [string map {\\ {}} [$inst getName]]]
        if {[llength $indices] == 0} {
            error "macro [$inst getName] has no bank number in its name"
        }
        lappend found [list [lindex $indices end] $inst]
    }
    set found [lsort -integer -index 0 $found]
    set numbers {}
    foreach item $found {
        lappend numbers [lindex $item 0]
    }
    set expected {}
    for {set i 0} {$i < [llength $found]} {incr i} {
        lappend expected $i
    }
    if {$numbers ne $expected} {
        error "$master_name banks are numbered {$numbers}, expected {$expected}"
    }
    set insts {}
    foreach item $found {
        lappend insts [lindex $item 1]
    }
    return $insts
}

set window_banks [macros_of fakeregfile_64x64]
set source_banks [macros_of fakeregfile_32x46]
set table_banks [macros_of fakeram_256x64]
if {[llength $window_banks] != 12 || [llength $source_banks] != 4 || [llength $table_banks] != 4} {
    error "macro counts differ from the plan: [llength $window_banks] window, [llength $source_banks] source, [llength $table_banks] table"
}

# Every macro gets the same keep-out, cut out of the rows by tapcell as well
set halo 1.08
# The macros' pins sit on the 48 nm M4 pitch. The origin is rounded down to it
# here, because place_macro rounds to the nearest track and can push a bank
# that is flush with the north edge past the core.
proc place_bank {inst x y orientation} {
    global halo dbu
    set y_nm [expr {round($y * 1000)}]
    set y [expr {($y_nm - $y_nm % 48) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set width [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $width $width $width $width
}

proc master_size {inst} {
    global dbu
    set master [$inst getMaster]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Window array: six ping/pong pairs, three rows of two, flush with the north edge.
# A pair faces its pins into a shared channel, the ping bank mirrored on the west.
lassign [master_size [lindex $window_banks 0]] window_width window_height
set array_left [band_x $band_left(window)]
set array_right [band_x $band_right(window)]
set pair_channel [expr {($array_right - $array_left - 4 * $window_width) / 2}]
if {$pair_channel < 6.0} {
    error "window pair channel is only $pair_channel um"
}
set row_gap 4.32
for {set pair 0} {$pair < 6} {incr pair} {
    set row [expr {$pair / 2}]
    set column [expr {$pair % 2}]
    set x [expr {$array_left + $column * (2 * $window_width + $pair_channel)}]
    set y [expr {$core_top - $window_height - $row * ($window_height + $row_gap)}]
    place_bank [lindex $window_banks $pair] $x $y MY
    place_bank [lindex $window_banks [expr {$pair + 6}]] [expr {$x + $window_width + $pair_channel}] $y R0
}
set array_bottom [expr {$core_top - 3 * $window_height - 2 * $row_gap}]

# Table banks: two columns of two filling the east band, pins into a central channel
lassign [master_size [lindex $table_banks 0]] table_width table_height
set table_left [band_x $band_left(table)]
set table_channel [expr {$core_right - $table_left - 2 * $table_width}]
if {$table_channel < 7.0} {
    error "table channel is only $table_channel um"
}
set table_gap 4.32
set table_free [expr {$core_height - 2 * $table_height - $table_gap}]
set table_bottom [expr {$core_bottom + 0.4 * $table_free}]
set table_top [expr {$table_bottom + 2 * $table_height + $table_gap}]
for {set bank 0} {$bank < 4} {incr bank} {
    set y [expr {$table_top - ($bank / 2 + 1) * $table_height - ($bank / 2) * $table_gap}]
    if {$bank % 2 == 0} {
        place_bank [lindex $table_banks $bank] $table_left $y MY
    } else {
        place_bank [lindex $table_banks $bank] [expr {$core_right - $table_width}] $y R0
    }
}

# Source banks: a column on the east side of the SATD band, backed onto the
# table banks and facing west to the SATD logic
lassign [master_size [lindex $source_banks 0]] source_width source_height
set source_left [expr {$table_left - $source_width}]
set source_bottom [expr {($table_bottom + $table_top) / 2 - 2 * $source_height}]
for {set bank 0} {$bank < 4} {incr bank} {
    set y [expr {$source_bottom + (3 - $bank) * $source_height}]
    place_bank [lindex $source_banks $bank] $source_left $y R0
}
if {$source_left < [band_x $band_left(satd)] + 20.0} {
    error "the source banks leave the SATD band only [expr {$source_left - [band_x $band_left(satd)]}] um"
}

# Soft blockages over the narrow gaps between macro rows. They are drawn
# from the placed outlines, because place_bank has moved each bank down to
# the M4 pitch and a gap taken from the planned y would cut into a bank.
proc outline {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
proc soft_blockage_between {lower upper x1 x2} {
    global block
    set y1 [lindex [outline $lower] 3]
    set y2 [lindex [outline $upper] 1]
    if {$y2 <= $y1} {
        error "macro rows meet, no gap between y $y1 and $y2 DBU"
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}
proc window_row {row} {
    global window_banks
    set pair [expr {2 * $row}]
    return [lmap index [list $pair [expr {$pair + 1}] [expr {$pair + 6}] [expr {$pair + 7}]] {lindex $window_banks $index}]
}
lassign [outline $window_banks] array_x1 - array_x2 -
for {set row 1} {$row < 3} {incr row} {
    soft_blockage_between [window_row $row] [window_row [expr {$row - 1}]] $array_x1 $array_x2
}
lassign [outline $table_banks] table_x1
soft_blockage_between [lrange $table_banks 2 3] [lrange $table_banks 0 1] $table_x1 [expr {round($core_right * $dbu)}]

# Pins: data in on the west, results out on the east, clocks at the south-west corner.
# Each group is spread evenly over its span in bit order, and place_pin snaps it to a track.
proc spread_ports {patterns edge low high} {
    global die_width die_height
    set names {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {[llength $found] == 0} {
            error "no port matches $pattern"
        }
        foreach port $found {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary $names]
    set step [expr {($high - $low) / double([llength $names])}]
    if {$step < 0.096} {
        error "[llength $names] pins do not fit on the $edge edge between $low and $high um"
    }
    set position [expr {$low + $step / 2}]
    foreach name $names {
        switch $edge {
            west {set layer M4; set size {0.084 0.024}; set location [list 0 $position]}
            east {set layer M4; set size {0.084 0.024}; set location [list $die_width $position]}
            south {set layer M5; set size {0.024 0.084}; set location [list $position 0]}
            north {set layer M5; set size {0.024 0.084}; set location [list $position $die_height]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

spread_ports {core_clk core_rst_n ring_clk ring_rst_n} south 2.0 4.0
spread_ports {ring_in_* ring_out_*} south 5.0 [expr {$margin + 30.0}]
spread_ports {src_*} west [expr {$margin + 6.0}] [expr {$margin + 0.32 * $core_height}]
spread_ports {cmd_*} west [expr {$margin + 0.32 * $core_height}] [expr {$margin + 0.58 * $core_height}]
spread_ports {win_*} west [expr {$margin + 0.58 * $core_height}] [expr {$core_top - 1.0}]
spread_ports {cost_*} east $table_top [expr {$core_top - 1.0}]
spread_ports {res_*} east [expr {$core_bottom + 1.0}] $table_bottom
spread_ports {scan_*} north [expr {$core_left + 2.0}] [expr {$core_right - 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend unplaced [$bterm getName]
        }
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

# Taps: the kit's tap cell every 25 um, which also caps the row ends
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo
connect_supplies

# Band densities of the plan: the free row area left by macros, halos and
# taps, and the cell area of the units planned in each band, scan flops counted
set square [expr {double($dbu) * $dbu}]
set boxes [region_boxes $block]
foreach name [dict keys $boxes] {
    set band_free($name) 0.0
    set band_planned($name) 0.0
}
foreach row [$block getRows] {
    set rect [$row getBBox]
    dict for {name box} $boxes {
        set area [overlap_area $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        set band_free($name) [expr {$band_free($name) + $area / $square}]
    }
}
set unplanned 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![is_synchronizer $inst]} {
        set master [$db findMaster $twin]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
        set unplanned [expr {$unplanned + $area}]
    } else {
        set region [lindex $unit 0]
        set band_planned($region) [expr {$band_planned($region) + $area}]
    }
}

# Reports
set report [open $report_dir/floorplan.txt w]
puts $report "netlist cell area, scan flops counted, um2: [format %.1f $cell_area]"
puts $report "spares at [expr {100 * $spare_fraction}]%, um2: [format %.1f [expr {$cell_area * $spare_fraction}]]"
puts $report "macro area, um2: [format %.1f $macro_area]"
puts $report "core, um: [format %.3f $core_width] x [format %.3f $core_height] (held outline)"
puts $report "core that [expr {round(100 * $core_utilization)}]% would give for this netlist, um: [format %.3f $planned_width] x [format %.3f $planned_height]"
puts $report "die, um: [format %.3f $die_width] x [format %.3f $die_height]"
puts $report "utilization: [format %.2f [expr {100 * ($cell_area * (1.0 + $spare_fraction) + $macro_area) / ($core_width * $core_height)}]]%"
puts $report "aspect ratio: [format %.4f [expr {$core_width / $core_height}]]"
puts $report "window pair channel, um: [format %.2f $pair_channel]"
puts $report "table channel, um: [format %.2f $table_channel]"
puts $report ""
puts $report "Bands on the plan's $plan_width um, scaled by [format %.5f $scale] to the core. The planned cells"
puts $report "of a band must fit in [expr {round(100 * $region_density_limit)}]% of its free row area, so the band needs"
puts $report "at least planned / [format %.2f $region_density_limit] of free area. Cells without a unit: [format %.1f $unplanned] um2."
puts $report [format "%-8s %9s %15s %10s %11s %8s %10s" band plan_x core_x_um free_um2 planned_um2 planned needed_um2]
foreach {name left right} $region_bands {
    set box [dict get $boxes $name]
    puts $report [format "%-8s %9s %15s %10.1f %11.1f %7.1f%% %10.1f" $name $left-$right \
        [format %.1f-%.1f [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 2] / double($dbu)}]] \
        $band_free($name) $band_planned($name) [expr {100 * $band_planned($name) / $band_free($name)}] \
        [expr {$band_planned($name) / $region_density_limit}]]
}
puts $report ""
puts $report [format "%-50s %-18s %10s %10s %s" instance master x y orientation]
foreach inst [concat $window_banks $source_banks $table_banks] {
    set box [$inst getBBox]
    puts $report [format "%-50s %-18s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
close $report

write_db $build_dir/1_floorplan.odb
