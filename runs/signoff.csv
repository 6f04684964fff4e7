name,figure,value
pna_slice,bench_channelizer_frame_cycles,128
pna_slice,bench_offset_frame_cycles,8192
pna_slice,cell_area_um2,371263
pna_slice,core_area_um2,1.24188e+06
pna_slice,die_area_um2,1.26214e+06
pna_slice,excepted_endpoints,0
pna_slice,exceptions,1
pna_slice,hold_slack_ns,0.100493
pna_slice,period_ns,8.51
pna_slice,power_mw,15.2923
pna_slice,setup_slack_ns,1.11268
pna_slice,synth_cells,14822
pna_slice,timed_endpoints,16068
pna_slice,wire_length_um,876552
