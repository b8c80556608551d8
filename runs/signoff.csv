name,figure,value
fbd,bench_row_cycles,512
fbd,cell_area_um2,969552
fbd,core_area_um2,2.67081e+06
fbd,die_area_um2,2.74357e+06
fbd,excepted_endpoints,744
fbd,exceptions,11
fbd,hold_slack_ns,0.08807
fbd,max_delays_ns,8.7
fbd,period_ns,8.7
fbd,power_mw,44.4847
fbd,setup_slack_ns,0.736923
fbd,synth_cells,41538
fbd,timed_endpoints,39044
fbd,wire_length_um,3.18182e+06
fbd_130,bench_row_cycles,512
fbd_130,cell_area_um2,973596
fbd_130,core_area_um2,2.67081e+06
fbd_130,die_area_um2,2.74357e+06
fbd_130,excepted_endpoints,744
fbd_130,exceptions,11
fbd_130,hold_slack_ns,0.093986
fbd_130,max_delays_ns,7.69
fbd_130,period_ns,7.69
fbd_130,power_mw,49.8856
fbd_130,setup_slack_ns,0.167715
fbd_130,synth_cells,42206
fbd_130,timed_endpoints,39044
fbd_130,wire_length_um,3.0848e+06
