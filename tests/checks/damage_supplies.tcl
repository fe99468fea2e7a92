# Broken supplies: a tap and a macro off their nets, and a VDD strap that touches nothing

source tests/checks/damaged_copy.tcl

set tap ""
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set tap $inst
        break
    }
}
if {$tap eq ""} {
    error "no tap cell"
}
[$tap findITerm VDD] disconnect

set macro [find_instance {u_cost_table.g_bank\[2\].u_bank.u_macro}]
foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
    }
}

# A short M7 strap in the die margin, clear of every other shape
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
set m7 [[[ord::get_db] getTech] findLayer M7]
odb::dbSBox_create $strap $m7 [expr {1 * $dbu}] [expr {20 * $dbu}] [expr {1 * $dbu + 544}] [expr {40 * $dbu}] STRIPE

write_damaged
