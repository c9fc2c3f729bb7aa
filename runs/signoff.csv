name,figure,value
msb_slice,bench_idle_end_ns,5869
msb_slice,bench_idle_start_ns,3013
msb_slice,bench_load_end_ns,2328
msb_slice,bench_load_start_ns,843
msb_slice,bench_meshlet_cycles,195
msb_slice,cell_area_um2,2792.86
msb_slice,core_area_um2,15361.9
msb_slice,die_area_um2,15947.1
msb_slice,excepted_endpoints,0
msb_slice,exceptions,2
msb_slice,hold_slack_ns,0.007153
msb_slice,period_ns,0.952
msb_slice,power_mw,43.5323
msb_slice,setup_slack_ns,0.209022
msb_slice,synth_cells,10867
msb_slice,timed_endpoints,21964
msb_slice,wire_length_um,165753
