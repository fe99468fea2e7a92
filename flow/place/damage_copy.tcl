# Damaged copy of the placed database, for the floorplan check's negative test

source flow/config.tcl

set source_db $build_dir/5_place.odb
if {![file exists $source_db]} {
    error "missing database $source_db"
}
read_db $source_db
set block [ord::get_db_block]

# One window bank moved 3 um into its channel and off the M4 track
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 3000}] [expr {$y + 10}]
        $inst setPlacementStatus LOCKED
        set moved [$inst getName]
        break
    }
}
if {$moved eq ""} {
    error "no window bank to move"
}

# The command valid pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name cmd_valid -layer M5 -location [list 20.0 [expr {[$die yMax] / 1000.0}]] \
    -pin_size {0.024 0.084} -force_to_die_boundary

puts "moved $moved and cmd_valid"
write_db $build_dir/5_place_damaged.odb
