name,figure,value
amaryllis,bench_block_cycles,1394
amaryllis,cell_area_um2,12996.5
amaryllis,core_area_um2,33974.4
amaryllis,die_area_um2,35618.1
amaryllis,excepted_endpoints,156
amaryllis,exceptions,18
amaryllis,hold_slack_ns,0.008786
amaryllis,max_delays_ns,0.84175
amaryllis,period_ns,0.84175
amaryllis,power_mw,225.011
amaryllis,setup_slack_ns,0.011157
amaryllis,synth_cells,80100
amaryllis,timed_endpoints,47440
amaryllis,wire_length_um,529544
amaryllis_b,bench_block_cycles,1394
amaryllis_b,cell_area_um2,12996.5
amaryllis_b,core_area_um2,33974.4
amaryllis_b,die_area_um2,35618.1
amaryllis_b,excepted_endpoints,160
amaryllis_b,exceptions,18
amaryllis_b,hold_slack_ns,0.008818
amaryllis_b,max_delays_ns,0.84175
amaryllis_b,period_ns,0.84175
amaryllis_b,power_mw,225.018
amaryllis_b,setup_slack_ns,-0.026014
amaryllis_b,synth_cells,80005
amaryllis_b,timed_endpoints,47498
amaryllis_b,wire_length_um,532550
