name,figure,value
jbd,bench_bist_cycles,20490
jbd,bench_cycles,251369
jbd,bench_line_cycles,14436
jbd,bench_segment_cycles,45.88
jbd,cell_area_um2,18694.2
jbd,core_area_um2,112429
jbd,die_area_um2,115269
jbd,excepted_endpoints,566
jbd,exceptions,20
jbd,hold_slack_ns,-0.007898
jbd,max_delays_ns,1.111
jbd,period_ns,1.111
jbd,power_mw,135.277
jbd,setup_slack_ns,-0.095536
jbd,synth_cells,128679
jbd,timed_endpoints,97986
jbd,wire_length_um,1.39492e+06
