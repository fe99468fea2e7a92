# A copy of the stitched database with chain 5 cut before its 100th flop
# and the links into the 51st and 61st flops of chain 9 swapped

source flow/config.tcl

foreach name {SOURCE_DB CHAIN_LIST NEGATIVE_DB} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
foreach path [list $::env(SOURCE_DB) $::env(CHAIN_LIST)] {
    if {![file exists $path]} {
        error "missing $path"
    }
}
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

# Chain order from the stitching stage's list
set chains [dict create]
set file [open $::env(CHAIN_LIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+) } $line -> chain]} {
        dict set chains $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    }
}
close $file

proc scan_input {chain index} {
    global block chains
    set name [lindex [dict get $chains $chain] $index]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no flop $name in chain $chain"
    }
    return [$inst findITerm SI]
}

[scan_input 5 99] disconnect

set first [scan_input 9 50]
set second [scan_input 9 60]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

file mkdir [file dirname $::env(NEGATIVE_DB)]
write_db $::env(NEGATIVE_DB)
