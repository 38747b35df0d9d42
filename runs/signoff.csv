name,figure,value
jbd,bench_bist_cycles,20490
jbd,bench_cycles,251369
jbd,bench_line_cycles,14436
jbd,bench_segment_cycles,45.88
jbd,cell_area_um2,19002.4
jbd,core_area_um2,113300
jbd,die_area_um2,116173
jbd,excepted_endpoints,574
jbd,exceptions,20
jbd,hold_slack_ns,0.002046
jbd,max_delays_ns,1.111
jbd,period_ns,1.111
jbd,power_mw,133.05
jbd,setup_slack_ns,0.001674
jbd,synth_cells,133709
jbd,timed_endpoints,100406
jbd,wire_length_um,1.35663e+06
