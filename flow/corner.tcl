# One corner in a session
# With several corners loaded, OpenSTA can mix their clock latencies, so every
# figure that the run table quotes comes from a session with one corner.

source flow/config.tcl

proc open_one_corner {path corner} {
    global corner_names sdc_file
    if {$corner ni $corner_names} {
        error "unknown corner $corner, expected one of $corner_names"
    }
    if {![file exists $path]} {
        error "missing checkpoint $path"
    }
    set corner_names [list $corner]
    define_corners $corner
    foreach liberty [corner_liberty_files $corner] {
        if {![file exists $liberty]} {
            error "missing Liberty $liberty"
        }
        read_liberty -corner $corner $liberty
    }
    read_db $path
    set ::clock_tree_built 1
    read_sdc $sdc_file
    apply_dont_use
    apply_layer_rc
    apply_routing_layers
}

# Parasitics from a SPEF when one is named, else the placement estimate
proc load_parasitics {spef} {
    if {$spef eq ""} {
        estimate_parasitics -placement
        return placement
    }
    if {![file exists $spef]} {
        error "missing parasitics $spef"
    }
    read_spef $spef
    return [file tail $spef]
}
