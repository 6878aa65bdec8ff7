name,figure,value
spr_slice,bench_first_beat_cycles,21
spr_slice,bench_line_cycles,1041
spr_slice,cell_area_um2,1.40431e+06
spr_slice,core_area_um2,5.66388e+06
spr_slice,die_area_um2,5.81603e+06
spr_slice,excepted_endpoints,1848
spr_slice,exceptions,9
spr_slice,hold_slack_ns,0.025652
spr_slice,max_delays_ns,49.259
spr_slice,period_ns,9.259
spr_slice,power_mw,83.6301
spr_slice,setup_slack_ns,0.180892
spr_slice,synth_cells,53115
spr_slice,timed_endpoints,48292
spr_slice,wire_length_um,9.09038e+06
