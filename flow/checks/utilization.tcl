# Starting utilization with spares, and the core's aspect ratio

source flow/checks/common.tcl

set target_utilization 0.52
set target_spares 0.02
set target_aspect 1.5

# The floorplan rounds the core height to whole row pairs and the width,
# computed from that height, to pairs of sites. The area then lands within
# one site times the height of its target, 0.054 um x 148 um = 8 um2 of
# 32,700 um2, or 0.013 points. The target is given in whole percent, so
# 51.5% to 52.5% meets it, which leaves nearly half a point for spares
# beyond the planned 2%.
set utilization_tolerance 0.005

set scan_db $build_dir/2_scan.odb
set place_db $build_dir/5_place.odb
set spare_db $build_dir/6_dft.odb
foreach {variable name} {scan_db CHECK_SCAN_DB place_db CHECK_PLACE_DB spare_db CHECK_SPARE_DB} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
    }
}

proc physical_only {master} {
    set type [$master getType]
    return [expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

proc open_database {path} {
    if {![file exists $path]} {
        error "missing database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "no design in $path"
    }
    return $db
}

# Standard cells and macros in um2, spares being the cells named spare_*
proc areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![physical_only $master]} {
            set cells [expr {$cells + $area}]
            if {[string match spare_* [$inst getName]]} {
                set spares [expr {$spares + $area}]
            }
        }
    }
    return [list $cells $macros $spares]
}

# The aspect ratio may miss 1.5 by the rounding alone: half a row pair in
# height moves it twice as far as the height's own error, and half a site
# pair in width as far as the width's.
proc judge {block scan_area spare_area macro_area source} {
    global target_utilization utilization_tolerance target_aspect
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    set rows [$block getRows]
    if {[llength $rows] == 0} {
        error "the database has no rows"
    }
    set site [[lindex $rows 0] getSite]
    set row_height [expr {[$site getHeight] / double($dbu)}]
    set site_width [expr {[$site getWidth] / double($dbu)}]

    set utilization [expr {($scan_area + $spare_area + $macro_area) / ($width * $height)}]
    set aspect [expr {$width / $height}]
    set aspect_tolerance [expr {2 * $row_height / $height + $site_width / $width}]
    set ok [expr {abs($utilization - $target_utilization) <= $utilization_tolerance &&
                  abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}]
    set figures [format "%.2f%% with spares, target %.0f%% +/- %.1f (scan netlist %.1f um2, spares %.1f um2 = %.2f%%, macros %.1f um2, core %.3f x %.3f um); aspect %.4f east-west, target %.1f +/- %.2f%% from the rounding; %s" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] \
        $scan_area $spare_area [expr {100 * $spare_area / $scan_area}] $macro_area $width $height \
        $aspect $target_aspect [expr {100 * $aspect_tolerance}] $source]
    return [list $ok $figures]
}

if {[catch {
    set db [open_database $scan_db]
    lassign [areas [[$db getChip] getBlock]] scan_area
    odb::dbDatabase_destroy $db
    if {$scan_area <= 0} {
        error "no standard cell in $scan_db"
    }

    # Until the spare stage has run, the placed database with the planned
    # spares gives an estimate, which is noted and never passes
    if {[file exists $spare_db]} {
        set db [open_database $spare_db]
        set block [[$db getChip] getBlock]
        lassign [areas $block] - macro_area spare_area
        if {$spare_area <= 0} {
            error "no spare cell (spare_*) in $spare_db"
        }
        if {$macro_area <= 0} {
            error "no macro in $spare_db"
        }
        lassign [judge $block $scan_area $spare_area $macro_area $spare_db] ok figures
        verdict utilization $ok $figures
    } else {
        set db [open_database $place_db]
        set block [[$db getChip] getBlock]
        lassign [areas $block] - macro_area
        lassign [judge $block $scan_area [expr {$target_spares * $scan_area}] $macro_area $place_db] - figures
        puts "NOTE utilization: estimate with the planned [expr {round(100 * $target_spares)}]% of spares: $figures"
        verdict utilization 0 "spares not measured, because the spare stage's database $spare_db does not exist"
    }
} message]} {
    verdict utilization 0 "the check did not run: $message"
}
finish utilization
