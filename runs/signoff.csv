name,figure,value
msb_slice,bench_idle_end_ns,5899
msb_slice,bench_idle_start_ns,3043
msb_slice,bench_load_end_ns,2359
msb_slice,bench_load_start_ns,873
msb_slice,bench_meshlet_cycles,195
msb_slice,cell_area_um2,2756.67
msb_slice,core_area_um2,15361.9
msb_slice,die_area_um2,15947.1
msb_slice,excepted_endpoints,0
msb_slice,exceptions,2
msb_slice,hold_slack_ns,0.006646
msb_slice,period_ns,0.952
msb_slice,power_mw,43.5166
msb_slice,setup_slack_ns,0.208954
msb_slice,synth_cells,10867
msb_slice,timed_endpoints,21964
msb_slice,wire_length_um,169792
tungsten_msb,bench_idle_end_ns,5899
tungsten_msb,bench_idle_start_ns,3043
tungsten_msb,bench_load_end_ns,2359
tungsten_msb,bench_load_start_ns,873
tungsten_msb,bench_meshlet_cycles,195
tungsten_msb,cell_area_um2,7588.58
tungsten_msb,core_area_um2,135210
tungsten_msb,die_area_um2,136901
tungsten_msb,excepted_endpoints,356
tungsten_msb,exceptions,18
tungsten_msb,hold_slack_ns,0.007387
tungsten_msb,max_delays_ns,10.952
tungsten_msb,period_ns,0.952
tungsten_msb,power_mw,210.962
tungsten_msb,setup_slack_ns,0.037982
tungsten_msb,synth_cells,30935
tungsten_msb,timed_endpoints,53424
tungsten_msb,wire_length_um,839722
tungsten_msb_grid_dense,bench_idle_end_ns,5869
tungsten_msb_grid_dense,bench_idle_start_ns,3013
tungsten_msb_grid_dense,bench_load_end_ns,2328
tungsten_msb_grid_dense,bench_load_start_ns,843
tungsten_msb_grid_dense,bench_meshlet_cycles,195
tungsten_msb_grid_dense,cell_area_um2,7566.95
tungsten_msb_grid_dense,core_area_um2,135210
tungsten_msb_grid_dense,die_area_um2,136901
tungsten_msb_grid_dense,excepted_endpoints,324
tungsten_msb_grid_dense,exceptions,18
tungsten_msb_grid_dense,hold_slack_ns,0.010139
tungsten_msb_grid_dense,max_delays_ns,10.952
tungsten_msb_grid_dense,period_ns,0.952
tungsten_msb_grid_dense,power_mw,210.991
tungsten_msb_grid_dense,setup_slack_ns,0.076181
tungsten_msb_grid_dense,synth_cells,30883
tungsten_msb_grid_dense,timed_endpoints,53396
tungsten_msb_grid_dense,wire_length_um,835192
