name,figure,value
jbd,bench_bist_cycles,20490
jbd,bench_cycles,251369
jbd,bench_line_cycles,14436
jbd,bench_segment_cycles,45.88
jbd,cell_area_um2,19132.8
jbd,core_area_um2,113300
jbd,die_area_um2,116173
jbd,excepted_endpoints,566
jbd,exceptions,20
jbd,hold_slack_ns,0.001168
jbd,max_delays_ns,1.111
jbd,period_ns,1.111
jbd,power_mw,134.644
jbd,setup_slack_ns,0.004914
jbd,synth_cells,133048
jbd,timed_endpoints,100380
jbd,wire_length_um,1.40307e+06
