# Setup misses left after the timing ECO's route, mended by threshold swaps
#
# The timing ECO repairs on the routed parasitics, but the nets that it
# routes again are timed there without parasitics, so its last repair can
# read them too well. This stage times the ECO's database on its own
# extracted parasitics and swaps cells on the paths that still miss the
# margin to a faster flavour of the same cell (RVT to LVT to SLVT). The
# flavours of a cell share their outline, pins and metal and differ only
# in the implant, so no wire moves and no net is routed again. A swap
# stands only if hold at FF stays at or above the floor; otherwise it is
# taken back. The clock gate that feeds the latest flops is swapped the same
# way where the flop skew is over its target.

source flow/config.tcl
set ::clock_tree_built 1
open_checkpoint $build_dir/10_eco.odb
foreach corner $corner_names {
    read_spef -corner $corner $build_dir/10_eco.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

# Sign-off budgets the input ports from the clock arrival at its own
# reference register, which in run signoff-7 read 10.1 ps later than this
# view's, so input paths read about 10 ps worse there. The margin covers
# that.
set setup_margin 15.0
# Hold at FF may not fall below this, nor below where it starts
set hold_floor 5.0
set max_rounds 40
set faster [dict create R L L SL]

proc slack_figures {} {
    return [list [worst_slack -corner ss -max] [total_negative_slack -corner ss -max] \
        [worst_slack -corner ff -min] [total_negative_slack -corner ff -min]]
}

# The next faster flavour's master of a combinational cell (or of a clock
# gate, when asked), or ""
proc faster_master {inst {clock_gate 0}} {
    global faster db
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> cell flavour]} {
        return ""
    }
    if {$clock_gate ? ![string match ICG* $cell] : [regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $cell]} {
        return ""
    }
    if {![dict exists $faster $flavour]} {
        return ""
    }
    set target ${cell}_ASAP7_75t_[dict get $faster $flavour]
    set master [$db findMaster $target]
    if {$master eq "NULL" || [llength [get_lib_cells */$target]] == 0} {
        return ""
    }
    return $master
}

# Cells on a path's data side, the largest stage delay first
proc path_cells {path_end} {
    set block [ord::get_db_block]
    set cells {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && $previous ne ""} {
                lappend cells [list $inst [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $cells]
}

# Late clock arrivals of the core clock's flops, without the clock gates'
# own pins, earliest first. This session holds every corner, so the
# arrivals are the slow corner's.
proc flop_arrivals {} {
    set arrivals {}
    set clock [get_clocks core_clk]
    foreach pin [sta::all_registers -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {$clock ni [get_property $pin clocks]} {
            continue
        }
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} {
        error "no flop clock pin of core_clk found"
    }
    return [lsort -real -index 0 $arrivals]
}

# The first clock gate above a clock pin, or ""
proc clock_gate_above {pin_name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm [string map {\[ \\[ \] \\]} $pin_name]]
    if {$iterm eq "NULL"} {
        error "clock pin $pin_name is not in the database"
    }
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return ""
        }
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

set before [slack_figures]
set hold_limit [expr {min([lindex $before 2], $hold_floor)}]

set swaps {}
set refused {}
# Path objects go stale at every swap, so each is used at once after it is found
proc worst_path_to {endpoint} {
    return [lindex [find_timing_paths -path_delay max -corner ss -to [get_pins [string map {\[ \\[ \] \\]} $endpoint]] -group_path_count 1] 0]
}
# Swaps on the paths under the setup margin, until none is left or no swap
# helps. Returns the number of rounds.
proc data_swaps {} {
    global setup_margin max_rounds hold_limit swaps refused
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set endpoints {}
        foreach end [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
            -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
            lappend endpoints [get_full_name [get_property $end endpoint]]
        }
        if {[llength $endpoints] == 0} {
            break
        }
        set changed 0
        foreach endpoint $endpoints {
            set end [worst_path_to $endpoint]
            set slack [get_property $end slack]
            if {$slack >= $setup_margin} {
                continue
            }
            foreach item [path_cells $end] {
                set inst [lindex $item 0]
                set old [$inst getMaster]
                set new [faster_master $inst]
                if {$new eq "" || [$inst getName] in $refused} {
                    continue
                }
                $inst swapMaster $new
                set hold [worst_slack -corner ff -min]
                set now [get_property [worst_path_to $endpoint] slack]
                if {$hold < $hold_limit || $now <= $slack} {
                    $inst swapMaster $old
                    lappend refused [$inst getName]
                    continue
                }
                lappend swaps [format "%s: %s to %s, %s from %.1f to %.1f ps, hold at FF %.1f ps" \
                    [$inst getName] [$old getName] [$new getName] $endpoint $slack $now $hold]
                set changed 1
                break
            }
        }
        if {!$changed} {
            break
        }
    }
    return [expr {min($round, $max_rounds)}]
}
set swaps {}
set refused {}
set rounds [data_swaps]
# Flop skew. The own tree check holds it to the specification's 60 ps at
# each corner. In run signoff-7 the fast corner read 1.9 ps more than the
# slow one (60.6 ps against 58.7), the latest flops being under
# u_interp_luma8's clock gate, so the slow corner is brought to 55 ps. The
# clock gate above the latest flop takes a faster flavour, which moves its
# whole branch earlier; a swap stands only if setup at SS and hold at FF
# stay where they were or above their floors.
set flop_skew_target 55.0
set arrivals [flop_arrivals]
set skew_before [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
set clock_swaps {}
for {set round 0} {$round < 4} {incr round} {
    set arrivals [flop_arrivals]
    set skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    if {$skew <= $flop_skew_target} {
        break
    }
    set latest [lindex $arrivals end 1]
    set gate [clock_gate_above $latest]
    if {$gate eq ""} {
        break
    }
    set old [$gate getMaster]
    set new [faster_master $gate 1]
    if {$new eq ""} {
        break
    }
    set setup_before [worst_slack -corner ss -max]
    $gate swapMaster $new
    set setup [worst_slack -corner ss -max]
    set hold [worst_slack -corner ff -min]
    set after_arrivals [flop_arrivals]
    set skew_after [expr {[lindex $after_arrivals end 0] - [lindex $after_arrivals 0 0]}]
    if {$hold < $hold_limit || $setup < min($setup_before, $setup_margin) || $skew_after >= $skew} {
        puts [format "clock gate %s taken back: hold at FF %.1f ps, setup at SS %.1f ps (%.1f before), flop skew %.1f ps" \
            [$gate getName] $hold $setup $setup_before $skew_after]
        $gate swapMaster $old
        break
    }
    lappend clock_swaps [format "%s: %s to %s, latest flop %s, flop skew at SS %.1f to %.1f ps" \
        [$gate getName] [$old getName] [$new getName] $latest $skew $skew_after]
}
set arrivals [flop_arrivals]
set skew_after [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
# Paths that the clock gate's swap left under the margin
if {[llength $clock_swaps] > 0} {
    incr rounds [data_swaps]
}

# Slew and load misses on the ECO's own extraction. The timing ECO's hold
# repair times the nets that it adds without parasitics, so a hold buffer
# that it hangs on a wide net can miss the slew limit once extracted: in run
# signoff-8, hold43665 (HB4xp67, RVT) drove 14 window write pins from the
# win_tvalid select at 325 ps against the limit of 320 ps at SS. The driver
# of each missing net takes a faster flavour while the miss stays, so long
# as hold at FF stays at or above the floor and setup at SS at or above the
# margin or where it was.
proc electrical_violators {} {
    global report_dir
    set file $report_dir/eco_vt_electrical.txt
    report_check_types -max_slew -max_capacitance -violators > $file
    set pins {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $channel
    return [lsort -unique $pins]
}
proc pin_driver {pin_name} {
    set block [ord::get_db_block]
    if {[string first / $pin_name] < 0} {
        # A port: its buffer is the flow's, and sign-off judges it as it is
        return ""
    }
    set iterm [$block findITerm [string map {\[ \\[ \] \\]} $pin_name]]
    if {$iterm eq "NULL"} {
        error "slew or load pin $pin_name is not in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return ""
    }
    return [[$net getFirstOutput] getInst]
}
set electrical_before [llength [electrical_violators]]
set electrical_swaps {}
for {set round 0} {$round < 4} {incr round} {
    set drivers {}
    foreach pin [electrical_violators] {
        set driver [pin_driver $pin]
        if {$driver ne "" && [$driver getName] ni $drivers} {
            lappend drivers [$driver getName]
        }
    }
    set changed 0
    foreach name $drivers {
        set inst [$block findInst $name]
        set old [$inst getMaster]
        set new [faster_master $inst]
        if {$new eq ""} {
            continue
        }
        set setup_before [worst_slack -corner ss -max]
        $inst swapMaster $new
        set setup [worst_slack -corner ss -max]
        set hold [worst_slack -corner ff -min]
        if {$hold < $hold_limit || $setup < min($setup_before, $setup_margin)} {
            $inst swapMaster $old
            lappend refused $name
            continue
        }
        lappend electrical_swaps [format "%s: %s to %s, hold at FF %.1f ps, setup at SS %.1f ps" \
            $name [$old getName] [$new getName] $hold $setup]
        set changed 1
    }
    if {!$changed} {
        break
    }
}
set electrical_after [llength [electrical_violators]]

set after [slack_figures]
set left [llength [find_timing_paths -path_delay max -corner ss -slack_max 0.0 \
    -group_path_count 1000 -endpoint_path_count 1]]

set report [open $report_dir/eco_vt.txt w]
puts $report "before: setup ss wns [format %.1f [lindex $before 0]] tns [format %.1f [lindex $before 1]],\
    hold ff wns [format %.1f [lindex $before 2]] tns [format %.1f [lindex $before 3]] (the ECO's database, extracted)"
puts $report "setup margin: $setup_margin ps, hold floor at FF: [format %.1f $hold_limit] ps"
puts $report [format "flop skew of core_clk at SS: %.1f ps before, %.1f ps after (target %.1f ps)" \
    $skew_before $skew_after $flop_skew_target]
puts $report "clock gate swaps: [llength $clock_swaps]"
foreach line $clock_swaps {
    puts $report "  $line"
}
puts $report "threshold swaps: [llength $swaps] in $rounds rounds"
foreach line $swaps {
    puts $report "  $line"
}
puts $report "slew or load pins over their limits: $electrical_before before, $electrical_after after"
puts $report "slew and load swaps: [llength $electrical_swaps]"
foreach line $electrical_swaps {
    puts $report "  $line"
}
puts $report "swaps taken back: [llength $refused]"
puts $report "after: setup ss wns [format %.1f [lindex $after 0]] tns [format %.1f [lindex $after 1]],\
    hold ff wns [format %.1f [lindex $after 2]] tns [format %.1f [lindex $after 3]]"
puts $report "setup endpoints below 0 at SS: $left"
puts $report "swaps, s: [expr {[clock seconds] - $start}]"
close $report

write_db $build_dir/11_vt.odb
