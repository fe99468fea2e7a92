# Congestion map of the global routes
# The heat map is filled only in a session with the GUI, so make runs this
# script under openroad -gui with Qt offscreen and a time-out, and the global
# route is repeated here on the stage's database, without timing weights. The GUI keeps running
# after an error, so every error ends the session here.

source flow/config.tcl
source flow/route_layers.tcl

if {[catch {
    read_db $build_dir/8_grt.odb
    apply_routing_layers
    apply_route_capacity
    global_route -congestion_iterations 100 -allow_congestion
    gui::dump_heatmap Routing $report_dir/congestion.csv
} message]} {
    puts "Error: $message"
    exit 1
}
exit 0
