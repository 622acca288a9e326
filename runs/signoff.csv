name,figure,value
lambro_ce,bench_estimate_cycles,21956
lambro_ce,bench_estimate_mean_cycles,21851
lambro_ce,cell_area_um2,989899
lambro_ce,core_area_um2,3.31579e+06
lambro_ce,die_area_um2,3.39629e+06
lambro_ce,excepted_endpoints,4278
lambro_ce,exceptions,10
lambro_ce,hold_slack_ns,0.081179
lambro_ce,max_delays_ns,8
lambro_ce,period_ns,8.695
lambro_ce,power_mw,17.4563
lambro_ce,setup_slack_ns,0.249427
lambro_ce,synth_cells,108601
lambro_ce,timed_endpoints,33914
lambro_ce,wire_length_um,3.34409e+06
