# The macro nearest the root buffer clocked from the root buffer's output, ahead of the tree

foreach name {SOURCE_DB NEGATIVE_DB} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set root [$block findInst clkbuf_0_core_clk]
if {$root eq "NULL" || [[$root findITerm Y] getNet] eq "NULL"} {
    error "no root buffer clkbuf_0_core_clk on the tree"
}
set root_net [[$root findITerm Y] getNet]
set root_box [$root getBBox]

set nearest NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$root_box xMin]) + abs([$box yMin] - [$root_box yMin])}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
    }
}
if {$nearest eq "NULL"} {
    error "no macro in the database"
}

set moved 0
foreach pin_name {clk rclk wclk} {
    set pin [$nearest findITerm $pin_name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        puts "[$nearest getName]/$pin_name from [[$pin getNet] getName] to [$root_net getName]"
        $pin disconnect
        $pin connect $root_net
        incr moved
    }
}
if {!$moved} {
    error "[$nearest getName] has no connected clock pin"
}

file mkdir [file dirname $::env(NEGATIVE_DB)]
write_db $::env(NEGATIVE_DB)
