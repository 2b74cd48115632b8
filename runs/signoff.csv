name,figure,value
rast_walker,bench_half_screen_first_quad_cycles,137
rast_walker,bench_latency_cycles,9
rast_walker,cell_area_um2,7367.04
rast_walker,core_area_um2,11939.4
rast_walker,die_area_um2,12057.8
rast_walker,excepted_endpoints,0
rast_walker,exceptions,2
rast_walker,hold_slack_ns,0.006705
rast_walker,period_ns,1
rast_walker,power_mw,13.9045
rast_walker,setup_slack_ns,0.009078
rast_walker,synth_cells,56253
rast_walker,timed_endpoints,19568
rast_walker,wire_length_um,256197
