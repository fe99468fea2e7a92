# Test chains on a copy of the placed database: 15 even core_clk chains and one ring_clk
# chain, or with STITCH=faulty, chain 0 a fifth longer and a ring_clk flop in chain 2

source tests/checks/damaged_copy.tcl
source flow/place/scan_rules.tcl

set faulty [expr {[info exists ::env(STITCH)] && $::env(STITCH) eq "faulty"}]

# Scan flops by the clock port that reaches them
proc scan_flops_of {port} {
    global block
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[is_flop [$inst getMaster]]} {
                if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
                    lappend found [$inst getName]
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return [lsort $found]
}
set core_flops [scan_flops_of core_clk]
set ring_flops [scan_flops_of ring_clk]

# Chain membership
set chains {}
set share [expr {[llength $core_flops] / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $share}]
    set last [expr {$chain == 14 ? [llength $core_flops] - 1 : $first + $share - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains $ring_flops
if {$faulty} {
    set moved [expr {$share / 5}]
    lset chains 0 [concat [lindex $chains 0] [lrange [lindex $chains 1] 0 [expr {$moved - 1}]]]
    lset chains 1 [lrange [lindex $chains 1] $moved end]
    lset chains 2 [concat [lindex $chains 2] [lindex $ring_flops 0]]
    lset chains 15 [lrange $ring_flops 1 end]
}

# Links: port, SI, QN, SI, ... QN, port. The tie net is dont_touch for
# the flow's repair, which also stops a disconnect.
set tie_net [$block findNet scan_si_low]
if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
}
proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}
for {set chain 0} {$chain < 16} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_test_$chain"]
        $in_port connect $net
    }
    foreach name [lindex $chains $chain] {
        set flop [$block findInst $name]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [net_of [$flop findITerm QN] "scan_link_test_$name"]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    $out_port disconnect
    $out_port connect $net
}

write_damaged
