name,figure,value
pna_core,bench_channelizer_frame_cycles,128
pna_core,bench_offset_frame_cycles,8192
pna_core,cell_area_um2,451495
pna_core,core_area_um2,8.25436e+06
pna_core,die_area_um2,9.14458e+06
pna_core,excepted_endpoints,962
pna_core,exceptions,7
pna_core,hold_slack_ns,0.034635
pna_core,max_delays_ns,68.51
pna_core,period_ns,8.51
pna_core,power_mw,111.523
pna_core,setup_slack_ns,0.725303
pna_core,synth_cells,17551
pna_core,timed_endpoints,17030
pna_core,wire_length_um,2.08955e+06
pna_core_135,bench_channelizer_frame_cycles,128
pna_core_135,bench_offset_frame_cycles,8192
pna_core_135,cell_area_um2,452041
pna_core_135,core_area_um2,8.25436e+06
pna_core_135,die_area_um2,9.14458e+06
pna_core_135,excepted_endpoints,962
pna_core_135,exceptions,7
pna_core_135,hold_slack_ns,0.062298
pna_core_135,max_delays_ns,67.407
pna_core_135,period_ns,7.407
pna_core_135,power_mw,127.16
pna_core_135,setup_slack_ns,0.587429
pna_core_135,synth_cells,17764
pna_core_135,timed_endpoints,17030
pna_core_135,wire_length_um,2.10208e+06
pna_core_eco1,bench_channelizer_frame_cycles,128
pna_core_eco1,bench_offset_frame_cycles,8192
pna_core_eco1,cell_area_um2,449857
pna_core_eco1,core_area_um2,8.25436e+06
pna_core_eco1,die_area_um2,9.14458e+06
pna_core_eco1,excepted_endpoints,960
pna_core_eco1,exceptions,7
pna_core_eco1,hold_slack_ns,0.024603
pna_core_eco1,max_delays_ns,68.51
pna_core_eco1,period_ns,8.51
pna_core_eco1,power_mw,111.222
pna_core_eco1,setup_slack_ns,0.909067
pna_core_eco1,synth_cells,17612
pna_core_eco1,timed_endpoints,17022
pna_core_eco1,wire_length_um,2.18023e+06
pna_slice,bench_channelizer_frame_cycles,128
pna_slice,bench_offset_frame_cycles,8192
pna_slice,cell_area_um2,374788
pna_slice,core_area_um2,1.24188e+06
pna_slice,die_area_um2,1.26214e+06
pna_slice,excepted_endpoints,0
pna_slice,exceptions,1
pna_slice,hold_slack_ns,0.081646
pna_slice,period_ns,8.51
pna_slice,power_mw,16.7335
pna_slice,setup_slack_ns,1.05939
pna_slice,synth_cells,14822
pna_slice,timed_endpoints,16068
pna_slice,wire_length_um,863949
pna_slice_135,bench_channelizer_frame_cycles,128
pna_slice_135,bench_offset_frame_cycles,8192
pna_slice_135,cell_area_um2,374699
pna_slice_135,core_area_um2,1.24188e+06
pna_slice_135,die_area_um2,1.26214e+06
pna_slice_135,excepted_endpoints,0
pna_slice_135,exceptions,1
pna_slice_135,hold_slack_ns,0.064468
pna_slice_135,period_ns,7.407
pna_slice_135,power_mw,18.9742
pna_slice_135,setup_slack_ns,0.301019
pna_slice_135,synth_cells,15042
pna_slice_135,timed_endpoints,16068
pna_slice_135,wire_length_um,856247
