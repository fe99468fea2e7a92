# Filler and decap cells, supplies, the final database, DEF, netlist and extracted parasitics

source flow/config.tcl
set ::clock_tree_built 1
set routed_db $build_dir/9_route.odb
if {[info exists ::env(FINISH_DB)]} {
    set routed_db $::env(FINISH_DB)
}
open_checkpoint $routed_db

set block [ord::get_db_block]
set start [clock seconds]

# Fill every gap in the rows, decaps first. The filler takes the flavour of
# its neighbours' implant, so every flavour is offered.
set fill_masters {}
foreach vt $vt_flavours {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name $report_dir/final_check_placement.txt

set fill_count 0
set tap_count 0
set cell_count 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master isFiller]} {
        incr fill_count
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        incr tap_count
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# The router's patches are dropped by extraction, so the database and the DEF
# are written before it
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_masters $build_dir/final.v
set written [clock seconds]

# Extracted parasitics. The platform has one rules file, which serves every corner.
set spef $build_dir/final.spef
file delete -force $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no parasitics"
}
set extracted [clock seconds]

set report [open $report_dir/finish.txt w]
puts $report "standard cells without taps and fill: $cell_count, [format %.1f $cell_area] um2"
puts $report "taps: $tap_count"
puts $report "fill and decap cells: $fill_count"
puts $report "fill and writing, s: [expr {$written - $start}]"
puts $report "extraction, s: [expr {$extracted - $written}]"
close $report
report_design_area

# Picture of the routed layout. The image writer needs a display, so without
# one Qt is sent to its offscreen platform.
if {![info exists ::env(DISPLAY)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/final.png
