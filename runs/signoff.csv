name,figure,value
pwl,bench_cycles,8248
pwl,bench_quad_rate_pct,100
pwl,bench_read_rate_pct,100
pwl,bench_setup_cycles_per_component,4
pwl,bench_warp_rate_pct,100
pwl,cell_area_um2,9576.03
pwl,core_area_um2,28695.3
pwl,die_area_um2,30218.2
pwl,excepted_endpoints,464
pwl,exceptions,8
pwl,hold_slack_ns,0.007381
pwl,max_delays_ns,11.25
pwl,period_ns,1.25
pwl,power_mw,50.5086
pwl,setup_slack_ns,0.013472
pwl,synth_cells,59423
pwl,timed_endpoints,66113
pwl,wire_length_um,568531
