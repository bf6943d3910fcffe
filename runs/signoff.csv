name,figure,value
eq_lane,bench_bist_cycles,10288
eq_lane,bench_bmu_units,3
eq_lane,bench_burst_cycles,3812
eq_lane,burst_cycle_margin,621.333
eq_lane,cell_area_um2,415679
eq_lane,core_area_um2,1.02534e+06
eq_lane,die_area_um2,1.04105e+06
eq_lane,excepted_endpoints,14764
eq_lane,exceptions,12
eq_lane,hold_slack_ns,0.052443
eq_lane,max_delays_ns,49.434
eq_lane,period_ns,9.434
eq_lane,power_mw,11.7377
eq_lane,setup_slack_ns,1.53787
eq_lane,synth_cells,20136
eq_lane,timed_endpoints,45600
eq_lane,wire_length_um,1.0945e+06
eq_lane_eco1,bench_bist_cycles,10288
eq_lane_eco1,bench_bmu_units,3
eq_lane_eco1,bench_burst_cycles,3812
eq_lane_eco1,burst_cycle_margin,621.333
eq_lane_eco1,cell_area_um2,422684
eq_lane_eco1,core_area_um2,1.02534e+06
eq_lane_eco1,die_area_um2,1.04105e+06
eq_lane_eco1,excepted_endpoints,14764
eq_lane_eco1,exceptions,12
eq_lane_eco1,hold_slack_ns,0.052302
eq_lane_eco1,max_delays_ns,49.434
eq_lane_eco1,period_ns,9.434
eq_lane_eco1,power_mw,11.7396
eq_lane_eco1,setup_slack_ns,1.53774
eq_lane_eco1,synth_cells,20136
eq_lane_eco1,timed_endpoints,45600
eq_lane_eco1,wire_length_um,1.09863e+06
izar_dem,bench_bist_cycles,10288
izar_dem,bench_bmu_units,3
izar_dem,bench_burst_cycles,3812
izar_dem,cell_area_um2,807996
izar_dem,core_area_um2,1.33903e+07
izar_dem,die_area_um2,1.34462e+07
izar_dem,excepted_endpoints,29502
izar_dem,exceptions,32
izar_dem,hold_slack_ns,0.050871
izar_dem,max_delays_ns,118.665
izar_dem,period_ns,9.434
izar_dem,power_mw,94.7529
izar_dem,setup_slack_ns,0.15063
izar_dem,synth_cells,33594
izar_dem,timed_endpoints,111575
izar_dem,wire_length_um,4.58004e+06
izar_dem_eco1,bench_bist_cycles,10288
izar_dem_eco1,bench_bmu_units,3
izar_dem_eco1,bench_burst_cycles,3812
izar_dem_eco1,cell_area_um2,757980
izar_dem_eco1,core_area_um2,1.33903e+07
izar_dem_eco1,die_area_um2,1.34462e+07
izar_dem_eco1,excepted_endpoints,28008
izar_dem_eco1,exceptions,32
izar_dem_eco1,hold_slack_ns,0.049822
izar_dem_eco1,max_delays_ns,118.665
izar_dem_eco1,period_ns,9.434
izar_dem_eco1,power_mw,93.8822
izar_dem_eco1,setup_slack_ns,0.259807
izar_dem_eco1,synth_cells,30173
izar_dem_eco1,timed_endpoints,106490
izar_dem_eco1,wire_length_um,4.67781e+06
