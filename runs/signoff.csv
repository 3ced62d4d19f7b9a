name,figure,value
sf_bank,bench_miss_heavy_requests_per_cycle,1.582
sf_bank,bench_requests_per_cycle,3.68
sf_bank,bench_uncontended_latency_cycles,7
sf_bank,cell_area_um2,4693.65
sf_bank,core_area_um2,13716.9
sf_bank,die_area_um2,14181.6
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,-0.007702
sf_bank,period_ns,1
sf_bank,power_mw,42.0685
sf_bank,setup_slack_ns,-0.054532
sf_bank,synth_cells,26038
sf_bank,timed_endpoints,25178
sf_bank,wire_length_um,190606
