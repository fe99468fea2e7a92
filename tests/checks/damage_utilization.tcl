# A stand-in for the spare stage: 2% of the cell area in spare_* gates, and
# with SHRINK_CORE=1 a core 10% lower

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
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
}

# Spares are left unplaced, since only their area is measured
set spare_master [$db findMaster NAND2x1_ASAP7_75t_R]
if {$spare_master eq "NULL"} {
    error "missing master NAND2x1_ASAP7_75t_R"
}
set spare_area [expr {[$spare_master getWidth] * double([$spare_master getHeight]) / ($dbu * $dbu)}]
set spares [expr {int(ceil(0.02 * $cell_area / $spare_area))}]
for {set index 0} {$index < $spares} {incr index} {
    odb::dbInst_create $block $spare_master spare_negative_$index
}
puts "spares: $spares of [format %.3f $spare_area] um2 against [format %.1f $cell_area] um2 of cells"

if {[info exists ::env(SHRINK_CORE)] && $::env(SHRINK_CORE)} {
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 10}]]
    puts "core lowered by a tenth"
}

file mkdir [file dirname $::env(NEGATIVE_DB)]
write_db $::env(NEGATIVE_DB)
