name,figure,value
sf_bank,bench_miss_heavy_requests_per_cycle,1.569
sf_bank,bench_requests_per_cycle,3.72
sf_bank,bench_uncontended_latency_cycles,8
sf_bank,cell_area_um2,4791.44
sf_bank,core_area_um2,13844.7
sf_bank,die_area_um2,14311.7
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.009585
sf_bank,period_ns,1
sf_bank,power_mw,42.3019
sf_bank,setup_slack_ns,0.037532
sf_bank,synth_cells,26399
sf_bank,timed_endpoints,25658
sf_bank,wire_length_um,192578
sf_top,bench_miss_heavy_requests_per_cycle,1.569
sf_top,bench_requests_per_cycle,3.72
sf_top,bench_uncontended_latency_cycles,8
sf_top,cell_area_um2,8356.99
sf_top,core_area_um2,160622
sf_top,die_area_um2,162464
sf_top,excepted_endpoints,254
sf_top,exceptions,16
sf_top,hold_slack_ns,0.003982
sf_top,max_delays_ns,1
sf_top,period_ns,1
sf_top,power_mw,357.736
sf_top,setup_slack_ns,0.005299
sf_top,synth_cells,50397
sf_top,timed_endpoints,35656
sf_top,wire_length_um,722196
