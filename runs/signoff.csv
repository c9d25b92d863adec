name,figure,value
pwl,bench_cycles,8256
pwl,bench_quad_rate_pct,100
pwl,bench_read_rate_pct,100
pwl,bench_setup_cycles_per_component,4
pwl,bench_warp_rate_pct,100
pwl,cell_area_um2,8966.71
pwl,core_area_um2,27777.1
pwl,die_area_um2,29275.7
pwl,excepted_endpoints,464
pwl,exceptions,8
pwl,hold_slack_ns,0.004706
pwl,max_delays_ns,11.25
pwl,period_ns,1.25
pwl,power_mw,50.4979
pwl,setup_slack_ns,0.001112
pwl,synth_cells,53640
pwl,timed_endpoints,61582
pwl,wire_length_um,547055
