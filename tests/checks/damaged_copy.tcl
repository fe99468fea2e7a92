# Shared by the damage scripts: read the placed database, write the damaged copy

source flow/config.tcl

if {![info exists ::env(NEGATIVE_DB)]} {
    error "NEGATIVE_DB names no output database"
}
set source_db $build_dir/5_place.odb
if {![file exists $source_db]} {
    error "missing database $source_db"
}
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# Moves a fixed instance by dx and dy DBU and fixes it again
proc shift_instance {inst dx dy} {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
}

proc write_damaged {} {
    file mkdir [file dirname $::env(NEGATIVE_DB)]
    write_db $::env(NEGATIVE_DB)
}
