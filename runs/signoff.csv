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
eq_lane,hold_slack_ns,0.029581
eq_lane,max_delays_ns,49.434
eq_lane,period_ns,9.434
eq_lane,power_mw,12.6607
eq_lane,setup_slack_ns,1.74719
eq_lane,synth_cells,21521
eq_lane,timed_endpoints,47412
eq_lane,wire_length_um,1.11135e+06
