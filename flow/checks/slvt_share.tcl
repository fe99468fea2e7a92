# SLVT share of the standard cells, at most a quarter

source flow/checks/common.tcl

set limit 0.25

# Every standard cell counts, ties, spares, tree and repair buffers
# included. Taps, end caps, fillers and decaps are left out: they have no
# function, and fillers alone would dilute the share.
if {[catch {
    set path [database_under_test]
    read_db $path
    set block [ord::get_db_block]

    array set count {L 0 R 0 SL 0}
    set skipped 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set type [$master getType]
        if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
            incr skipped
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - flavour]} {
            lappend unknown "[$inst getName] ([$master getName], $type)"
            continue
        }
        incr count($flavour)
    }
    if {[llength $unknown] > 0} {
        error "[llength $unknown] cells of no known flavour {[join [lrange $unknown 0 4] ", "]}"
    }
    set total [expr {$count(L) + $count(R) + $count(SL)}]
    if {$total == 0} {
        error "no standard cell in $path"
    }

    set share [expr {double($count(SL)) / $total}]
    set figures [format "SLVT %.2f%% of %d cells (LVT %d, RVT %d, SLVT %d, %d physical cells left out), limit %.0f%%, %s" \
        [expr {100 * $share}] $total $count(L) $count(R) $count(SL) $skipped [expr {100 * $limit}] $path]
    verdict slvt_share [expr {$share <= $limit}] $figures
} message]} {
    verdict slvt_share 0 "the check did not run: $message"
}
finish slvt_share
