# Floorplan faults: a core 10% lower, a pin on the wrong edge and one on M8, a signal
# strap on M9, a bank turned away from its partner, a cell inside a keep-out, and the
# input band packed full

source tests/checks/damaged_copy.tcl

set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 10}]]

set die [$block getDieArea]
place_pin -pin_name cmd_valid -layer M5 -location [list 60.0 [expr {[$die yMax] / double($dbu)}]] \
    -pin_size {0.024 0.084} -force_to_die_boundary
place_pin -pin_name res_valid -layer M8 -location [list [expr {[$die xMax] / double($dbu)}] 10.0] \
    -pin_size {0.084 0.8} -force_to_die_boundary

set signal [[$block findBTerm cmd_valid] getNet]
set strap [odb::dbSWire_create $signal ROUTED]
odb::dbSBox_create $strap [[[ord::get_db] getTech] findLayer M9] [expr {30 * $dbu}] [expr {30 * $dbu}] \
    [expr {32 * $dbu}] [expr {60 * $dbu}] STRIPE

set pong [find_instance {g_window_bank\[6\].u_bank.u_macro}]
set status [$pong getPlacementStatus]
$pong setPlacementStatus PLACED
$pong setOrient MY
$pong setPlacementStatus $status

# The first standard cell goes half a micron west of window bank 0
set bank [find_instance {g_window_bank\[0\].u_bank.u_macro}]
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        lappend cells $inst
    }
}
set intruder [lindex $cells 0]
$intruder setLocation [expr {[[$bank getBBox] xMin] - $dbu / 2}] [[$bank getBBox] yMin]

# Cells from elsewhere stacked over the input band until it holds 80% of its core area
source flow/place/regions.tcl
set band_right [lindex [dict get [region_boxes $block] input] 2]
set band_area [expr {double($band_right - [$core xMin]) * [$core dy]}]
set added 0.0
set y [$core yMin]
foreach inst [lrange $cells 1 end] {
    if {$added > 0.8 * $band_area} {
        break
    }
    set box [$inst getBBox]
    if {[$box xMin] < $band_right} {
        continue
    }
    $inst setLocation [$core xMin] $y
    set y [expr {$y + [$box getDY]}]
    if {$y > [$core yMax] - [$box getDY]} {
        set y [$core yMin]
    }
    set added [expr {$added + double([$box getDX]) * [$box getDY]}]
}

write_damaged
