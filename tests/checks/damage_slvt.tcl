# LVT and RVT cells swapped for their SLVT twins until SLVT holds 30% of the cells

foreach name {SOURCE_DB NEGATIVE_DB} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
if {![file exists $::env(SOURCE_DB)]} {
    error "missing database $::env(SOURCE_DB)"
}
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] - base flavour] &&
        [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        if {$flavour eq "SL"} {
            incr slvt
        } else {
            lappend cells [list $inst $base]
        }
    }
}
set total [expr {$slvt + [llength $cells]}]

set target [expr {int(ceil(0.30 * $total))}]
foreach item $cells {
    if {$slvt >= $target} {
        break
    }
    lassign $item inst base
    set twin [$db findMaster ${base}SL]
    if {$twin eq "NULL"} {
        continue
    }
    if {![$inst swapMaster $twin]} {
        error "swapMaster refused [$inst getName] to ${base}SL"
    }
    incr slvt
}
if {$slvt < $target} {
    error "only $slvt of $total cells could be made SLVT"
}
puts "SLVT cells: $slvt of $total"

file mkdir [file dirname $::env(NEGATIVE_DB)]
write_db $::env(NEGATIVE_DB)
