# Which flops become scan flops, shared by the floorplan's area count and the swap

# Synchronizer instances by their RTL path
set synchronizer_patterns {u_core_reset u_ring_reset *reset_sync* *sync_cell* *_sync *_sync_*}

# SDFH twin of a plain DFFHQN of the same drive and Vt, or "" for other masters
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc is_flop {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} {
            return [expr {![string match ICG* [$master getName]]}]
        }
    }
    return 0
}

proc synchronizer_name {name} {
    global synchronizer_patterns
    foreach part [lrange [split $name "./"] 0 end-1] {
        foreach pattern $synchronizer_patterns {
            if {[string match $pattern $part]} {
                return 1
            }
        }
    }
    return 0
}

# Synthesis renames most flops, so the RTL path is looked for on the flop's
# own name, on its D net and on the nets one inverter or buffer past QN.
proc is_synchronizer {inst} {
    if {[synchronizer_name [$inst getName]]} {
        return 1
    }
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        lappend names [$net getName]
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set cell [$load getInst]
                if {![$load isInputSignal] || ![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} {
                    continue
                }
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend names [[$out getNet] getName]
                    }
                }
            }
        }
    }
    foreach name $names {
        if {[synchronizer_name $name]} {
            return 1
        }
    }
    return 0
}
