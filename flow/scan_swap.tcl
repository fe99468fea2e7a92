# Scan swap: plain DFFHQN flops become SDFH flops of the same drive and Vt

source flow/config.tcl
source flow/place/scan_rules.tcl

set checkpoint $build_dir/1_floorplan.odb
if {![file exists $checkpoint]} {
    error "missing checkpoint $checkpoint"
}
read_db $checkpoint

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable from its port
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    error "the netlist has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# One tie cell holds every scan input low until the chains are stitched
set tie_master [$db findMaster $tie_low_master]
if {$tie_master eq "NULL"} {
    error "missing tie cell $tie_low_master"
}
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set scan_low [odb::dbNet_create $block scan_si_low]
[$tie findITerm $tie_low_port] connect $scan_low

# Swap
set swapped {}
set kept {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_flop $master]} {
        continue
    }
    set name [$master getName]
    set twin [scan_twin $name]
    if {$twin eq ""} {
        if {[string match DFFASRHQN* $name]} {
            lappend kept [list [$inst getName] $name "asynchronous clear"]
        } else {
            lappend others [list [$inst getName] $name]
        }
        continue
    }
    if {[is_synchronizer $inst]} {
        lappend kept [list [$inst getName] $name synchronizer]
        continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        error "missing scan twin $twin"
    }
    # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name
    set instance_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin_master $instance_name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_low
    lappend swapped [list $instance_name $name $twin]
}

# The tie net is marked dont_touch so that repair leaves its fanout alone
$scan_low setDoNotTouch 1
connect_supplies

# Counts by master
set report [open $report_dir/scan_swap.txt w]
puts $report "swapped flops: [llength $swapped]"
puts $report "kept flops: [llength $kept]"
puts $report "other sequential cells: [llength $others]"
puts $report ""
set counts [dict create]
foreach item $swapped {
    dict incr counts "[lindex $item 1] -> [lindex $item 2]"
}
foreach item $kept {
    dict incr counts "[lindex $item 1] kept, [lindex $item 2]"
}
dict for {key count} $counts {
    puts $report [format "%7d  %s" $count $key]
}
puts $report ""
puts $report "kept flops:"
foreach item $kept {
    puts $report "  [lindex $item 0]  [lindex $item 1]  [lindex $item 2]"
}
foreach item $others {
    puts $report "  [lindex $item 0]  [lindex $item 1]  no scan twin"
}
close $report

# A flop without a twin would leave a hole in full scan, and a netlist in
# which no synchronizer can be found by name has lost the names that the
# swap relies on.
if {[llength $others] > 0} {
    error "[llength $others] sequential cells have no scan twin, see $report_dir/scan_swap.txt"
}
set synchronizers 0
foreach item $kept {
    if {[lindex $item 2] eq "synchronizer"} {
        incr synchronizers
    }
}
if {$synchronizers == 0} {
    error "no synchronizer flop was found by name"
}
if {[llength $swapped] == 0} {
    error "no flop was swapped"
}

write_db $build_dir/2_scan.odb
