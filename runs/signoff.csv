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
fbd_130_eco,bench_row_cycles,512
fbd_130_eco,cell_area_um2,976098
fbd_130_eco,core_area_um2,2.67081e+06
fbd_130_eco,die_area_um2,2.74357e+06
fbd_130_eco,excepted_endpoints,744
fbd_130_eco,exceptions,11
fbd_130_eco,hold_slack_ns,0.09444
fbd_130_eco,max_delays_ns,7.69
fbd_130_eco,period_ns,7.69
fbd_130_eco,power_mw,47.9344
fbd_130_eco,setup_slack_ns,0.167715
fbd_130_eco,synth_cells,41898
fbd_130_eco,timed_endpoints,39157
fbd_130_eco,wire_length_um,3.10508e+06
fbd_2048,bench_row_cycles,1024
fbd_2048,cell_area_um2,993400
fbd_2048,core_area_um2,3.52559e+06
fbd_2048,die_area_um2,3.60909e+06
fbd_2048,excepted_endpoints,744
fbd_2048,exceptions,11
fbd_2048,hold_slack_ns,0.079114
fbd_2048,max_delays_ns,8.7
fbd_2048,period_ns,8.7
fbd_2048,power_mw,50.6974
fbd_2048,setup_slack_ns,0.338082
fbd_2048,synth_cells,41860
fbd_2048,timed_endpoints,39376
fbd_2048,wire_length_um,3.08719e+06
fbd_compact,bench_row_cycles,512
fbd_compact,cell_area_um2,980257
fbd_compact,core_area_um2,1.9438e+06
fbd_compact,die_area_um2,2.29981e+06
fbd_compact,excepted_endpoints,744
fbd_compact,exceptions,11
fbd_compact,hold_slack_ns,0.089654
fbd_compact,max_delays_ns,8.7
fbd_compact,period_ns,8.7
fbd_compact,power_mw,41.4193
fbd_compact,setup_slack_ns,0.953279
fbd_compact,synth_cells,41796
fbd_compact,timed_endpoints,39157
fbd_compact,wire_length_um,2.95786e+06
fbd_eco,bench_row_cycles,512
fbd_eco,cell_area_um2,972021
fbd_eco,core_area_um2,2.67081e+06
fbd_eco,die_area_um2,2.74357e+06
fbd_eco,excepted_endpoints,744
fbd_eco,exceptions,11
fbd_eco,hold_slack_ns,0.08807
fbd_eco,max_delays_ns,8.7
fbd_eco,period_ns,8.7
fbd_eco,power_mw,42.725
fbd_eco,setup_slack_ns,0.719114
fbd_eco,synth_cells,41796
fbd_eco,timed_endpoints,39157
fbd_eco,wire_length_um,3.20477e+06
fbd_handoff,bench_row_cycles,512
fbd_handoff,cell_area_um2,990180
fbd_handoff,core_area_um2,2.67081e+06
fbd_handoff,die_area_um2,2.74357e+06
fbd_handoff,excepted_endpoints,744
fbd_handoff,exceptions,11
fbd_handoff,hold_slack_ns,0.092016
fbd_handoff,max_delays_ns,8.7
fbd_handoff,period_ns,8.7
fbd_handoff,power_mw,41.5418
fbd_handoff,setup_slack_ns,0.928638
fbd_handoff,synth_cells,41796
fbd_handoff,timed_endpoints,39157
fbd_handoff,wire_length_um,3.00575e+06
