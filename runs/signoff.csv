name,figure,value
eq_lane,bench_bist_cycles,10288
eq_lane,bench_bmu_units,3
eq_lane,bench_burst_cycles,3812
eq_lane,burst_cycle_margin,621.333
eq_lane,cell_area_um2,435866
eq_lane,core_area_um2,1.02534e+06
eq_lane,die_area_um2,1.04105e+06
eq_lane,excepted_endpoints,15368
eq_lane,exceptions,12
eq_lane,hold_slack_ns,0.062398
eq_lane,max_delays_ns,49.434
eq_lane,period_ns,9.434
eq_lane,power_mw,12.6607
eq_lane,setup_slack_ns,1.48833
eq_lane,synth_cells,20852
eq_lane,timed_endpoints,47412
eq_lane,wire_length_um,1.13648e+06
izar_dem,bench_bist_cycles,10288
izar_dem,bench_bmu_units,3
izar_dem,bench_burst_cycles,3812
izar_dem,cell_area_um2,748836
izar_dem,core_area_um2,1.33903e+07
izar_dem,die_area_um2,1.34462e+07
izar_dem,excepted_endpoints,29044
izar_dem,exceptions,34
izar_dem,hold_slack_ns,0.036591
izar_dem,max_delays_ns,118.665
izar_dem,period_ns,9.434
izar_dem,power_mw,95.9725
izar_dem,setup_slack_ns,0.038106
izar_dem,synth_cells,30157
izar_dem,timed_endpoints,106363
izar_dem,wire_length_um,4.7181e+06
