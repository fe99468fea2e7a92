# Physical flow settings shared by every OpenROAD stage

if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Build locations
set design_name amaryllis
set build_dir build/amaryllis
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
set report_dir $build_dir/reports
set netlist $build_dir/synth.v
set sdc_file constraints/flow.sdc
if {[info exists ::env(FLOW_SDC)]} {
    set sdc_file $::env(FLOW_SDC)
}
file mkdir $report_dir

# Cell flavours, LVT first
set vt_flavours {L R SL}
set primary_vt L
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$primary_vt
set tie_low_master TIELOx1_ASAP7_75t_$primary_vt
set tie_low_port L

# Liberty by corner
set corner_names {ss tt ff}
array set corner_tag {ss SS tt TT ff FF}
set macro_masters {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64}

proc corner_liberty_files {corner} {
    global library_dir vt_flavours corner_tag macro_masters
    set tag $corner_tag($corner)
    set files {}
    foreach vt $vt_flavours {
        set flavour ${vt}VT
        foreach group {AO OA SIMPLE} {
            lappend files $library_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_211120.lib.gz
        }
        lappend files $library_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        lappend files $library_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    # The macros ship one typical view, which serves every corner
    foreach macro $macro_masters {
        lappend files $library_dir/$macro.lib
    }
    return $files
}

# LEF, technology first
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lef_files $lef_dir/$macro.lef
}

# Routing layers
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set power_layers {M8 M9}

# Cells the tools must not add
set dont_use_patterns {
    DFFHQx4_ASAP7*
    DFFLQ*_ASAP7*
    SDFL*_ASAP7*
    *x1p*_ASAP7*
    *xp*_ASAP7*
}
# Delay cells are wanted for hold at the macro pins, so HB* is exempt from the *xp* ban
set dont_use_exempt {HB*_ASAP7*}

# Placement
set core_utilization 0.52
set spare_fraction 0.02
set aspect_ratio 1.5
# The core outline is held at the size that 52% starting utilization with
# spares gave at 1.5:1 on whole row pairs and site pairs for the netlist of
# the first layouts, 225.504 x 150.660 um (die 229.824 x 154.980 um): the
# chip top reserves this outline, and the sign-off limit on die area is
# taken from it. The floorplan reports the utilization that the current
# netlist gives in it, and the own utilization check holds that to 52% in
# whole percent, spares included.
set core_outline {225.504 150.660}
set region_density_limit 0.65
set tap_distance 25
set place_density 0.60

proc read_flow_libraries {} {
    global corner_names lef_files
    foreach path $lef_files {
        if {![file exists $path]} {
            error "missing LEF $path"
        }
    }
    define_corners {*}$corner_names
    foreach corner $corner_names {
        foreach path [corner_liberty_files $corner] {
            if {![file exists $path]} {
                error "missing Liberty $path"
            }
            read_liberty -corner $corner $path
        }
    }
}

proc read_flow_lefs {} {
    global lef_files
    foreach path $lef_files {
        read_lef $path
    }
}

proc apply_dont_use {} {
    global dont_use_patterns dont_use_exempt
    set exempt {}
    foreach pattern $dont_use_exempt {
        foreach cell [get_lib_cells -quiet */$pattern] {
            dict set exempt [get_full_name $cell] 1
        }
    }
    set barred {}
    foreach pattern $dont_use_patterns {
        foreach cell [get_lib_cells -quiet */$pattern] {
            if {![dict exists $exempt [get_full_name $cell]]} {
                lappend barred $cell
            }
        }
    }
    set_dont_use $barred
    return [llength $barred]
}

# Layer RC from the platform's correlation, scaled to this design's extraction
proc apply_layer_rc {} {
    global platform_dir corner_names
    source $platform_dir/setRC.tcl

    # Global route estimate. On the worst setup paths of the routed design,
    # the platform's values for M2 to M7 made the wire delay 11 ps short per
    # path against extraction. Both R and C of those layers are therefore
    # raised by 7%, which brings the estimate's WNS to extraction's.
    set route_scale 1.07
    set route_layers {
        M2 4.62311e-2 1.84542e-1
        M3 3.63251e-2 1.53955e-1
        M4 2.03083e-2 1.89434e-1
        M5 1.93005e-2 1.71593e-1
        M6 1.18619e-2 1.76146e-1
        M7 1.25311e-2 1.47030e-1
    }
    foreach corner $corner_names {
        foreach {layer resistance capacitance} $route_layers {
            set_layer_rc -corner $corner -layer $layer \
                -resistance [expr {$resistance * $route_scale}] \
                -capacitance [expr {$capacitance * $route_scale}]
        }
        # The platform leaves M8 and M9 without resistance, which stops the
        # drop analysis, so they get the extraction rules' sheet values here.
        set_layer_rc -corner $corner -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
        set_layer_rc -corner $corner -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    }

    # Placement estimate. The long nets of the worst paths are routed on M2
    # and M3, so signal wires take the mean resistance of those two layers
    # (41.3 ohm/um) in place of the platform's 32.3 ohm/um average.
    set_wire_rc -signal -resistance 4.13e-2 -capacitance 1.73323e-1

    # Clock nets run on M5 and above, far below the platform's 51 ohm/um
    # average. They take M5's values as scaled above.
    set_wire_rc -clock -layer M5
}

proc apply_routing_layers {} {
    global min_signal_layer max_signal_layer min_clock_layer max_clock_layer
    set_routing_layers -signal $min_signal_layer-$max_signal_layer \
        -clock $min_clock_layer-$max_clock_layer
}

# Supplies on every cell, taps and tie cells included
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# Open a checkpoint with its timing views
proc open_checkpoint {path} {
    global sdc_file
    if {![file exists $path]} {
        error "missing checkpoint $path"
    }
    read_flow_libraries
    read_db $path
    if {![file exists $sdc_file]} {
        error "missing constraints $sdc_file"
    }
    read_sdc $sdc_file
    apply_dont_use
    apply_layer_rc
    apply_routing_layers
}
