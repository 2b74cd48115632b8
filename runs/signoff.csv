name,figure,value
huacho_rast,bench_cycles,17366
huacho_rast,bench_pixels_per_clock,60.85
huacho_rast,cell_area_um2,8655.68
huacho_rast,core_area_um2,374533
huacho_rast,die_area_um2,374944
huacho_rast,excepted_endpoints,0
huacho_rast,exceptions,2
huacho_rast,hold_slack_ns,0.010205
huacho_rast,period_ns,1
huacho_rast,power_mw,241.281
huacho_rast,setup_slack_ns,0.001382
huacho_rast,synth_cells,31009
huacho_rast,timed_endpoints,59507
huacho_rast,wire_length_um,1.03203e+06
rast_walker,bench_half_screen_first_quad_cycles,137
rast_walker,bench_latency_cycles,9
rast_walker,cell_area_um2,7382.16
rast_walker,core_area_um2,12863
rast_walker,die_area_um2,12985.8
rast_walker,excepted_endpoints,0
rast_walker,exceptions,2
rast_walker,hold_slack_ns,0.004842
rast_walker,period_ns,1
rast_walker,power_mw,13.8644
rast_walker,setup_slack_ns,0.006917
rast_walker,synth_cells,56798
rast_walker,timed_endpoints,19565
rast_walker,wire_length_um,256540
