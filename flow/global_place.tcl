# Global placement, timing-driven at all three corners, then electrical repair

source flow/config.tcl
source flow/place/fanout_tree.tcl
open_checkpoint $build_dir/3_pdn.odb

proc buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match BUF* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# ABC buffers for fanout without knowing where the loads will be, so its
# buffers are taken out and repair buffers the placed nets instead
set abc_buffers [buffer_count]
remove_buffers
set kept_buffers [buffer_count]

# scan_en reaches every scan flop. Repair estimates its parasitics again after
# each repeater that it adds, which took over ten minutes a pass on its 9,483
# pins, so the net is left alone through placement and then gets a tree of its
# own by location.
set_dont_touch [get_nets scan_en]

# The timing-driven iterations only weight nets. With the default of 1.0 for
# -keep_resize_below_overflow every iteration keeps its repair, which put a
# buffer on about 13,600 nets of a half-spread placement.
set start [clock seconds]
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow 0
set placed [clock seconds]

# scan_en tree, 32 loads a buffer as the flow's fanout limit allows
unset_dont_touch [get_nets scan_en]
set scan_enable_buffers [build_fanout_tree scan_en BUFx8_ASAP7_75t_L 32]
connect_supplies

# Buffers for slew, capacitance and fanout, from placement parasitics
estimate_parasitics -placement
repair_design
connect_supplies
set repaired [clock seconds]
set repaired_buffers [buffer_count]

set report [open $report_dir/global_place.txt w]
puts $report "buffers from synthesis: $abc_buffers"
puts $report "buffers left by remove_buffers: $kept_buffers"
puts $report "scan_en tree buffers: $scan_enable_buffers"
puts $report "buffers after repair_design: $repaired_buffers"
puts $report "global placement, s: [expr {$placed - $start}]"
puts $report "repair_design, s: [expr {$repaired - $placed}]"
close $report
report_design_area

write_db $build_dir/4_gpl.odb
