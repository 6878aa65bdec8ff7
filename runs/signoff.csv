name,figure,value
spr_slice,bench_first_beat_cycles,23
spr_slice,bench_line_cycles,1043
spr_slice,cell_area_um2,1.44365e+06
spr_slice,core_area_um2,5.66388e+06
spr_slice,die_area_um2,5.81603e+06
spr_slice,excepted_endpoints,1770
spr_slice,exceptions,9
spr_slice,hold_slack_ns,-0.426697
spr_slice,max_delays_ns,49.259
spr_slice,period_ns,9.259
spr_slice,power_mw,54.4058
spr_slice,setup_slack_ns,-1.54342
spr_slice,synth_cells,54338
spr_slice,timed_endpoints,45977
spr_slice,wire_length_um,8.53605e+06
