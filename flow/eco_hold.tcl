# Delay cells at the hold endpoints that repair_timing -hold leaves, for the timing ECO

# Hold endpoints that the repair leaves under the margin (RSZ-0064). In run signoff-2 one
# remained, a spare flop's scan input behind a setup-critical register of
# the window, -43 ps at FF. Each such pin gets a delay cell of its own in
# front of it, the shortest of HB1 to HB4 that brings every corner's hold
# slack to the margin without a setup miss at the pin, and up to three in
# series. A pin that no chain mends is written in the report and left to
# sign-off.
proc hold_misses {margin} {
    set misses [dict create]
    foreach corner {ss tt ff} {
        foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 500 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $misses $pin] || [dict get $misses $pin] > $slack} {
                dict set misses $pin $slack
            }
        }
    }
    return $misses
}
# Slacks come in the libraries' unit, ps.
# One lib cell of a delay cell size, from the first corner's library
proc delay_cell {size} {
    set cells [get_lib_cells */HB${size}xp67_ASAP7_75t_R]
    if {[llength $cells] == 0} {
        error "no delay cell HB${size}xp67_ASAP7_75t_R"
    }
    return [lindex $cells 0]
}
# A delay cell takes another size in the database, which the timer follows
proc swap_delay_cell {name size} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_R]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "cannot size delay cell $name to HB${size}xp67_ASAP7_75t_R"
    }
    if {![$inst swapMaster $master]} {
        error "delay cell $name did not take HB${size}xp67_ASAP7_75t_R"
    }
}
proc pin_slacks {pin} {
    set pin_object [get_pins $pin]
    set hold 1e9
    set setup 1e9
    foreach corner {ss tt ff} {
        set end [find_timing_paths -path_delay min -corner $corner -to $pin_object -group_path_count 1]
        if {$end ne ""} {
            set hold [expr {min($hold, [get_property $end slack])}]
        }
        set end [find_timing_paths -path_delay max -corner $corner -to $pin_object -group_path_count 1]
        if {$end ne ""} {
            set setup [expr {min($setup, [get_property $end slack])}]
        }
    }
    return [list $hold $setup]
}
proc mend_hold_leftovers {delay_margin} {
    set delay_cells 0
    set delay_serial 0
    set delay_log {}
    set unmended {}
    dict for {pin slack} [hold_misses $delay_margin] {
        if {[get_pins -quiet $pin] eq ""} {
            lappend unmended "$pin ([format %.1f $slack] ps, a port)"
            continue
        }
        set load $pin
        set mended 0
        for {set chain 1} {$chain <= 3 && !$mended} {incr chain} {
            lassign [pin_slacks $pin] hold setup
            # insert_buffer makes the name unique with a suffix of its own
            set base eco_hold_delay_[incr delay_serial]
            set name [get_full_name [insert_buffer -buffer_cell [delay_cell 1] -load_pins [get_pins $load] \
                -buffer_name $base -net_name ${base}_net]]
            set kept 1
            lassign [pin_slacks $pin] hold_after setup_after
            if {$setup_after < 0 && $setup_after < $setup} {
                set kept 0
            }
            # Larger delay cells while hold is short of the margin and setup holds
            foreach size {2 3 4} {
                if {!$kept || $hold_after >= $delay_margin} {
                    break
                }
                swap_delay_cell $name $size
                lassign [pin_slacks $pin] hold_size setup_size
                if {$setup_size < 0 && $setup_size < $setup} {
                    swap_delay_cell $name [expr {$size - 1}]
                    lassign [pin_slacks $pin] hold_after setup_after
                    break
                }
                set hold_after $hold_size
                set setup_after $setup_size
            }
            if {!$kept} {
                set cell [get_cells $name]
                if {[llength $cell] != 1} {
                    error "delay cell $name is not in the design"
                }
                remove_buffers $cell
                break
            }
            incr delay_cells
            lappend delay_log "$pin: [get_property [get_cells $name] ref_name] at chain $chain, hold\
                [format %.1f $hold] to [format %.1f $hold_after] ps, setup [format %.1f $setup_after] ps"
            set mended [expr {$hold_after >= $delay_margin}]
            # The next cell of a chain goes in front of this one
            set load $name/A
        }
        if {!$mended} {
            lappend unmended "$pin ([format %.1f [lindex [pin_slacks $pin] 0]] ps)"
        }
    }
    return [list $delay_cells $delay_log $unmended]
}
