# Detailed placement, placed timing at SS, region densities and a picture

source flow/config.tcl
source flow/place/regions.tcl
open_checkpoint $build_dir/4_gpl.odb

set start [clock seconds]
detailed_placement
optimize_mirroring
connect_supplies
check_placement -verbose -report_file_name $report_dir/check_placement.txt
set legalized [clock seconds]

# Timing at SS with placement parasitics
estimate_parasitics -placement
set timing $report_dir/place_timing.txt
set wns [worst_slack -corner ss -max]
set tns [total_negative_slack -corner ss -max]
set report [open $timing w]
puts $report "corner ss, setup"
puts $report "wns [format %.2f $wns]"
puts $report "tns [format %.2f $tns]"
puts $report ""
close $report
report_checks -corner ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 2 >> $timing

# Region densities
set block [ord::get_db_block]
set densities [region_densities $block]
set report [open $report_dir/regions.txt w]
puts $report [format "%-8s %10s %10s %8s %10s %8s" region free_um2 placed_um2 placed planned_um2 planned]
foreach name [dict keys [region_boxes $block]] {
    set free [dict get $densities $name free]
    set placed [dict get $densities $name placed]
    set planned [dict get $densities $name planned]
    puts $report [format "%-8s %10.1f %10.1f %7.1f%% %10.1f %7.1f%%" $name $free $placed \
        [expr {100 * $placed / $free}] $planned [expr {100 * $planned / $free}]]
}
puts $report ""
puts $report "cell area with a unit name: [format %.1f [expr {100 * [dict get $densities named_share]}]]%"
close $report

set report [open $report_dir/detail_place.txt w]
puts $report "detailed placement, s: [expr {$legalized - $start}]"
close $report
report_design_area

write_db $build_dir/5_place.odb

# Picture of the placed layout. The image writer needs a display, so without
# one Qt is sent to its offscreen platform.
if {![info exists ::env(DISPLAY)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
}
save_image -resolution 0.15 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/place.png
