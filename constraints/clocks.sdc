# Core and ring clocks

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ring_clk}]
}
