name,figure,value
pwl,bench_cycles,8256
pwl,bench_quad_rate_pct,100
pwl,bench_read_rate_pct,100
pwl,bench_setup_rate_pct,100
pwl,bench_warp_rate_pct,100
pwl,cell_area_um2,10239.4
pwl,core_area_um2,29628.4
pwl,die_area_um2,31175.5
pwl,excepted_endpoints,300
pwl,exceptions,8
pwl,hold_slack_ns,-0.04462
pwl,max_delays_ns,11.25
pwl,period_ns,1.25
pwl,power_mw,53.6587
pwl,setup_slack_ns,0.031313
pwl,synth_cells,62487
pwl,timed_endpoints,53542
pwl,wire_length_um,571490
