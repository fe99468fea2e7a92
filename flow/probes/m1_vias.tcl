# Counts the M1-to-M2 vias (VIA12) of a routed database whose M1 enclosure
# does not lie inside one M1 rectangle of a pin of the same net. Such a via
# adds M1 outside the cells' own shapes, so routing its net again changes
# the M1 mask. A via inside the union of two touching pin rectangles is
# counted too, so the count is an upper bound.
#
#   env CHECK_DB=build/amaryllis/9_route.odb openroad -exit -no_init flow/probes/m1_vias.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    error "CHECK_DB must name a routed database"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set decoder [odb::dbWireDecoder]

# A pin rectangle of the master placed by the instance's orientation
proc placed_rect {inst rect} {
    lassign $rect x0 y0 x1 y1
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        R0 { return [list [expr {$lx + $x0}] [expr {$ly + $y0}] [expr {$lx + $x1}] [expr {$ly + $y1}]] }
        MX { return [list [expr {$lx + $x0}] [expr {$ly + $height - $y1}] [expr {$lx + $x1}] [expr {$ly + $height - $y0}]] }
        MY { return [list [expr {$lx + $width - $x1}] [expr {$ly + $y0}] [expr {$lx + $width - $x0}] [expr {$ly + $y1}]] }
        R180 { return [list [expr {$lx + $width - $x1}] [expr {$ly + $height - $y1}] [expr {$lx + $width - $x0}] [expr {$ly + $height - $y0}]] }
        default { error "orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
}

set total 0
set outside 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set rects {}
    foreach iterm [$net getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M1"} {
                    lappend rects [placed_rect [$iterm getInst] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
            }
        }
    }
    $decoder begin [$net getWire]
    set x 0
    set y 0
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            if {[[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            incr total
            set enclosure {}
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
                    set enclosure [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            if {$enclosure eq ""} {
                error "via [$via getName] has no M1 shape"
            }
            lassign $enclosure ex0 ey0 ex1 ey1
            set inside 0
            foreach rect $rects {
                lassign $rect rx0 ry0 rx1 ry1
                if {$ex0 >= $rx0 && $ey0 >= $ry0 && $ex1 <= $rx1 && $ey1 <= $ry1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                incr outside
            }
        }
    }
}
if {$total == 0} {
    error "no M1-to-M2 via found"
}
puts "M1-to-M2 vias: $total, enclosure outside every single pin rectangle: $outside"
