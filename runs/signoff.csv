name,figure,value
sdb,bench_cycles,2714
sdb,bench_pipe_rate_permille,914
sdb,bench_tile_latency_cycles,14
sdb,cell_area_um2,10223.9
sdb,core_area_um2,23135.8
sdb,die_area_um2,23135.8
sdb,excepted_endpoints,1662
sdb,exceptions,11
sdb,hold_slack_ns,0.016855
sdb,max_delays_ns,0.74
sdb,period_ns,0.7407
sdb,power_mw,83.2036
sdb,setup_slack_ns,0.01802
sdb,synth_cells,58130
sdb,timed_endpoints,74951
sdb,wire_length_um,435110
