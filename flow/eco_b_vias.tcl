# Revision B's pin access that leaves M1 as it was
#
# A VIA12's M1 enclosure (18 x 22 nm) often reaches past the cell pin it
# lands on: past the end of a vertical bar, or across a horizontal bar that
# is 18 nm tall. Revision A's router put such vias where it chose, so a net
# that B routes again with other vias removes M1 where the old ones stood
# and adds it where the new ones stand, and the M1 mask changes.
#
# The procedures here keep every M1-to-M2 via of Revision A in place:
#   1. access_record, before the touched nets lose their wires: each of their
#      VIA12s is matched to the cell pin that its M1 enclosure overlaps.
#   2. access_hide: every instance with such a pin gets a master of its own
#      for the route, read from a LEF written here. In it the pin is only the
#      via's V1 cut and its M2 enclosure, at the old via's place, and the
#      pin's M1 shapes become an M1 obstruction. The router must then reach
#      the pin on M2 at exactly that place.
#   3. access_restore, after the route: each instance gets its own master
#      back, and the old VIA12 is added to its net's wire at the same place.
# A pin of M1 alone that had no via in Revision A (a spare's output, say) is
# for the route only its upright bars that a via fits in, the rest of it an
# obstruction, with a sliver of obstruction past each bar's end: the router
# then places its new via inside the pin. access_new_vias counts every VIA12
# of the touched nets that stands neither on an old via's place nor inside
# one pin rectangle.

# A rectangle of a master placed by the instance's orientation
proc access_placed {inst x0 y0 x1 y1} {
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { return [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
        MX { return [list [expr {$lx + $x0}] [expr {$ly + $height - $y1}] [expr {$lx + $x1}] [expr {$ly + $height - $y0}]] }
        MY { return [list [expr {$lx + $width - $x1}] [expr {$ly + $y0}] [expr {$lx + $width - $x0}] [expr {$ly + $y1}]] }
        R180 {
            return [list [expr {$lx + $width - $x1}] [expr {$ly + $height - $y1}] \
                [expr {$lx + $width - $x0}] [expr {$ly + $height - $y0}]]
        }
        default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
}

# A point of the die in the master's coordinates; each orientation handled
# above is its own inverse
proc access_to_master {inst x y} {
    set box [$inst getBBox]
    set dx [expr {$x - [$box xMin]}]
    set dy [expr {$y - [$box yMin]}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { return [list $dx $dy] }
        MX { return [list $dx [expr {$height - $dy}]] }
        MY { return [list [expr {$width - $dx}] $dy] }
        R180 { return [list [expr {$width - $dx}] [expr {$height - $dy}]] }
        default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
}

# Layers of a master terminal's shapes
proc access_pin_layers {mterm} {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} {
                error "a shape of [[$mterm getMaster] getName]/[$mterm getName] has no layer"
            }
            lappend layers [$layer getName]
        }
    }
    return [lsort -unique $layers]
}

# The pin's M1 rectangles on the die
proc access_pin_rects {iterm} {
    set rects {}
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M1"} {
                lappend rects [access_placed $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $rects
}

proc access_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc access_inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# The VIA12s of a net's wire: a list of {x y via}
proc access_wire_vias {net} {
    set vias {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $vias
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            if {[[$via getBottomLayer] getName] eq "M1"} {
                lappend vias [list $x $y $via]
            }
        } elseif {$code == $::odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            if {[[$via getBottomLayer] getName] eq "M1"} {
                error "net [$net getName] has a generated M1 via [$via getName], which is not handled"
            }
        }
    }
    return $vias
}

# The M1 or M2 box of a tech via about its origin
proc access_via_box {via layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "via [$via getName] has no $layer shape"
}

proc access_shift {rect x y} {
    lassign $rect x0 y0 x1 y1
    return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

# The net's M2 segments as {x0 y0 x1 y1}, ends as the wire gives them
proc access_m2_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $segments
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$layer eq "M2" && $last ne ""} {
                lappend segments [concat $last $point]
            }
            set last $point
        } elseif {$code == $::odb::dbWireDecoder_TECH_VIA || $code == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $segments
}

# A via off the M3 tracks (half a pitch off, where the cell's pin bar
# stands) cannot be the route's only way in: the router finds no access
# point on a pin no wider than the via's M2. Such a via keeps a stub of M2
# along its track to the next M3 track, on the side where Revision A's M2
# left it. Returns the stub's far x, or x itself on a track.
proc access_stub {net x y} {
    global block
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
        error "M3 has no single pattern of tracks"
    }
    lassign [$grid getGridPatternX 0] origin count step
    set offset [expr {($x - $origin) % $step}]
    if {$offset == 0} {
        return $x
    }
    set east [expr {$x - $offset + $step}]
    set west [expr {$x - $offset}]
    foreach segment [access_m2_segments $net] {
        lassign $segment x0 y0 x1 y1
        if {$y0 != $y || $y1 != $y} {
            continue
        }
        if {min($x0, $x1) < $x && max($x0, $x1) >= $x} {
            return $west
        }
        if {max($x0, $x1) > $x && min($x0, $x1) <= $x} {
            return $east
        }
    }
    return $east
}

# Step 1. Returns a dict from instance name/pin to a list of {x y via stub},
# stub being the far x of the via's M2 stub (x where there is none), and
# sets ::access_lost to the vias that match no pin of a touched net.
proc access_record {nets} {
    set ::access_lost {}
    # Every signal pin on a touched net, with its M1 rectangles, as connected
    # after the edits; a pin that left its old net is on a touched net too
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            lappend pins [list $iterm [access_pin_rects $iterm]]
        }
    }
    set found [dict create]
    foreach net $nets {
        foreach entry [access_wire_vias $net] {
            lassign $entry x y via
            set enclosure [access_shift [access_via_box $via M1] $x $y]
            set hits {}
            foreach pin $pins {
                lassign $pin iterm rects
                foreach rect $rects {
                    if {[access_overlap $enclosure $rect]} {
                        lappend hits $iterm
                        break
                    }
                }
            }
            set hits [lsort -unique $hits]
            if {[llength $hits] > 1} {
                error "a VIA12 of [$net getName] at $x $y overlaps [llength $hits] pins"
            }
            if {[llength $hits] == 0} {
                lappend ::access_lost [list [$net getName] $x $y]
                continue
            }
            set iterm [lindex $hits 0]
            dict lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                [list $x $y $via [access_stub $net $x $y]]
        }
    }
    return $found
}

proc access_um {value} {
    return [format %.4f [expr {$value / 1000.0}]]
}

proc access_lef_rect {rect} {
    return "RECT [join [lmap value $rect {access_um $value}] " "] ;"
}

# The M2 that each kept via keeps after the route, planned before it and
# drawn into the route's masters: ::access_plan maps "pin x y" to the far x
# of the via's M2 along its track, or "" for none.
#   - A via off the M3 tracks has its stub (access_stub).
#   - A via on a net that the edit left with its driver alone gets no route,
#     so it keeps a stub of one pitch (access_lone_stub), or "" where neither
#     side is clear: it is then dropped.
#   - Any other via gets a segment for V1's enclosure (access_segment), or ""
#     where neither side is clear: access_enclose then looks again after the
#     route.
# In run eco-b-7 these were found after the route, and 5 vias had no side
# clear, since the route had taken the room; they stood with M2 under its
# minimum area. A session that resumes from the routed database reads the
# plan that the route had (apply 0).
proc access_plan {path apply} {
    global block
    set ::access_plan [dict create]
    if {!$apply} {
        if {![file exists $path]} {
            error "the route's plan $path is missing"
        }
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            if {[llength $line] != 4} {
                error "unparsed line of $path: $line"
            }
            lassign $line key x y far
            dict set ::access_plan "$key $x $y" $far
        }
        close $file
        return
    }
    # First every kept via's own M2 and stub, then the rest one by one, each
    # kept clear of the others' (access_planned_clash)
    unset -nocomplain ::access_net_boxes
    set ::access_planned {}
    dict for {key entries} $::access_kept {
        set net [[$block findITerm $key] getNet]
        foreach entry $entries {
            lassign $entry x y via stub
            lappend ::access_planned [list [$net getName] [access_shift [access_via_box $via M2] $x $y]]
            if {$stub != $x} {
                lappend ::access_planned [list [$net getName] [access_stub_rect $x $stub $y]]
            }
        }
    }
    set file [open $path w]
    dict for {key entries} $::access_kept {
        set net [[$block findITerm $key] getNet]
        set lone [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
        foreach entry $entries {
            lassign $entry x y via stub
            if {$stub != $x} {
                set far $stub
            } elseif {$lone} {
                set far [access_lone_stub $net $x $y $stub]
            } else {
                set far [access_segment $net $x $y]
            }
            if {$far ne "" && $far != $x} {
                lappend ::access_planned [list [$net getName] [access_stub_rect $x $far $y]]
            }
            dict set ::access_plan "$key $x $y" $far
            puts $file [list $key $x $y $far]
        }
    }
    close $file
}

# True where a planned M2 shape of another net overlaps the zone
proc access_planned_clash {zone name} {
    if {![info exists ::access_planned]} {
        return 0
    }
    foreach entry $::access_planned {
        lassign $entry other rect
        if {$other ne $name && [access_overlap $zone $rect]} {
            return 1
        }
    }
    return 0
}

# V1 wants more M2 on one side than the via's own 5 nm (the deck's
# V1.M2.EN.2; run eco-b-7's first sign-off found 46 kept vias with 5 nm on
# both sides). Revision A's router gave each via a wire along its track or
# a patch. A kept via gets a 14 nm segment along its track (M2 from 14 nm on
# one side to 23 nm on the other with the via, 37 nm long, M2's minimum
# length, as Revision A's patches have), or else an 8 nm one (8 nm of
# enclosure, where the deck's opening by 2.5 nm on each side removes
# anything under 5 nm), on a side where no other shape comes within M2's
# end-to-end spacing along the track or its spacing across it. Returns the
# segment's far x, or "" where neither side is clear.
proc access_segment {net x y} {
    foreach far [list [expr {$x + 14}] [expr {$x - 14}] [expr {$x + 8}] [expr {$x - 8}]] {
        if {$far > $x} {
            set zone [list [expr {$x + 14}] [expr {$y - 27}] [expr {$far + 9 + 31}] [expr {$y + 27}]]
        } else {
            set zone [list [expr {$far - 9 - 31}] [expr {$y - 27}] [expr {$x - 14}] [expr {$y + 27}]]
        }
        if {[llength [access_m2_near $zone $net]] == 0 && ![access_planned_clash $zone [$net getName]]} {
            return $far
        }
    }
    return ""
}

# Step 2. Writes the route's masters to LEF, reads them and swaps each
# instance onto its own. Returns a list of {instance route-master master}.
proc access_hide {nets found lef_path plan_path {apply 1}} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    if {$dbu != 1000} {
        error "access_hide writes LEF for 1000 database units a micron, not $dbu"
    }
    # Targets by instance; ::access_kept gets the pins whose old vias stay,
    # ::access_upper the pins with shapes above M1 that had a VIA12,
    # ::access_free the pins without one, ::access_unbarred those of them
    # with no bar that a via fits in
    set by_inst [dict create]
    set ::access_kept [dict create]
    set ::access_upper {}
    set ::access_free {}
    set ::access_unbarred {}
    set tech [[ord::get_db] getTech]
    lassign [access_via_box [$tech findVia VIA12] M1] vx0 vy0 vx1 vy1
    set via_width [expr {$vx1 - $vx0}]
    set via_height [expr {$vy1 - $vy0}]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            set key "[[$iterm getInst] getName]/[$mterm getName]"
            if {![dict exists $found $key]} {
                # A signal pin on M1 alone without a via in Revision A: the
                # router may place its via only where it fits inside
                if {[$mterm getSigType] ni {POWER GROUND} && [access_pin_layers $mterm] eq "M1"} {
                    dict lappend by_inst [[$iterm getInst] getName] [list $mterm {}]
                    lappend ::access_free $key
                }
                continue
            }
            # A pin with shapes above M1 (a scan enable's M2 bar) keeps them
            # all, since the router may reach it on M2; its old via is kept
            # only where it lies inside the pin, as access_new_vias counts
            if {[access_pin_layers $mterm] ne "M1"} {
                foreach entry [dict get $found $key] {
                    lassign $entry x y via
                    set enclosure [access_shift [access_via_box $via M1] $x $y]
                    set inside 0
                    foreach rect [access_pin_rects $iterm] {
                        if {[access_inside $enclosure $rect]} {
                            set inside 1
                        }
                    }
                    lappend ::access_upper [list $key [access_um $x] [access_um $y] $inside]
                }
                continue
            }
            dict set ::access_kept $key [dict get $found $key]
            dict lappend by_inst [[$iterm getInst] getName] [list $mterm [dict get $found $key]]
        }
    }
    access_plan $plan_path $apply
    set lef [open $lef_path w]
    puts $lef "VERSION 5.8 ;"
    puts $lef "BUSBITCHARS \"\[\]\" ;"
    puts $lef "DIVIDERCHAR \"/\" ;"
    puts $lef "UNITS\n  DATABASE MICRONS 1000 ;\nEND UNITS\n"
    set swaps {}
    set index 0
    dict for {name targets} $by_inst {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        set clone "[$master getName]_route_[incr index]"
        set target_pins [dict create]
        foreach target $targets {
            dict set target_pins [[lindex $target 0] getName] [lindex $target 1]
        }
        puts $lef "MACRO $clone"
        puts $lef "  CLASS CORE ;"
        lassign [$master getOrigin] ox oy
        if {$ox != 0 || $oy != 0} {
            error "master [$master getName] has its origin at $ox $oy"
        }
        puts $lef "  ORIGIN 0 0 ;"
        puts $lef "  SIZE [access_um [$master getWidth]] BY [access_um [$master getHeight]] ;"
        set symmetry {}
        if {[$master getSymmetryX]} { lappend symmetry X }
        if {[$master getSymmetryY]} { lappend symmetry Y }
        if {[$master getSymmetryR90]} { lappend symmetry R90 }
        if {$symmetry ne ""} {
            puts $lef "  SYMMETRY [join $symmetry " "] ;"
        }
        if {[$master getSite] ne "NULL"} {
            puts $lef "  SITE [[$master getSite] getName] ;"
        }
        set obstructions {}
        foreach mterm [$master getMTerms] {
            puts $lef "  PIN [$mterm getName]"
            puts $lef "    DIRECTION [$mterm getIoType] ;"
            puts $lef "    USE [$mterm getSigType] ;"
            if {[dict exists $target_pins [$mterm getName]] && [dict get $target_pins [$mterm getName]] eq ""} {
                # A free pin is only its upright bars that a via fits in,
                # the rest an obstruction; a sliver of obstruction past
                # each bar's end keeps a via from reaching over it
                set bars {}
                set rest {}
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        if {[$shape getDX] == $via_width && [$shape getDY] >= $via_height} {
                            lappend bars $rect
                        } else {
                            lappend rest $rect
                        }
                    }
                }
                if {$bars eq ""} {
                    lappend ::access_unbarred "$name/[$mterm getName]"
                    set bars $rest
                    set rest {}
                }
                puts $lef "    PORT"
                foreach rect $bars {
                    puts $lef "      LAYER M1 ;"
                    puts $lef "        [access_lef_rect $rect]"
                }
                puts $lef "    END"
                foreach rect $rest {
                    lappend obstructions [concat M1 $rect]
                }
                if {$::access_unbarred eq "" || [lindex $::access_unbarred end] ne "$name/[$mterm getName]"} {
                    # Slivers past the ends and along both sides: in run
                    # eco-b-7, with the end caps alone, a new via on a spare
                    # BUFx4's output stood 3 nm beside its bar
                    foreach rect $bars {
                        lassign $rect x0 y0 x1 y1
                        foreach cap [list [list $x0 $y1 $x1 [expr {$y1 + 1}]] [list $x0 [expr {$y0 - 1}] $x1 $y0] \
                            [list [expr {$x0 - 1}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + 1}] $y1]] {
                            set clear 1
                            foreach bar $bars {
                                if {[access_overlap $cap $bar]} {
                                    set clear 0
                                }
                            }
                            if {$clear} {
                                lappend obstructions [concat M1 $cap]
                            }
                        }
                    }
                }
            } elseif {[dict exists $target_pins [$mterm getName]]} {
                puts $lef "    PORT"
                foreach entry [dict get $target_pins [$mterm getName]] {
                    lassign $entry x y via stub
                    lassign [access_to_master $inst $x $y] mx my
                    foreach layer {V1 M2} {
                        puts $lef "      LAYER $layer ;"
                        puts $lef "        [access_lef_rect [access_shift [access_via_box $via $layer] $mx $my]]"
                    }
                    # The stub or segment of M2 that the via keeps after the
                    # route is part of the pin, so the router keeps clear of it
                    set far [dict get $::access_plan "$name/[$mterm getName] $x $y"]
                    if {$far ne "" && $far != $x} {
                        lassign [access_to_master $inst $far $y] sx sy
                        puts $lef "      LAYER M2 ;"
                        puts $lef "        [access_lef_rect [access_stub_rect $mx $sx $my]]"
                    }
                }
                puts $lef "    END"
                foreach mpin [$mterm getMPins] {
                    foreach shape [$mpin getGeometry] {
                        lappend obstructions [list M1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            } else {
                foreach mpin [$mterm getMPins] {
                    puts $lef "    PORT"
                    foreach shape [$mpin getGeometry] {
                        puts $lef "      LAYER [[$shape getTechLayer] getName] ;"
                        puts $lef "        [access_lef_rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]"
                    }
                    puts $lef "    END"
                }
            }
            puts $lef "  END [$mterm getName]"
        }
        foreach shape [$master getObstructions] {
            if {[$shape getTechLayer] eq "NULL"} {
                error "an obstruction of [$master getName] has no layer"
            }
            lappend obstructions [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]
        }
        if {$obstructions ne ""} {
            puts $lef "  OBS"
            foreach obstruction $obstructions {
                puts $lef "    LAYER [lindex $obstruction 0] ;"
                puts $lef "      [access_lef_rect [lrange $obstruction 1 end]]"
            }
            puts $lef "  END"
        }
        puts $lef "END $clone\n"
        lappend swaps [list $name $clone [$master getName]]
    }
    puts $lef "END LIBRARY"
    close $lef
    # A session that resumes from the routed database (apply 0) finds the
    # route's masters there already
    if {!$apply} {
        return $swaps
    }
    read_lef -library $lef_path
    foreach swap $swaps {
        lassign $swap name clone original
        access_swap [$block findInst $name] $clone
    }
    return $swaps
}

# The stub's M2 from x0 to x1 at y, with the wire's default extension of
# half its width at both ends
proc access_stub_rect {x0 x1 y} {
    set half [expr {[[[[ord::get_db] getTech] findLayer M2] getWidth] / 2}]
    return [list [expr {min($x0, $x1) - $half}] [expr {$y - $half}] [expr {max($x0, $x1) + $half}] [expr {$y + $half}]]
}

proc access_swap {inst name} {
    set master NULL
    foreach lib [[ord::get_db] getLibs] {
        set master [$lib findMaster $name]
        if {$master ne "NULL"} {
            break
        }
    }
    if {$master eq "NULL"} {
        error "master $name not found"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
        error "[$inst getName] could not take master $name"
    }
    $inst setDoNotTouch $held
}

# True where one of the net's M2 segments, M2 patches or via M2 boxes
# overlaps the rectangle
proc access_m2_reaches {net rect} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    set width 0
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
            set width [expr {[[$decoder getLayer] getWidth] / 2}]
        } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$layer eq "M2"} {
                set segment [list [expr {$x - $width}] [expr {$y - $width}] [expr {$x + $width}] [expr {$y + $width}]]
                if {$last ne ""} {
                    lassign $last px py
                    set segment [list [expr {min($x, $px) - $width}] [expr {min($y, $py) - $width}] \
                        [expr {max($x, $px) + $width}] [expr {max($y, $py) + $width}]]
                }
                if {[access_overlap $segment $rect]} {
                    return 1
                }
            }
            set last [list $x $y]
        } elseif {$code == $::odb::dbWireDecoder_TECH_VIA || $code == $::odb::dbWireDecoder_VIA} {
            # The router's vias are often its own (generated) ones
            if {$code == $::odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            set layer [[$decoder getLayer] getName]
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                    lassign $last px py
                    if {[access_overlap [access_shift [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $px $py] \
                        $rect]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Bins of 10 um for access_m2_near: nets with a wire by their pins' box
# grown by the margin, instances by their box, and the supply nets' M2
# boxes. Each is a dict from "column row" to entries; access_index_find
# gives the entries of the bins that a rectangle touches, each once.
proc access_index {margin} {
    global block
    set ::access_net_boxes [dict create]
    set ::access_inst_boxes [dict create]
    set ::access_rail_boxes [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set box [$net getTermBBox]
        set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        access_index_add ::access_net_boxes $rect [concat [list $net] $rect]
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        access_index_add ::access_inst_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $inst
    }
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    access_index_add ::access_rail_boxes $rect $rect
                }
            }
        }
    }
}

proc access_index_add {name rect entry} {
    upvar #0 $name index
    lassign $rect x0 y0 x1 y1
    for {set column [expr {$x0 / 10000}]} {$column <= $x1 / 10000} {incr column} {
        for {set row [expr {$y0 / 10000}]} {$row <= $y1 / 10000} {incr row} {
            dict lappend index "$column $row" $entry
        }
    }
}

proc access_index_find {name rect} {
    upvar #0 $name index
    lassign $rect x0 y0 x1 y1
    set found [dict create]
    for {set column [expr {$x0 / 10000}]} {$column <= $x1 / 10000} {incr column} {
        for {set row [expr {$y0 / 10000}]} {$row <= $y1 / 10000} {incr row} {
            if {[dict exists $index "$column $row"]} {
                foreach entry [dict get $index "$column $row"] {
                    dict set found $entry 1
                }
            }
        }
    }
    return [dict keys $found]
}

# A wire's patches (RECT operations) as offsets {dx0 dy0 dx1 dy1} from their
# point, in the order the wire stores them. The decoder gives a patch's
# offsets only through output arguments, which Tcl cannot read, so they come
# from the wire's stored words (odb's dbWireOpcodes.h: the low five bits name
# the operation, RECT 14 with three OPERAND 11 words after it).
proc access_patch_offsets {wire} {
    set offsets {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 0x1F) == 14} {
            set offset [list [$wire getData $index]]
            for {set k 1} {$k <= 3} {incr k} {
                if {$index + $k >= $length || ([$wire getOpcode [expr {$index + $k}]] & 0x1F) != 11} {
                    error "wire of [[$wire getNet] getName]: RECT at word $index without its operands"
                }
                lappend offset [$wire getData [expr {$index + $k}]]
            }
            lappend offsets $offset
            incr index 3
        }
    }
    return $offsets
}

# One net's M2 shapes: its wire's segments (at the width of its non-default
# rule where it has one), its vias' M2 and the router's patches
proc access_net_m2 {net} {
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set shapes {}
    set half [expr {[$m2 getWidth] / 2}]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getLayerRule $m2] ne "NULL"} {
        set half [expr {[[$rule getLayerRule $m2] getWidth] / 2}]
    }
    set patches [access_patch_offsets [$net getWire]]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {$layer eq "M2"} {
                if {$last eq ""} {
                    set last [list $x $y]
                }
                lassign $last px py
                lappend shapes [list [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                    [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
            }
            set last [list $x $y]
        } elseif {$code == $::odb::dbWireDecoder_TECH_VIA || $code == $::odb::dbWireDecoder_VIA} {
            if {$code == $::odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
            } else {
                set via [$decoder getVia]
            }
            set layer [[$decoder getLayer] getName]
            if {$last ne ""} {
                lassign $last px py
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
                        lappend shapes [access_shift [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $px $py]
                    }
                }
            }
        } elseif {$code == $::odb::dbWireDecoder_RECT} {
            if {$patches eq ""} {
                error "wire of [$net getName]: more patches decoded than stored"
            }
            set patches [lassign $patches offset]
            if {$layer eq "M2"} {
                if {$last eq ""} {
                    error "wire of [$net getName]: a patch before any point"
                }
                lassign $last px py
                lassign $offset dx0 dy0 dx1 dy1
                lappend shapes [list [expr {$px + min($dx0, $dx1)}] [expr {$py + min($dy0, $dy1)}] \
                    [expr {$px + max($dx0, $dx1)}] [expr {$py + max($dy0, $dy1)}]]
            }
        }
    }
    return $shapes
}

# The M2 shapes of the die inside a rectangle: other nets' wires (at the
# width of a non-default rule where the net has one), their vias' M2, the
# router's patches, cell shapes on M2 and the supply rails. Nets are looked
# for within 5 um of their pins' box. Until run eco-b-7 a net with a rule
# counted at double width on M2, where the clock tree's rule keeps the
# default width, and a patch as 50 nm about its point: run eco-b-8's plan
# then found no side clear at 18 kept vias.
proc access_m2_near {rect skip} {
    global block
    lassign $rect zx0 zy0 zx1 zy1
    set shapes {}
    set margin 5000
    if {![info exists ::access_net_boxes]} {
        access_index $margin
    }
    foreach entry [access_index_find ::access_net_boxes $rect] {
        lassign $entry net bx0 by0 bx1 by1
        if {$net eq $skip || $bx0 > $zx1 || $bx1 < $zx0 || $by0 > $zy1 || $by1 < $zy0} {
            continue
        }
        lappend shapes {*}[access_net_m2 $net]
    }
    foreach inst [access_index_find ::access_inst_boxes $rect] {
        set box [$inst getBBox]
        if {[$box xMin] > $zx1 || [$box xMax] < $zx0 || [$box yMin] > $zy1 || [$box yMax] < $zy0} {
            continue
        }
        set master [$inst getMaster]
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        }
        foreach shape $boxes {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2"} {
                lappend shapes [access_placed $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    lappend shapes {*}[access_index_find ::access_rail_boxes $rect]
    set near {}
    foreach shape $shapes {
        if {[access_overlap $shape $rect]} {
            lappend near $shape
        }
    }
    return $near
}

# A net that the edit left with its driver alone gets no route, so its kept
# via would stand with 28 x 18 nm of M2, under M2's minimum length (37 nm)
# and area (666 nm2). It gets a stub along its track to the next M3 track
# (41 x 18 nm with the via), on a side where no other shape comes within
# M2's end-to-end spacing (31 nm) along the track or its spacing (18 nm)
# across it. Returns the stub's far x, or "" where neither side is clear.
proc access_lone_stub {net x y stub} {
    global block
    if {$stub != $x} {
        return $stub
    }
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M3]]
    lassign [$grid getGridPatternX 0] origin count step
    foreach far [list [expr {$x + $step}] [expr {$x - $step}]] {
        set body [list [expr {min($x - 14, $far - 9)}] [expr {$y - 9}] [expr {max($x + 14, $far + 9)}] [expr {$y + 9}]]
        lassign $body bx0 by0 bx1 by1
        if {$far > $x} {
            set zone [list [expr {$x + 14}] [expr {$by0 - 18}] [expr {$bx1 + 31}] [expr {$by1 + 18}]]
        } else {
            set zone [list [expr {$bx0 - 31}] [expr {$by0 - 18}] [expr {$x - 14}] [expr {$by1 + 18}]]
        }
        if {[llength [access_m2_near $zone $net]] == 0 && ![access_planned_clash $zone [$net getName]]} {
            return $far
        }
    }
    return ""
}

# Step 3. Gives each instance its master back and adds the old VIA12s to the
# nets' wires, each with the M2 that access_plan gave it. Returns the number
# of vias added; a via that no M2 of its net reaches is an error. Counts
# go to ::access_stubs (off the M3 tracks), ::access_segments (for V1's
# enclosure), ::access_lone (on nets that the edit left with their driver
# alone) and ::access_dropped (such vias with neither side clear, not kept).
proc access_restore {swaps} {
    set found $::access_kept
    set ::access_stubs 0
    set ::access_segments 0
    set ::access_lone {}
    set ::access_dropped {}
    global block
    set tech [[ord::get_db] getTech]
    set m2 [$tech findLayer M2]
    set added 0
    set unreached {}
    foreach swap $swaps {
        lassign $swap name clone original
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $original} {
            access_swap $inst $original
        }
        foreach iterm [$inst getITerms] {
            set key "$name/[[$iterm getMTerm] getName]"
            if {![dict exists $found $key] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set lone [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
            foreach entry [dict get $found $key] {
                lassign $entry x y via stub
                set far [dict get $::access_plan "$key $x $y"]
                if {$lone} {
                    if {$far eq ""} {
                        lappend ::access_dropped "$key at [access_um $x] [access_um $y]"
                        continue
                    }
                    lappend ::access_lone "$key at [access_um $x] [access_um $y]"
                    set reached 1
                } else {
                    set reached [access_m2_reaches $net [access_shift [access_via_box $via M2] $x $y]]
                    if {$far ne "" && $far != $x && !$reached} {
                        set reached [access_m2_reaches $net [access_stub_rect $x $far $y]]
                    }
                }
                if {!$reached} {
                    lappend unreached "$key at [access_um $x] [access_um $y]"
                    continue
                }
                set encoder [odb::dbWireEncoder]
                if {[$net getWire] eq "NULL"} {
                    $encoder begin [odb::dbWire_create $net]
                } else {
                    $encoder append [$net getWire]
                }
                $encoder newPath $m2 ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $via
                $encoder end
                if {$far ne "" && $far != $x} {
                    $encoder append [$net getWire]
                    $encoder newPath $m2 ROUTED
                    $encoder addPoint $x $y
                    $encoder addPoint $far $y
                    $encoder end
                    if {$stub != $x} {
                        incr ::access_stubs
                    } elseif {!$lone} {
                        incr ::access_segments
                    }
                }
                incr added
            }
        }
    }
    if {$unreached ne ""} {
        error "the route does not reach [llength $unreached] kept vias on M2: [join $unreached ", "]"
    }
    return $added
}

# VIA12s of the nets that stand neither where Revision A had one nor inside
# one M1 rectangle of a pin of their net: a list of {net x y}
proc access_new_vias {nets} {
    set kept [dict create]
    dict for {key entries} $::access_kept {
        foreach entry $entries {
            dict set kept "[lindex $entry 0] [lindex $entry 1]" 1
        }
    }
    set outside {}
    foreach net $nets {
        set rects {}
        foreach iterm [$net getITerms] {
            lappend rects {*}[access_pin_rects $iterm]
        }
        foreach entry [access_wire_vias $net] {
            lassign $entry x y via
            if {[dict exists $kept "$x $y"]} {
                continue
            }
            set enclosure [access_shift [access_via_box $via M1] $x $y]
            set inside 0
            foreach rect $rects {
                if {[access_inside $enclosure $rect]} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend outside [list [$net getName] [access_um $x] [access_um $y]]
            }
        }
    }
    return $outside
}

# M1 segments and patches of the touched nets. Via enclosures are not
# counted here; in run eco-b-5 the GDS comparison found that the new vias'
# M1 enclosures reach past the pins' shapes, so this count alone does not
# show M1 unchanged (make own-gds_layers does).
proc m1_shapes {nets} {
    set decoder [odb::dbWireDecoder]
    set path_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]
    set point_codes [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set via_codes [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set layer ""
        set drawing 0
        while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$code in $path_codes} {
                set layer [[$decoder getLayer] getName]
                set drawing 0
            } elseif {$code in $point_codes} {
                if {$drawing && $layer eq "M1"} {
                    incr count
                }
                set drawing 1
            } elseif {$code in $via_codes} {
                set layer [[$decoder getLayer] getName]
                set drawing 1
            } elseif {$code == $::odb::dbWireDecoder_RECT && [[$decoder getLayer] getName] eq "M1"} {
                incr count
            }
        }
    }
    return $count
}


# After the route, a kept via that access_plan found no side for gets a
# segment (access_segment) where the route left room, unless its net's M2
# runs on past it on its track. Returns the number of segments added;
# ::access_unenclosed lists the vias where neither side is clear.
proc access_enclose {} {
    global block
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set ::access_unenclosed {}
    # The routed nets' wires count now
    unset -nocomplain ::access_net_boxes
    set ::access_planned {}
    set added 0
    dict for {key entries} $::access_kept {
        set iterm [$block findITerm $key]
        if {$iterm eq "NULL"} {
            error "kept via's pin $key not found"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set lone [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
        foreach entry $entries {
            lassign $entry x y via stub
            if {$stub != $x || $lone || [dict get $::access_plan "$key $x $y"] ne "" || [$net getWire] eq "NULL"} {
                continue
            }
            set covered 0
            foreach segment [access_m2_segments $net] {
                lassign $segment x0 y0 x1 y1
                if {$y0 == $y && $y1 == $y && min($x0, $x1) <= $x && max($x0, $x1) >= $x &&
                    (max($x0, $x1) >= $x + 5 || min($x0, $x1) <= $x - 5)} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                continue
            }
            set far [access_segment $net $x $y]
            set placed [expr {$far ne ""}]
            if {$placed} {
                set encoder [odb::dbWireEncoder]
                $encoder append [$net getWire]
                $encoder newPath $m2 ROUTED
                $encoder addPoint $x $y
                $encoder addPoint $far $y
                $encoder end
                incr added
            }
            if {!$placed} {
                lappend ::access_unenclosed "$key at [access_um $x] [access_um $y]"
            }
        }
    }
    return $added
}
