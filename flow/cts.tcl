# Clock trees: stock tree, macros on the register tree, branches balanced, then timing repair

source flow/config.tcl
open_checkpoint $build_dir/6_dft.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

proc cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            incr count
        }
    }
    return $count
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Timing names carry no escapes, database names do
proc sink_key {iterm} {
    return [string map {\\ {}} [iterm_name $iterm]]
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Macro clock pins
# The tree builder puts every macro of a clock on a macro tree of its own,
# which clocked them far ahead of the flops and doubled the hold repair. So
# the macros' clock pins are taken off their nets here and hung on the
# register tree once it stands.
set sink_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set sink_pins [get_full_name $pin] 1
    }
}
set held {}
set held_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins_by_net [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [get_pins -quiet [iterm_name $iterm]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            dict lappend pins_by_net $net $iterm
        }
    }
    dict for {net iterms} $pins_by_net {
        set registers {}
        foreach sink [$net getITerms] {
            if {[dict exists $sink_pins [sink_key $sink]]} {
                lappend registers $sink
            }
        }
        lappend held [list $iterms $net $registers]
        foreach iterm $iterms {
            dict set sink_pins [sink_key $iterm] 1
            $iterm disconnect
            incr held_pins
        }
    }
}
if {!$held_pins} {
    error "no macro clock pin found"
}
puts "macro clock pins taken off their nets: $held_pins"

# Stock tree
# SLVT buffers take about 40 ps off the insertion delay that LVT ones gave,
# for about 1,300 cells. The platform's 51 ohm/um clock wire estimate is
# replaced by M5's in apply_layer_rc, which the tree builder reads.
set cells_before_tree [cell_count]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable

# Macro clock pins back on the tree
# Each macro gets a buffer of its own beside its clock pins, fed from the net
# above the nearest leaf of its own registers, so that the buffer stands in
# for a leaf buffer. Straight on the leaves, two 25 fF pins of several macros
# gave slews near 2 ns, and a buffer on a leaf made the macros 70 ps late. A
# macro whose net has no register goes back on its own net.
set hung 0
set macro_buffers 0
foreach entry $held {
    lassign $entry iterms net registers
    lassign [pin_location [lindex $iterms 0]] x y
    set nearest NULL
    set nearest_distance 0
    set leaves {}
    foreach sink $registers {
        if {[$sink getNet] ne "NULL"} {
            lappend leaves [$sink getNet]
        }
    }
    foreach leaf [lsort -unique $leaves] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [pin_location $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        foreach iterm $iterms {
            $iterm connect $net
        }
        continue
    }
    set feed $nearest
    set leaf_input [[[$nearest getFirstOutput] getInst] findITerm A]
    if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
        set feed [$leaf_input getNet]
    }
    set pins {}
    foreach iterm $iterms {
        $iterm connect $feed
        lappend pins [get_pins [iterm_name $iterm]]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$feed getName]] -load_pins $pins \
        -location [list [um $x] [um $y]] -buffer_name clkbuf_macro_$macro_buffers -net_name clknet_macro_$macro_buffers
    incr macro_buffers
    incr hung [llength $iterms]
}
puts "macro clock pins on the register tree: $hung of $held_pins, through $macro_buffers buffers"

# Branch balancing
# The tree builder balances the gated and free branches only coarsely (98 ps
# among the flops at SS in the first tree). From the root down, every branch
# whose latest sink is early against the target gets buffers in front of it,
# as many as fit without taking any sink past the target. A branch is a
# buffer or clock gate with everything below it, or a net's own sinks taken
# together. Shifting a branch keeps the differences inside it, so one
# measurement at SS serves the whole walk.
proc branch_latencies {net {depth 0}} {
    global sink_pins branch
    if {$depth > 40} {
        error "clock net [$net getName] lies $depth levels deep"
    }
    set low 1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set name [iterm_name $iterm]
        if {[dict exists $sink_pins [sink_key $iterm]]} {
            set arrival [get_property [get_pins $name] arrival_max_rise]
            set below [list $arrival $arrival]
        } else {
            set below {1e9 -1e9}
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set below [branch_latencies [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
        set branch($name) $below
        set low [expr {min($low, [lindex $below 0])}]
        set high [expr {max($high, [lindex $below 1])}]
    }
    return [list $low $high]
}

proc balance_net {net target step} {
    global sink_pins branch balance_buffers
    set sinks {}
    set sinks_high -1e9
    set branches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set name [iterm_name $iterm]
        if {![info exists branch($name)]} {
            continue
        }
        lassign $branch($name) low high
        if {$high < $low} {
            continue
        }
        if {[dict exists $sink_pins [sink_key $iterm]]} {
            lappend sinks $iterm
            set sinks_high [expr {max($sinks_high, $high)}]
        } else {
            lappend branches [list $high [list $iterm]]
        }
    }
    if {[llength $sinks] && [llength $branches]} {
        lappend branches [list $sinks_high $sinks]
    }

    foreach entry $branches {
        lassign $entry high iterms
        set count [expr {int(($target - $high) / $step)}]
        set below_target $target
        if {$count >= 1} {
            set pins [lmap iterm $iterms {get_pins [iterm_name $iterm]}]
            lassign [pin_location [lindex $iterms 0]] x y
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects [lindex $pins 0]] \
                    -load_pins $pins -location [list [um $x] [um $y]] \
                    -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
                incr balance_buffers
            }
            set below_target [expr {$target - $count * $step}]
        }
        set first [lindex $iterms 0]
        if {[llength $iterms] == 1 && ![dict exists $sink_pins [sink_key $first]]} {
            foreach output [[$first getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    balance_net [$output getNet] $below_target $step
                }
            }
        }
    }
}

# The target leaves 20 ps of the specification's 350 ps for routing. The
# step is set above a buffer's typical 20 ps at SS, so that the walk falls
# short of the target rather than past it.
set insertion_target 335.0
set balance_step 22.0
set balance_buffers 0
set_propagated_clock [get_clocks {core_clk ring_clk}]
estimate_parasitics -placement
sta::worst_slack_cmd max
set report_lines {}
foreach clock_name {core_clk ring_clk} {
    set root [[$block findBTerm $clock_name] getNet]
    array unset branch
    lassign [branch_latencies $root] earliest latest
    set pin_arrival 1e9
    foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal]} {
            set pin_arrival [expr {min($pin_arrival, [get_property [get_pins [iterm_name $iterm]] arrival_max_rise])}]
        }
    }
    set target [expr {min($latest, $pin_arrival + $insertion_target)}]
    lappend report_lines [format "%s before balancing: sinks %.1f to %.1f ps after the pin, target %.1f ps" \
        $clock_name [expr {$earliest - $pin_arrival}] [expr {$latest - $pin_arrival}] [expr {$target - $pin_arrival}]]
    balance_net $root $target $balance_step
}
puts [join $report_lines \n]
puts "balance buffers: $balance_buffers"
set tree_cells [expr {[cell_count] - $cells_before_tree}]
set tree_built [clock seconds]

# Legal tree and long clock wires
repair_clock_nets
detailed_placement
connect_supplies

# Port budgets follow the tree once it is built, so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set before_setup [list [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
    [worst_slack -corner ff -min] [total_negative_slack -corner ff -min]]
repair_timing -setup -setup_margin 0
set setup_repaired [clock seconds]

# Hold across the corners, with a margin for the difference between the
# placement estimate and the routed parasitics
set hold_margin 15
set cells_before_hold [cell_count]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[cell_count] - $cells_before_hold}]
set hold_repaired [clock seconds]

detailed_placement
optimize_mirroring
connect_supplies
check_placement -verbose -report_file_name $report_dir/cts_check_placement.txt
estimate_parasitics -placement
set finished [clock seconds]

# Summary of this session, all three corners loaded. The figures for the run
# table come from one corner a session (flow/stage_timing.tcl).
set report [open $report_dir/cts.txt w]
puts $report "macro clock pins on the register tree: $hung of $held_pins, through $macro_buffers buffers"
puts $report [join $report_lines \n]
puts $report "tree cells: $tree_cells, of which $balance_buffers balance buffers"
puts $report "hold cells added: $hold_cells (margin $hold_margin ps)"
puts $report "before repair: setup ss wns [format %.1f [lindex $before_setup 0]] tns [format %.1f [lindex $before_setup 1]],\
    hold ff wns [format %.1f [lindex $before_setup 2]] tns [format %.1f [lindex $before_setup 3]]"
puts $report "after repair: setup ss wns [format %.1f [worst_slack -corner ss -max]] tns [format %.1f [total_negative_slack -corner ss -max]],\
    hold ff wns [format %.1f [worst_slack -corner ff -min]] tns [format %.1f [total_negative_slack -corner ff -min]]"
puts $report "tree, s: [expr {$tree_built - $start}]"
puts $report "setup repair, s: [expr {$setup_repaired - $tree_built}]"
puts $report "hold repair, s: [expr {$hold_repaired - $setup_repaired}]"
puts $report "legalization, s: [expr {$finished - $hold_repaired}]"
close $report
report_cts -out_file $report_dir/cts_tree.txt
report_design_area

write_db $build_dir/7_cts.odb
