name,figure,value
pwl,bench_cycles,8256
pwl,bench_quad_rate_pct,100
pwl,bench_read_rate_pct,100
pwl,bench_setup_cycles_per_component,4
pwl,bench_warp_rate_pct,100
pwl,cell_area_um2,8945.65
pwl,core_area_um2,27777.1
pwl,die_area_um2,29275.7
pwl,excepted_endpoints,23780
pwl,exceptions,8
pwl,hold_slack_ns,0.005055
pwl,max_delays_ns,11.25
pwl,period_ns,1.25
pwl,power_mw,50.6494
pwl,setup_slack_ns,0.029581
pwl,synth_cells,54230
pwl,timed_endpoints,60882
pwl,wire_length_um,536825
pwl_eco,bench_cycles,8304
pwl_eco,bench_quad_rate_pct,100
pwl_eco,bench_read_rate_pct,100
pwl_eco,bench_setup_cycles_per_component,4
pwl_eco,bench_warp_rate_pct,100
pwl_eco,cell_area_um2,8955.66
pwl_eco,core_area_um2,27777.1
pwl_eco,die_area_um2,29275.7
pwl_eco,excepted_endpoints,23784
pwl_eco,exceptions,8
pwl_eco,hold_slack_ns,0.005061
pwl_eco,max_delays_ns,11.25
pwl_eco,period_ns,1.25
pwl_eco,power_mw,50.625
pwl_eco,setup_slack_ns,0.02958
pwl_eco,synth_cells,54467
pwl_eco,timed_endpoints,60884
pwl_eco,wire_length_um,540908
