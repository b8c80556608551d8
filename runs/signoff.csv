name,figure,value
fbd,bench_row_cycles,512
fbd,cell_area_um2,969594
fbd,core_area_um2,2.67081e+06
fbd,die_area_um2,2.74357e+06
fbd,excepted_endpoints,744
fbd,exceptions,11
fbd,hold_slack_ns,0.085245
fbd,max_delays_ns,8.7
fbd,period_ns,8.7
fbd,power_mw,53.5579
fbd,setup_slack_ns,0.998101
fbd,synth_cells,42356
fbd,timed_endpoints,38654
fbd,wire_length_um,3.0489e+06
