name,figure,value
fbd,bench_row_cycles,512
fbd,cell_area_um2,972366
fbd,core_area_um2,2.67081e+06
fbd,die_area_um2,2.74357e+06
fbd,excepted_endpoints,744
fbd,exceptions,11
fbd,hold_slack_ns,0.092195
fbd,max_delays_ns,8.7
fbd,period_ns,8.7
fbd,power_mw,45.0238
fbd,setup_slack_ns,0.566968
fbd,synth_cells,41544
fbd,timed_endpoints,38846
fbd,wire_length_um,3.04612e+06
