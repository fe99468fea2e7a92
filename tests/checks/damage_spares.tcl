# A copy of the spare database without the spares of square 3,2 (x 75-100, y 50-75 um)

source flow/config.tcl

foreach name {SOURCE_DB NEGATIVE_DB} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
if {![file exists $::env(SOURCE_DB)]} {
    error "missing database $::env(SOURCE_DB)"
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set x1 [expr {[$core xMin] + 75 * $dbu}]
set y1 [expr {[$core yMin] + 50 * $dbu}]
set x2 [expr {$x1 + 25 * $dbu}]
set y2 [expr {$y1 + 25 * $dbu}]
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        # Tie nets are dont_touch, which stops a disconnect
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no spare in square 3,2 to remove"
}
puts "removed $removed spares"

file mkdir [file dirname $::env(NEGATIVE_DB)]
write_db $::env(NEGATIVE_DB)
