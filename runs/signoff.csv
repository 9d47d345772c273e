name,figure,value
sfc_slice,bench_cycles,2814
sfc_slice,bench_rows_per_kcycle,8000
sfc_slice,bench_scatter_max_cycles,111
sfc_slice,bench_scatter_mean_cycles,62.1
sfc_slice,bench_tile_latency_cycles,8
sfc_slice,bench_window_end_ns,1979
sfc_slice,bench_window_start_ns,935
sfc_slice,cell_area_um2,7252.51
sfc_slice,core_area_um2,26190.6
sfc_slice,die_area_um2,26190.6
sfc_slice,excepted_endpoints,0
sfc_slice,exceptions,2
sfc_slice,hold_slack_ns,0.00751
sfc_slice,period_ns,1
sfc_slice,power_mw,115.193
sfc_slice,setup_slack_ns,0.050546
sfc_slice,synth_cells,37990
sfc_slice,timed_endpoints,41330
sfc_slice,wire_length_um,411793
