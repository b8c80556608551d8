name,figure,value
fbd,bench_row_cycles,512
fbd,cell_area_um2,998680
fbd,core_area_um2,2.67081e+06
fbd,die_area_um2,2.74357e+06
fbd,excepted_endpoints,752
fbd,exceptions,11
fbd,hold_slack_ns,0.093318
fbd,max_delays_ns,8.7
fbd,period_ns,8.7
fbd,power_mw,44.7095
fbd,setup_slack_ns,0.879961
fbd,synth_cells,43577
fbd,timed_endpoints,39375
fbd,wire_length_um,3.29424e+06
fbd_130,bench_row_cycles,512
fbd_130,cell_area_um2,1.00006e+06
fbd_130,core_area_um2,2.67081e+06
fbd_130,die_area_um2,2.74357e+06
fbd_130,excepted_endpoints,752
fbd_130,exceptions,11
fbd_130,hold_slack_ns,0.065406
fbd_130,max_delays_ns,7.69
fbd_130,period_ns,7.69
fbd_130,power_mw,50.1885
fbd_130,setup_slack_ns,0.166898
fbd_130,synth_cells,44564
fbd_130,timed_endpoints,39375
fbd_130,wire_length_um,3.26702e+06
fbd_130_eco,bench_row_cycles,512
fbd_130_eco,cell_area_um2,1.00274e+06
fbd_130_eco,core_area_um2,2.67081e+06
fbd_130_eco,die_area_um2,2.74357e+06
fbd_130_eco,excepted_endpoints,754
fbd_130_eco,exceptions,11
fbd_130_eco,hold_slack_ns,0.065406
fbd_130_eco,max_delays_ns,7.69
fbd_130_eco,period_ns,7.69
fbd_130_eco,power_mw,48.224
fbd_130_eco,setup_slack_ns,0.167141
fbd_130_eco,synth_cells,44543
fbd_130_eco,timed_endpoints,39489
fbd_130_eco,wire_length_um,3.28263e+06
fbd_2048,bench_row_cycles,1024
fbd_2048,cell_area_um2,1.01496e+06
fbd_2048,core_area_um2,3.52559e+06
fbd_2048,die_area_um2,3.60909e+06
fbd_2048,excepted_endpoints,752
fbd_2048,exceptions,11
fbd_2048,hold_slack_ns,0.088658
fbd_2048,max_delays_ns,8.7
fbd_2048,period_ns,8.7
fbd_2048,power_mw,50.4552
fbd_2048,setup_slack_ns,0.252551
fbd_2048,synth_cells,43861
fbd_2048,timed_endpoints,39703
fbd_2048,wire_length_um,3.28561e+06
fbd_compact,bench_row_cycles,512
fbd_compact,cell_area_um2,1.0047e+06
fbd_compact,core_area_um2,1.9438e+06
fbd_compact,die_area_um2,2.29981e+06
fbd_compact,excepted_endpoints,752
fbd_compact,exceptions,11
fbd_compact,hold_slack_ns,0.093493
fbd_compact,max_delays_ns,8.7
fbd_compact,period_ns,8.7
fbd_compact,power_mw,41.6019
fbd_compact,setup_slack_ns,0.452567
fbd_compact,synth_cells,43651
fbd_compact,timed_endpoints,39488
fbd_compact,wire_length_um,3.06506e+06
fbd_eco,bench_row_cycles,512
fbd_eco,cell_area_um2,1.00138e+06
fbd_eco,core_area_um2,2.67081e+06
fbd_eco,die_area_um2,2.74357e+06
fbd_eco,excepted_endpoints,754
fbd_eco,exceptions,11
fbd_eco,hold_slack_ns,0.093664
fbd_eco,max_delays_ns,8.7
fbd_eco,period_ns,8.7
fbd_eco,power_mw,42.9542
fbd_eco,setup_slack_ns,0.886408
fbd_eco,synth_cells,43651
fbd_eco,timed_endpoints,39489
fbd_eco,wire_length_um,3.31385e+06
fbd_handoff,bench_row_cycles,512
fbd_handoff,cell_area_um2,1.01241e+06
fbd_handoff,core_area_um2,2.67081e+06
fbd_handoff,die_area_um2,2.74357e+06
fbd_handoff,excepted_endpoints,752
fbd_handoff,exceptions,11
fbd_handoff,hold_slack_ns,0.089746
fbd_handoff,max_delays_ns,8.7
fbd_handoff,period_ns,8.7
fbd_handoff,power_mw,42.4389
fbd_handoff,setup_slack_ns,1.04087
fbd_handoff,synth_cells,43651
fbd_handoff,timed_endpoints,39488
fbd_handoff,wire_length_um,3.1745e+06
