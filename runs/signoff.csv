name,figure,value
dce_slice,bench_fills_per_sample,0.571
dce_slice,bench_pixel_cycles,9
dce_slice,bench_sample_cycles,4
dce_slice,bench_wide_map_pixel_cycles,10.503
dce_slice,cell_area_um2,6107.55
dce_slice,core_area_um2,22200.4
dce_slice,die_area_um2,23517.5
dce_slice,excepted_endpoints,0
dce_slice,exceptions,2
dce_slice,hold_slack_ns,0.007702
dce_slice,period_ns,0.937
dce_slice,power_mw,74.2539
dce_slice,setup_slack_ns,0.000383
dce_slice,synth_cells,39794
dce_slice,timed_endpoints,22290
dce_slice,wire_length_um,399795
dce_top,bench_fills_per_sample,0.571
dce_top,bench_pixel_cycles,9
dce_top,bench_sample_cycles,4
dce_top,bench_wide_map_pixel_cycles,10.503
dce_top,cell_area_um2,5113.75
dce_top,core_area_um2,174469
dce_top,die_area_um2,178098
dce_top,excepted_endpoints,844
dce_top,exceptions,10
dce_top,hold_slack_ns,0.005315
dce_top,max_delays_ns,0.937
dce_top,period_ns,0.937
dce_top,power_mw,360.824
dce_top,setup_slack_ns,0.000411
dce_top,synth_cells,25362
dce_top,timed_endpoints,26678
dce_top,wire_length_um,587680
dce_slice_eco,bench_fills_per_sample,0.227
dce_slice_eco,bench_pixel_cycles,9
dce_slice_eco,bench_sample_cycles,4
dce_slice_eco,bench_wide_map_pixel_cycles,9.401
dce_slice_eco,cell_area_um2,6059.2
dce_slice_eco,core_area_um2,22200.4
dce_slice_eco,die_area_um2,23517.5
dce_slice_eco,excepted_endpoints,0
dce_slice_eco,exceptions,2
dce_slice_eco,hold_slack_ns,0.003838
dce_slice_eco,period_ns,0.937
dce_slice_eco,power_mw,74.3194
dce_slice_eco,setup_slack_ns,0.006539
dce_slice_eco,synth_cells,39861
dce_slice_eco,timed_endpoints,22290
dce_slice_eco,wire_length_um,397810
dce_top_eco,bench_fills_per_sample,0.227
dce_top_eco,bench_pixel_cycles,9
dce_top_eco,bench_sample_cycles,4
dce_top_eco,bench_wide_map_pixel_cycles,9.401
dce_top_eco,cell_area_um2,5113.75
dce_top_eco,core_area_um2,174469
dce_top_eco,die_area_um2,178098
dce_top_eco,excepted_endpoints,844
dce_top_eco,exceptions,10
dce_top_eco,hold_slack_ns,0.005315
dce_top_eco,max_delays_ns,0.937
dce_top_eco,period_ns,0.937
dce_top_eco,power_mw,361.3
dce_top_eco,setup_slack_ns,0.000411
dce_top_eco,synth_cells,25362
dce_top_eco,timed_endpoints,26678
dce_top_eco,wire_length_um,587680
