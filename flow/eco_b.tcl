# Revision B: rewire spare cells on Revision A's routed database and route the touched nets again

source flow/config.tcl
set ::clock_tree_built 1

set start_db $build_dir/final.odb
if {[info exists ::env(ECO_START_DB)]} {
    set start_db $::env(ECO_START_DB)
}
set eco_dir build/amaryllis_b
if {[info exists ::env(ECO_BUILD_DIR)]} {
    set eco_dir $::env(ECO_BUILD_DIR)
}
set points_file $eco_dir/eco_points.tcl
if {![file exists $points_file]} {
    error "missing ECO points $points_file"
}

# ECO_ROUTE=0 stops before routing and writes the edited database as
# edited.odb, for timing on the placement estimate and for equivalence
set route 1
if {[info exists ::env(ECO_ROUTE)]} {
    set route $::env(ECO_ROUTE)
}
file mkdir $eco_dir/reports
open_checkpoint $start_db
source $points_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name not found"
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# Spares that are still unused: every input on a spare tie net, and for a
# gate no load on its output. The nearest one to a point is taken. The ring
# cluster holds the ring_clk flops, so core flops are taken elsewhere.
set spare_insts {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
        lappend spare_insts $inst
    }
}
if {[llength $spare_insts] == 0} {
    error "the database has no spare cell"
}
set used_spares {}

# Spares that an earlier attempt's route could not clear (flow/make/eco_b.mk)
# are left out, as if used
if {[info exists ::env(ECO_AVOID_SPARES)] && [file exists $::env(ECO_AVOID_SPARES)]} {
    set file [open $::env(ECO_AVOID_SPARES)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name eq ""} {
            continue
        }
        if {[$block findInst $name] eq "NULL"} {
            error "spare $name to leave out is not in the design"
        }
        lappend used_spares $name
    }
    close $file
}
set spare_log {}

# Flop choice by clock arrival. A flop that launches onto the compare is
# best on an early leaf and one that captures the clamp on a late leaf, so
# the clock arrival enters the choice as 1 ps against 1.5 ps of wire a um.
# That weight is the slope of a spare x1 flop driving its own wire at SS.
estimate_parasitics -placement
set wire_ps_per_um 1.5
proc clock_arrival {inst} {
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "no clock arrival at [$inst getName]/CLK"
    }
    return $arrival
}

# take_spare CELL X Y PURPOSE ?CLOCK? ...: CLOCK is 1 for a flop that should
# launch early, -1 for one that should capture late and 0 for distance alone
proc take_spare {cell x y purpose {clock 0} {prefix spare_} {avoid spare_ring_*}} {
    global spare_insts used_spares spare_log dbu wire_ps_per_um
    set best ""
    set best_distance 0
    foreach inst $spare_insts {
        set name [$inst getName]
        if {![string match ${prefix}* $name] || ![string match ${cell}_ASAP7_75t_* [[$inst getMaster] getName]]} {
            continue
        }
        if {$name in $used_spares || ($avoid ne "" && [string match $avoid $name])} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
                if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
                    set free 0
                }
            } elseif {[$iterm isOutputSignal] && $cell ne "SDFHx1" && $net ne "NULL"} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        set score [expr {$wire_ps_per_um * $distance / $dbu}]
        if {$clock != 0} {
            set score [expr {$score + $clock * [clock_arrival $inst]}]
        }
        if {$best eq "" || $score < $best_score} {
            set best $inst
            set best_score $score
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $cell left for $purpose"
    }
    lappend used_spares [$best getName]
    lappend spare_log [list [$best getName] [[$best getMaster] getName] $purpose \
        [format %.1f [expr {double($best_distance) / $dbu}]]]
    return $best
}

# The spare tie net nearest to a point, for a constant input
proc nearest_tie_net {x y} {
    global block
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_*_tie_* [$inst getName]]} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare tie cell found"
    }
    return [[$best findITerm L] getNet]
}

# Of the copies of a net behind buffers and inverters, the one of the given
# inversion whose driver is nearest to a point, or "" if none has it
proc nearest_copy {root inverted x y} {
    set found [dict create [$root getName] [list $root 0]]
    set queue [list $root 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net polarity]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![string match {[BIH][UNB]*} [$master getName]]} {
                continue
            }
            set out [[[$iterm getInst] findITerm Y] getNet]
            if {$out eq "NULL" || [dict exists $found [$out getName]]} {
                continue
            }
            set next [expr {$polarity ^ [string match INV* [$master getName]]}]
            dict set found [$out getName] [list $out $next]
            lappend queue $out $next
        }
    }
    set best ""
    set best_distance 0
    dict for {name entry} $found {
        lassign $entry net polarity
        if {$polarity != $inverted} {
            continue
        }
        lassign [centre [driver_of $net]] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Every connection made here goes through attach, which records the nets
# whose wires must go: the pin's old net and its new one.
set touched [dict create]
proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    # Spare cells and their tie nets are dont_touch, which bars every edit,
    # so the flag is lifted for the edit and set again afterwards.
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc output_net {inst name} {
    global block
    set net [odb::dbNet_create $block $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            attach $inst [[$iterm getMTerm] getName] $net
            return $net
        }
    }
    error "[$inst getName] has no output"
}

# A spare flop's QN net. The scan chain gives nearly every one a net, but the
# last flop of a chain may have none.
proc flop_output {inst name} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
        return $net
    }
    return [output_net $inst $name]
}

# gate CELL NAME X Y {PIN NET ...}: a spare near (x, y) driving a new net NAME
proc gate {cell name x y connections} {
    set inst [take_spare $cell $x $y $name]
    foreach {pin net} $connections {
        attach $inst $pin $net
    }
    return [output_net $inst $name]
}

if {$route} {
    global_route -start_incremental
}

# Lambda not 0
# The OR of the ten back_lambda bits ends at a spare flop beside
# rate_estimate, whose QN is then lambda_zero for the mask gates.
set lambda_regs {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend lambda_regs [find_inst "u_rate_estimate.back_lambda\\\[$bit\\\]_reg"]
}
lassign [centroid $lambda_regs] lx ly
# A flop far from the others is tapped through a spare buffer beside it, so
# that its own output keeps a short net. On run signoff-7's layout
# back_lambda[0] sits about 110 um east of the other nine; tapped directly
# (run eco-b-11), its output net was routed again to the NAND2 near the
# centroid with 26.0 fF against 5.7 fF in A, slewed 416 ps at SS and made
# A's rate paths from it miss setup by 54.9 ps.
set lambda_tap_distance 30.0
set lambda_n {}
set bit 0
foreach inst $lambda_regs {
    set qn [[$inst findITerm QN] getNet]
    lassign [centre $inst] fx fy
    if {hypot($fx - $lx, $fy - $ly) / double($dbu) > $lambda_tap_distance} {
        set qn [gate BUFx4 eco_b_lambda_tap$bit $fx $fy [list A $qn]]
    }
    lappend lambda_n $qn
    incr bit
}
set pair_or {}
for {set pair 0} {$pair < 5} {incr pair} {
    lappend pair_or [gate NAND2x1 eco_b_lambda_or$pair $lx $ly \
        [list A [lindex $lambda_n [expr {2 * $pair}]] B [lindex $lambda_n [expr {2 * $pair + 1}]]]]
}
set quad_nor0 [gate NOR2x1 eco_b_lambda_nor0 $lx $ly [list A [lindex $pair_or 0] B [lindex $pair_or 1]]]
set quad_nor1 [gate NOR2x1 eco_b_lambda_nor1 $lx $ly [list A [lindex $pair_or 2] B [lindex $pair_or 3]]]
set octet_or [gate NAND2x1 eco_b_lambda_or_low $lx $ly [list A $quad_nor0 B $quad_nor1]]
set nonzero [gate OR2x2 eco_b_lambda_nonzero $lx $ly [list A $octet_or B [lindex $pair_or 4]]]
set renames {}

# Tie key
# Every tracker's tie input moves from the sequence number to cost_tie_n, B's
# register of the inverted key, whose QN is the key itself. A copy of it sits
# near each group of trackers below and drives only their compare, because
# the key starts the compare's carry chain. The load muxes of all trackers
# share one copy a bit, since the key reaches a mux long before the
# compare's result selects it. A pin that wants the inverted key gets an
# inverter. The length is always even, so bit 0 and every read of a stored
# tie's bit 0 are tied to 0.
set tie_groups {block 0 1 2 3}
if {[info exists ::env(ECO_TIE_GROUPS)]} {
    set tie_groups $::env(ECO_TIE_GROUPS)
}
set group_of [dict create]
foreach group $tie_groups {
    foreach tracker $group {
        dict set group_of $tracker [lsearch -exact $tie_groups $group]
    }
}
proc tie_group {tracker kind} {
    global group_of
    if {$kind eq "mux"} {
        return mux
    }
    if {![dict exists $group_of $tracker]} {
        error "tracker $tracker is in no tie group"
    }
    return [dict get $group_of $tracker]
}
set copies [dict create]
set inverted_loads [dict create]
set tie_insts {}
foreach load $eco_tie_loads {
    lassign $load name pin bit inverted tracker kind
    lappend tie_insts [find_inst $name]
    if {$bit == 0} {
        continue
    }
    set key "$bit [tie_group $tracker $kind]"
    dict lappend copies $key [find_inst $name]
    if {$inverted} {
        dict lappend inverted_loads $key [find_inst $name]
    }
}

lassign [centroid $tie_insts] tx ty

# The register of lambda not 0 sits amid the tie loads, since its QN drives
# the five mask gates beside the tie copies. Taken beside the lambda
# registers (run eco-b-5), its x1 output drove about 75 um to the mask gates
# at 328 ps of slew, over the 320 ps limit at SS; the OR gate of x2 now
# drives that distance to its D, where a block's lambda arrives with cycles
# to spare. It is taken before the copies, which would otherwise use every
# spare flop near the loads. A spare buffer beside it drives the mask gates,
# so that the flop's QN carries only the buffer and its scan link.
set nonzero_reg [take_spare SDFHx1 $tx $ty back_lambda_nonzero]
attach $nonzero_reg D $nonzero
lassign [centre $nonzero_reg] zx zy
set lambda_zero [gate BUFx4 eco_b_lambda_zero $zx $zy [list A [flop_output $nonzero_reg eco_b_lambda_zero_n]]]
lappend renames $nonzero_reg back_lambda_nonzero_reg
set tie_low [nearest_tie_net $tx $ty]
set tie_net(0,0) $tie_low
set tie_net(0,1) [gate INVx2 eco_b_tie0_n $tx $ty [list A $tie_low]]

# Compare copies choose their spares first, lowest bit first, as the lowest
# bit is deepest in the carry chain
set order {}
foreach key [lsort [dict keys $copies]] {
    if {[lindex $key 1] ne "mux"} {
        lappend order $key
    }
}
foreach key [lsort [dict keys $copies]] {
    if {[lindex $key 1] eq "mux"} {
        lappend order $key
    }
}
set copy_count [dict create]
set masked [dict create]
foreach key $order {
    lassign $key bit group
    lassign [centroid [dict get $copies $key]] cx cy
    if {$group eq "mux"} {
        set purpose "cost_tie_n $bit, load muxes"
    } else {
        set purpose "cost_tie_n $bit, compare of [lindex $tie_groups $group]"
    }
    set tie_copy [take_spare SDFHx1 $cx $cy $purpose [expr {$group eq "mux" ? 0 : 1}]]
    dict lappend masked $bit $tie_copy
    set tie_net($bit,$group,0) [flop_output $tie_copy eco_b_cost_tie${bit}_$group]
    if {[dict exists $inverted_loads $key]} {
        lassign [centroid [dict get $inverted_loads $key]] ix iy
        set tie_net($bit,$group,1) [gate INVx2 eco_b_tie${bit}_${group}_n $ix $iy [list A $tie_net($bit,$group,0)]]
    }
    set index [expr {[dict exists $copy_count $bit] ? [dict get $copy_count $bit] : 0}]
    dict set copy_count $bit [expr {$index + 1}]
    set copy_name "u_cost_compare.cost_tie_n\\\[$bit\\\]_reg"
    if {$index > 0} {
        append copy_name _$index
    }
    lappend renames $tie_copy $copy_name
}

# One mask gate a bit feeds the D of all its copies: !(length & lambda not 0).
# A length register farther than the lambda taps' distance from its mask
# gate is tapped through a spare buffer beside it, as a far lambda bit is:
# its x1 output also feeds its own next-state logic, and a long wire to the
# mask gate would take both over the 320 ps slew limit at SS.
dict for {bit tie_copies} $masked {
    lassign [centroid $tie_copies] mx my
    set length_reg [find_inst "rate_length\\\[$bit\\\]_reg"]
    set length_n [[$length_reg findITerm QN] getNet]
    lassign [centre $length_reg] fx fy
    if {hypot($fx - $mx, $fy - $my) / double($dbu) > $lambda_tap_distance} {
        set length_n [gate BUFx4 eco_b_length_tap$bit $fx $fy [list A $length_n]]
    }
    set mask [gate OR2x2 eco_b_tie$bit $mx $my [list A $length_n B $lambda_zero]]
    foreach tie_copy $tie_copies {
        attach $tie_copy D $mask
    }
}

foreach load $eco_tie_loads {
    lassign $load name pin bit inverted tracker kind
    if {$bit == 0} {
        attach [find_inst $name] $pin $tie_net(0,$inverted)
    } else {
        attach [find_inst $name] $pin $tie_net($bit,[tie_group $tracker $kind],$inverted)
    }
}

# Sticky clamp flag
# D = !(rst | !flag & !(strobe & clamp)), with the flop's QN as !flag. The
# clamp is the x select (either edge) or either y select. The x and y high
# selects settle last, so they enter the first gate, and the flop and its
# gates are taken near their drivers. The reset comes from the nearest
# inverted copy of core_rst_reg's QN, or through a spare inverter where the
# reset tree carries no such copy.
# Where synthesis keeps no net for the x select of either edge, the two
# edges' selects are taken apart, and the y selects are joined likewise.
set clamp_y_high_n [find_net $eco_point(clamp_y_high_n)]
set strobe [find_net $eco_point(strobe)]
if {$eco_point(clamp_x_n) ne ""} {
    set clamp_x_n [find_net $eco_point(clamp_x_n)]
    set clamp_y_low [find_net $eco_point(clamp_y_low)]
    set select_drivers [list [driver_of $clamp_x_n] [driver_of $clamp_y_high_n]]
} else {
    set clamp_x_low_n [find_net $eco_point(clamp_x_low_n)]
    set clamp_x_high_n [find_net $eco_point(clamp_x_high_n)]
    set clamp_y_low_n [find_net $eco_point(clamp_y_low_n)]
    set select_drivers [list [driver_of $clamp_x_low_n] [driver_of $clamp_x_high_n] [driver_of $clamp_y_high_n]]
}
lassign [centroid $select_drivers] cx cy
set flag [take_spare SDFHx1 $cx $cy clamp_flag -1]
set flag_n [flop_output $flag eco_b_clamp_flag_n]
# The flag's gates come from the flop's own cluster, so that the late clamp
# selects cross the distance to the flop once. Taken near the selects' drivers
# (run eco-b-5), the first NAND came from the cluster on the far side of the
# drivers and drove 61 ps of wire back past them, and the path missed setup
# by 13.7 ps at SS.
lassign [centre $flag] fx fy
if {$eco_point(clamp_x_n) ne ""} {
    set clamp_xy_high [gate NAND2x1 eco_b_clamp_x_or_y_high $fx $fy [list A $clamp_x_n B $clamp_y_high_n]]
    set set_n [gate OAI21x1 eco_b_clamp_set_n $fx $fy [list A1 $clamp_xy_high A2 $clamp_y_low B $strobe]]
} else {
    set clamp_x [gate NAND2x1 eco_b_clamp_x $fx $fy [list A $clamp_x_low_n B $clamp_x_high_n]]
    set clamp_y [gate NAND2x1 eco_b_clamp_y $fx $fy [list A $clamp_y_high_n B $clamp_y_low_n]]
    set set_n [gate OAI21x1 eco_b_clamp_set_n $fx $fy [list A1 $clamp_x A2 $clamp_y B $strobe]]
}
set reset_n [[[find_inst core_rst_reg] findITerm QN] getNet]
set core_reset [nearest_copy $reset_n 1 $fx $fy]
if {$core_reset eq ""} {
    set core_reset [gate INVx2 eco_b_core_reset $fx $fy [list A [nearest_copy $reset_n 0 $fx $fy]]]
}
attach $flag D [gate AOI21x1 eco_b_clamp_flag_d $fx $fy [list A1 $flag_n A2 $set_n B $core_reset]]

# Status snapshot
# The flag joins the snapshot that the core loads on its refresh and the
# ring copies when a request arrives. Each spare flop holds its value
# through an OAI22 mux on the other cycles, because the spare flops sit on
# the free-running clocks.
set core_snapshot [find_inst "u_ring_cdc.snapshot_busy_reg"]
lassign [centre $core_snapshot] sx sy
set snapshot [take_spare SDFHx1 $sx $sy snapshot_clamp]
set snapshot_n [flop_output $snapshot eco_b_snapshot_clamp_n]
set load [find_net $eco_point(snapshot_load)]
if {$eco_point(snapshot_load_n) ne ""} {
    set load_n [find_net $eco_point(snapshot_load_n)]
} else {
    set load_n [gate INVx2 eco_b_snapshot_load_n $sx $sy [list A $load]]
}
attach $snapshot D [gate OAI22x1 eco_b_snapshot_clamp_d $sx $sy \
    [list A1 $load_n A2 $flag_n B1 $load B2 $snapshot_n]]

set ring_snapshot [find_inst snap_busy_reg]
lassign [centre $ring_snapshot] rx ry
set copy [take_spare SDFHx1 $rx $ry snap_clamp 0 spare_ring_ ""]
set copy_n [flop_output $copy eco_b_snap_clamp_n]
set take [find_net $eco_point(ring_take)]
if {$eco_point(ring_take_n) ne ""} {
    set take_n [find_net $eco_point(ring_take_n)]
} else {
    set take_n [gate INVx2 eco_b_ring_take_n $rx $ry [list A $take]]
}
set ring_reset_n [[[find_inst ring_rst_reg] findITerm QN] getNet]
set copied [gate OAI22x1 eco_b_snap_clamp_mux $rx $ry [list A1 $take_n A2 $snapshot_n B1 $take B2 $copy_n]]
attach $copy D [gate AND2x2 eco_b_snap_clamp_d $rx $ry [list A $copied B $ring_reset_n]]

# Status bit 1 reads the copy on an access to address 0x02
set status_reg [find_inst "ring_out_data\\\[1\\\]_reg"]
lassign [centre $status_reg] bx by
# The address decode is taken inverted where synthesis keeps it so, else as
# it is, else from its upper six bits' zero test and the two low bits.
set access [find_net $eco_point(ring_access)]
if {$eco_point(ring_address2_n) ne ""} {
    set status_select [gate NOR2x1 eco_b_status_clamp $bx $by \
        [list A [find_net $eco_point(ring_address2_n)] B $copy_n]]
    set status_term [gate AND2x2 eco_b_status_access $bx $by [list A $status_select B $access]]
} elseif {$eco_point(ring_address2) ne ""} {
    set status_access_n [gate NAND2x1 eco_b_status_access $bx $by \
        [list A [find_net $eco_point(ring_address2)] B $access]]
    set status_term [gate NOR2x1 eco_b_status_clamp $bx $by [list A $status_access_n B $copy_n]]
} else {
    # !(upper bits not zero | bit 0 | !(bit 1 & access) | !copy), from the
    # spare kinds, which hold no three-input gate
    set status_address_n [gate OR2x2 eco_b_status_address $bx $by \
        [list A [find_net $eco_point(ring_address_high_zero_n)] B [find_net $eco_point(ring_address16)]]]
    set status_access_n [gate NAND2x1 eco_b_status_access $bx $by \
        [list A [find_net $eco_point(ring_address17)] B $access]]
    set status_idle [gate OR2x2 eco_b_status_idle $bx $by [list A $status_access_n B $copy_n]]
    set status_term [gate NOR2x1 eco_b_status_clamp $bx $by [list A $status_address_n B $status_idle]]
}
set status_d_old [[$status_reg findITerm D] getNet]
attach $status_reg D [gate OR2x2 eco_b_status_bit1 $bx $by [list A $status_d_old B $status_term]]

# The spare flops take the names of B's registers, so that the equivalence
# and crossing checks find them as in the RTL. Master, place and clock stay
# as they were.
lappend renames $flag clamp_flag_reg $snapshot "u_ring_cdc.snapshot_clamp_reg" $copy snap_clamp_reg
set renamed {}
foreach {inst name} $renames {
    lappend renamed "[$inst getName] $name"
    $inst rename $name
}
set edited [clock seconds]

# Spare gates and flops by change, against the specification's 30 gates for each
set counts [dict create tie,gates 0 tie,flops 0 flag,gates 0 flag,flops 0]
foreach entry $spare_log {
    set change [expr {[regexp {^(eco_b_lambda|eco_b_tie|eco_b_length|back_lambda|cost_tie)} [lindex $entry 2]] ? "tie" : "flag"}]
    set kind [expr {[string match SDFH* [lindex $entry 1]] ? "flops" : "gates"}]
    dict incr counts $change,$kind
}

proc write_report {path} {
    global start_db spare_log renamed touched counts
    set report [open $path w]
    puts $report "start database: $start_db"
    puts $report "spare cells used: [llength $spare_log]\
        (tie-break [dict get $counts tie,gates] gates and [dict get $counts tie,flops] flops,\
        clamp flag [dict get $counts flag,gates] gates and [dict get $counts flag,flops] flops)"
    puts $report [format "%-28s %-22s %-40s %s" spare master purpose "distance, um"]
    foreach entry $spare_log {
        puts $report [format "%-28s %-22s %-40s %s" {*}$entry]
    }
    puts $report ""
    puts $report "spare flops renamed: [join $renamed ", "]"
    close $report
}

if {!$route} {
    write_report $eco_dir/reports/eco_b_edited.txt
    set report [open $eco_dir/reports/eco_b_edited.txt a]
    puts $report "nets to route again: [dict size $touched]"
    foreach name [lsort [dict keys $touched]] {
        puts $report "    $name"
    }
    close $report
    write_db $eco_dir/edited.odb
    write_verilog $eco_dir/edited.v
    puts "edited without routing: [llength $spare_log] spare cells, [dict size $touched] nets to route again"
    exit
}

source flow/eco_b_vias.tcl

# Routing
# Pins that an earlier attempt found without an access point (DRT-1231) lose
# their nets' wires too, so that the router plans those nets afresh. Run
# eco-b-4 retried inside the same session after the error; that second
# detailed_route began at 21,431 violations although only one seven-pin net
# had been added, so each attempt now starts in a session of its own from
# Revision A's database (flow/make/eco_b.mk). Pins listed in
# flow/eco_b_access_pins.txt are read at the first attempt already; since
# the route holds every net that the ECO does not touch (run eco-b-8), the
# list is empty.
set blocked {}
if {[info exists ::env(ECO_ACCESS_PINS)] && [file exists $::env(ECO_ACCESS_PINS)]} {
    set file [open $::env(ECO_ACCESS_PINS)]
    foreach name [split [string trim [read $file]] \n] {
        if {$name eq "" || [string match "#*" $name]} {
            continue
        }
        # The log escapes the brackets of flattened names; the database may not
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ ""} $name]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "DRT-1231 names $name, which is not a connected pin of the design"
        }
        set net [$iterm getNet]
        if {![dict exists $touched [$net getName]]} {
            lappend blocked [$net getName]
        }
        dict set touched [$net getName] $net
    }
    close $file
}
set m1_before [m1_shapes [dict values $touched]]

# Revision A's M1-to-M2 vias on these nets, by the pin each lands on, for the
# route session to keep (flow/eco_b_vias.tcl)
set found [access_record [dict values $touched]]
set file [open $eco_dir/route_vias.txt w]
dict for {key entries} $found {
    foreach entry $entries {
        lassign $entry x y via stub
        puts $file [list $key $x $y [$via getName] $stub]
    }
}
close $file

# Every touched net loses its wires and is routed again on M2 to M7, the
# signal layers that open_checkpoint sets. The guides go into the database
# for the route session, which runs without timing views: the route's own
# masters (flow/eco_b_vias.tcl) have none, and the timing engine cannot
# swap an instance onto a master without one.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -verbose
foreach {name net} $touched {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "net $name has no route guide after the incremental global route"
    }
}
write_db $eco_dir/route_start.odb
set file [open $eco_dir/route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file

write_report $eco_dir/reports/eco_b.txt
set report [open $eco_dir/reports/eco_b.txt a]
puts $report "nets routed again: [dict size $touched]"
puts $report "of which untouched nets named by a pin in the access list: [llength $blocked] {[join $blocked " "]}"
puts $report "M1 segments and patches on these nets before: $m1_before"
puts $report "M1-to-M2 vias of Revision A on these nets: [llength [concat {*}[dict values $found]]],\
    on [dict size $found] pins; matching no pin of a touched net: [llength $::access_lost]\
    {[join $::access_lost ", "]}"
puts $report "edits, s: [expr {$edited - $start}]"
puts $report "incremental global route, s: [expr {[clock seconds] - $edited}]"
close $report
