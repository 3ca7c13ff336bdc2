name,figure,value
dce_slice,bench_fills_per_sample,0.571
dce_slice,bench_pixel_cycles,9
dce_slice,bench_sample_cycles,4
dce_slice,bench_wide_map_pixel_cycles,10.558
dce_slice,cell_area_um2,5873.87
dce_slice,core_area_um2,22017.3
dce_slice,die_area_um2,23329.1
dce_slice,excepted_endpoints,0
dce_slice,exceptions,2
dce_slice,hold_slack_ns,0.000838
dce_slice,period_ns,0.937
dce_slice,power_mw,73.8786
dce_slice,setup_slack_ns,-0.04566
dce_slice,synth_cells,39292
dce_slice,timed_endpoints,21760
dce_slice,wire_length_um,363670
