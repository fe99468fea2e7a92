# Revision B: corner spacing on M2 after the ECO's route, a scripted repair
# on the routed database
#
# The ECO's route holds every net that it does not route again as fixed
# shapes (flow/eco_b_hold.py), and the router keeps M2's corner-to-corner
# spacing to its own wires only, not to fixed shapes. Where a rerouted net's
# M2 ends on one track diagonally next to another net's M2 on the next
# track, the two convex corners stand 18 nm apart across the tracks and less
# than the rule's 20 nm along them (the technology LEF's LEF58_CORNERSPACING
# on M2, CONVEXCORNER SPACING 0.02; run eco-b-9: 11 such places in the
# routing check and 2 in the deck's M2.S.6, one with a V1 corner-to-corner
# spacing miss beside it).
#
# This stage finds each such place on the rerouted nets and lengthens the
# rerouted net's M2 along its track, under the neighbour, until the two
# shapes overlap by 18 nm along the track: they then face each other edge
# to edge at the track spacing, which meets M2's 18 nm spacing. Where the
# new end comes diagonally near a shape on the track on the other side, it
# goes on under that one as well. A lengthening is drawn only where it
# stays clear of every other shape: the end-to-end spacing (31 nm) along
# its track, the spacing (18 nm) across it, and no new corner nearer than
# 20 nm. Where both shapes belong to nets
# that the ECO routed again, either may lengthen. Only the rerouted nets'
# wires change, and only on M2.
#
# Reads ECO_BUILD_DIR/routed.odb and route_nets.txt; writes final.odb,
# final.def, final.v and reports/corners.txt.

source flow/config.tcl
source flow/eco_b_vias.tcl

set eco_dir build/amaryllis_b
if {[info exists ::env(ECO_BUILD_DIR)]} {
    set eco_dir $::env(ECO_BUILD_DIR)
}
foreach path [list $eco_dir/routed.odb $eco_dir/route_nets.txt] {
    if {![file exists $path]} {
        error "missing $path"
    }
}
read_db $eco_dir/routed.odb
set block [ord::get_db_block]
set m2 [[[ord::get_db] getTech] findLayer M2]
set m2_width [$m2 getWidth]
set m2_pitch 36
# The rules, in database units (nm), from the technology LEF's M2
set corner_spacing 20
set end_spacing 31
set spacing 18
set overlap 18
if {$m2_width != 18} {
    error "M2's width is $m2_width, not the 18 nm that this stage assumes"
}

set nets {}
set file [open $eco_dir/route_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "rerouted net $name not found"
    }
    lappend nets $net
}
close $file
set rerouted [dict create]
foreach net $nets {
    dict set rerouted [$net getName] 1
}

# Each net's M2 shapes are decoded once, and again only after a
# lengthening on it: the search asks for every neighbour of every shape
rename access_net_m2 corner_decode_m2
set corner_cache [dict create]
proc access_net_m2 {net} {
    global corner_cache
    if {![dict exists $corner_cache $net]} {
        dict set corner_cache $net [corner_decode_m2 $net]
    }
    return [dict get $corner_cache $net]
}

proc corner_grow {rect dx dy} {
    lassign $rect x0 y0 x1 y1
    return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# Gaps between two rectangles along x and y: positive apart, zero touching,
# negative overlapping
proc corner_gaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($bx0 - $ax1, $ax0 - $bx1)}] [expr {max($by0 - $ay1, $ay0 - $by1)}]]
}

proc corner_inside {x y shapes} {
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The corner of own shape r that faces other shape o diagonally, if it is a
# convex corner of the net's M2 (no other shape of the net beyond it)
proc corner_convex {r o own} {
    lassign $r rx0 ry0 rx1 ry1
    lassign $o ox0 oy0 ox1 oy1
    set sx [expr {$ox1 <= $rx0 ? -1 : 1}]
    set sy [expr {$oy1 <= $ry0 ? -1 : 1}]
    set cx [expr {$sx < 0 ? $rx0 : $rx1}]
    set cy [expr {$sy < 0 ? $ry0 : $ry1}]
    foreach {px py} [list [expr {$cx + $sx}] [expr {$cy + $sy}] [expr {$cx + $sx}] [expr {$cy - $sy}] \
        [expr {$cx - $sx}] [expr {$cy + $sy}]] {
        if {[corner_inside $px $py $own]} {
            return 0
        }
    }
    return 1
}

# Places on one net: {own-shape other-shape} pairs diagonal and nearer than
# the corner spacing in both directions, the own shape's corner convex
proc corner_places {net} {
    global corner_spacing
    set own [access_net_m2 $net]
    set places {}
    foreach r $own {
        foreach o [access_m2_near [corner_grow $r $corner_spacing $corner_spacing] $net] {
            lassign [corner_gaps $r $o] gx gy
            if {$gx > 0 && $gy > 0 && $gx < $corner_spacing && $gy < $corner_spacing && [corner_convex $r $o $own]} {
                lappend places [list $r $o]
            }
        }
    }
    return [lsort -unique $places]
}

# The other nets' shapes that a rectangle of new M2 on a net would come too
# near, each as {kind shape}: short, end (along the track), across (the
# spacing across it) or corner
proc corner_blocks {net rect} {
    global corner_spacing end_spacing spacing
    set blocks {}
    foreach s [access_m2_near [corner_grow $rect $end_spacing $corner_spacing] $net] {
        lassign [corner_gaps $rect $s] gx gy
        if {$gx <= 0 && $gy <= 0} {
            lappend blocks [list short $s]
        } elseif {$gy <= 0 && $gx < $end_spacing} {
            lappend blocks [list end $s]
        } elseif {$gx <= 0 && $gy < $spacing} {
            lappend blocks [list across $s]
        } elseif {$gx >= 0 && $gy >= 0 && $gx < $corner_spacing && $gy < $corner_spacing} {
            # Ends in line across the tracks count as corners too
            lappend blocks [list corner $s]
        }
    }
    return $blocks
}

# A lengthening of own shape r towards o that stays clear, or "". Where the
# new end comes diagonally near a shape further along on the other track
# beside it, the end goes on under that shape too, at most four times.
proc corner_clear_lengthening {net r o} {
    global overlap
    set add [corner_lengthening $r $o]
    if {$add eq ""} {
        return ""
    }
    lassign $r rx0
    lassign $o ox0 oy0 ox1
    set west [expr {$ox1 <= $rx0}]
    for {set step 0} {$step < 5} {incr step} {
        set blocks [corner_blocks $net $add]
        if {$blocks eq ""} {
            return $add
        }
        lassign $add ax0 ay0 ax1 ay1
        set end [expr {$west ? $ax0 : $ax1}]
        foreach block $blocks {
            lassign $block kind shape
            lassign $shape sx0 sy0 sx1 sy1
            if {$kind ne "corner" || ($west && $sx1 > $ax0) || (!$west && $sx0 < $ax1)} {
                return ""
            }
            # Under the shape by the overlap, or past its far end where it
            # is shorter than that
            if {$west} {
                set target [expr {$sx1 - $overlap}]
                if {$target <= $sx0} {
                    set target [expr {$sx0 - $overlap}]
                }
                set end [expr {min($end, $target)}]
            } else {
                set target [expr {$sx0 + $overlap}]
                if {$target >= $sx1} {
                    set target [expr {$sx1 + $overlap}]
                }
                set end [expr {max($end, $target)}]
            }
        }
        if {$west} {
            set add [list $end $ay0 $ax1 $ay1]
        } else {
            set add [list $ax0 $ay0 $end $ay1]
        }
    }
    return ""
}

# The M2 to add to own shape r, on its track, so that it overlaps o by the
# overlap along the track, or "" if r is not one track tall
proc corner_lengthening {r o} {
    global m2_width overlap
    lassign $r rx0 ry0 rx1 ry1
    lassign $o ox0 oy0 ox1 oy1
    if {$ry1 - $ry0 != $m2_width} {
        return ""
    }
    if {$ox1 <= $rx0} {
        return [list [expr {$ox1 - $overlap}] $ry0 [expr {min($rx1, $rx0 + $m2_width)}] $ry1]
    }
    return [list [expr {max($rx0, $rx1 - $m2_width)}] $ry0 [expr {$ox0 + $overlap}] $ry1]
}

proc corner_draw {net rect} {
    global m2 m2_width corner_cache
    dict unset corner_cache $net
    lassign $rect x0 y0 x1 y1
    set half [expr {$m2_width / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $m2 ROUTED
    $encoder addPoint [expr {$x0 + $half}] $y
    $encoder addPoint [expr {$x1 - $half}] $y
    $encoder end
}

proc corner_um {value} {
    return [format %.3f [expr {$value / 1000.0}]]
}

proc corner_where {pair} {
    lassign $pair r o
    lassign $r rx0 ry0 rx1 ry1
    lassign $o ox0 oy0 ox1 oy1
    set x [expr {$ox1 <= $rx0 ? ($ox1 + $rx0) / 2.0 : ($rx1 + $ox0) / 2.0}]
    set y [expr {$oy1 <= $ry0 ? ($oy1 + $ry0) / 2.0 : ($ry1 + $oy0) / 2.0}]
    return "[corner_um $x] [corner_um $y]"
}

# The rerouted net that owns shape o, if any: a rerouted net whose M2
# contains it
proc corner_owner {o skip} {
    global nets
    foreach net $nets {
        if {$net ne $skip && [lsearch -exact [access_net_m2 $net] $o] >= 0} {
            return $net
        }
    }
    return ""
}

# What a neighbour's shape belongs to: a cell (named), a supply rail, or a
# net's wire
proc corner_source {o} {
    lassign $o ox0 oy0 ox1 oy1
    foreach inst [access_index_find ::access_inst_boxes $o] {
        set master [$inst getMaster]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach shape $boxes {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2" &&
                [access_placed $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $o} {
                return "a shape of cell [$inst getName] ([$master getName])"
            }
        }
    }
    if {[lsearch -exact [access_index_find ::access_rail_boxes $o] $o] >= 0} {
        return "a supply rail"
    }
    return "a wire"
}

set found {}
set drawn {}
set left {}
set searched 0
set search_start [clock seconds]
foreach net $nets {
    if {[incr searched] % 20 == 0} {
        puts "eco_b_corners: $searched of [llength $nets] nets searched, [expr {[clock seconds] - $search_start}] s"
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    foreach pair [corner_places $net] {
        # An earlier lengthening on this net may have cleared the place
        if {[lsearch -exact [corner_places $net] $pair] < 0} {
            continue
        }
        lassign $pair r o
        set where [corner_where $pair]
        lappend found "[$net getName] at $where"
        set done 0
        set add [corner_clear_lengthening $net $r $o]
        if {$add ne ""} {
            corner_draw $net $add
            lappend drawn "[$net getName] at $where: M2 [join [lmap v $add {corner_um $v}] { }]"
            set done 1
        } else {
            set other [corner_owner $o $net]
            if {$other ne ""} {
                set add [corner_clear_lengthening $other $o $r]
                if {$add ne ""} {
                    corner_draw $other $add
                    lappend drawn "[$other getName] at $where: M2 [join [lmap v $add {corner_um $v}] { }]"
                    set done 1
                }
            }
        }
        if {!$done} {
            lappend left "[$net getName] at $where, against [corner_source $o]"
        }
    }
}

# What the same search finds once the lengthenings stand
set after {}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    foreach pair [corner_places $net] {
        lappend after "[$net getName] at [corner_where $pair], against [corner_source [lindex $pair 1]]"
    }
}

set fill_masters {}
foreach vt $vt_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_masters $eco_dir/final.v

set report [open $eco_dir/reports/corners.txt w]
puts $report "M2 corner places on the rerouted nets after the route: [llength $found]"
foreach line $found {
    puts $report "    $line"
}
puts $report "lengthened: [llength $drawn]"
foreach line $drawn {
    puts $report "    $line"
}
puts $report "no clear lengthening: [llength $left]"
foreach line $left {
    puts $report "    $line"
}
puts $report "M2 corner places after the lengthenings: [llength $after]"
foreach line $after {
    puts $report "    $line"
}
close $report
puts "eco_b_corners: [llength $found] places, [llength $drawn] lengthened, [llength $after] left"
