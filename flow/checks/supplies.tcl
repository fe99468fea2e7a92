# Supplies of the placed design: every supply pin on VDD or VSS, each net in one piece

source flow/checks/common.tcl

read_db [database_under_test]
set block [ord::get_db_block]

# Nets
foreach name {VDD VSS} {
    set net [$block findNet $name]
    verdict "$name net" [expr {$net ne "NULL" && [$net isSpecial]}] \
        [expr {$net eq "NULL" ? "missing" : "special [$net isSpecial], [$net getSigType]"}]
}
set strays {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net getName] ni {VDD VSS}} {
        lappend strays [$net getName]
    }
}
verdict "other supply nets" [expr {[llength $strays] == 0}] "[llength $strays] {[lrange $strays 0 9]}"

# Pins by kind of instance
set kinds {macro tap cell}
foreach kind $kinds {
    set pins($kind) 0
    set loose($kind) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
        set kind tap
    } else {
        set kind cell
    }
    set found {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr pins($kind)
        lappend found $type
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend loose($kind) "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {"POWER" ni $found || "GROUND" ni $found} {
        lappend loose($kind) "[$inst getName] has no supply pair"
    }
}
foreach kind $kinds {
    verdict "$kind pins" [expr {$pins($kind) > 0 && [llength $loose($kind)] == 0}] \
        "$pins($kind) supply pins, [llength $loose($kind)] off their net {[lrange $loose($kind) 0 4]}"
}

# Shapes: check_power_grid finds straps, rails and pins that no path of
# metal and vias joins to the rest of the net
foreach name {VDD VSS} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $name} connected]
    set log [utl::teeStringEnd]
    set pieces [regexp -all -line {PSM-00(38|39)} $log]
    set outcome [expr {$status ? "stopped with $connected" : "gave $connected"}]
    verdict "$name in one piece" [expr {$status == 0 && $connected == 1 && $pieces == 0}] \
        "check_power_grid $outcome, $pieces unconnected shapes or instances reported"
}

finish supplies
