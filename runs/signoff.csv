name,figure,value
lovcen_sfc,bench_compress_rows_per_kcycle,69.8
lovcen_sfc,bench_cwr_bytes_per_write,15.9
lovcen_sfc,bench_cwr_writes_per_kcycle,242.8
lovcen_sfc,bench_cycles,2834
lovcen_sfc,bench_port_order_rows_per_kcycle,2195.1
lovcen_sfc,bench_rotated_rows_per_kcycle,5760.9
lovcen_sfc,bench_rows_per_kcycle,8000
lovcen_sfc,bench_scatter_max_cycles,69
lovcen_sfc,bench_scatter_mean_cycles,61.7
lovcen_sfc,bench_tile_latency_cycles,8
lovcen_sfc,bench_window_end_ns,1997
lovcen_sfc,bench_window_start_ns,951
lovcen_sfc,cell_area_um2,15405.1
lovcen_sfc,core_area_um2,468428
lovcen_sfc,die_area_um2,468428
lovcen_sfc,excepted_endpoints,1500
lovcen_sfc,exceptions,16
lovcen_sfc,hold_slack_ns,0.009835
lovcen_sfc,max_delays_ns,1
lovcen_sfc,period_ns,1
lovcen_sfc,power_mw,183.384
lovcen_sfc,setup_slack_ns,0.019963
lovcen_sfc,synth_cells,42177
lovcen_sfc,timed_endpoints,92765
lovcen_sfc,wire_length_um,2.05716e+06
lovcen_sfc_eco,bench_compress_rows_per_kcycle,69.8
lovcen_sfc_eco,bench_cwr_bytes_per_write,15.9
lovcen_sfc_eco,bench_cwr_writes_per_kcycle,242.8
lovcen_sfc_eco,bench_cycles,2834
lovcen_sfc_eco,bench_port_order_rows_per_kcycle,2195.1
lovcen_sfc_eco,bench_rotated_rows_per_kcycle,5760.9
lovcen_sfc_eco,bench_rows_per_kcycle,8000
lovcen_sfc_eco,bench_scatter_max_cycles,69
lovcen_sfc_eco,bench_scatter_mean_cycles,61.7
lovcen_sfc_eco,bench_tile_latency_cycles,8
lovcen_sfc_eco,bench_window_end_ns,1997
lovcen_sfc_eco,bench_window_start_ns,951
lovcen_sfc_eco,cell_area_um2,15406.6
lovcen_sfc_eco,core_area_um2,468428
lovcen_sfc_eco,die_area_um2,468428
lovcen_sfc_eco,eco_changed_cells,168
lovcen_sfc_eco,excepted_endpoints,1500
lovcen_sfc_eco,exceptions,16
lovcen_sfc_eco,hold_slack_ns,0.005197
lovcen_sfc_eco,max_delays_ns,1
lovcen_sfc_eco,period_ns,1
lovcen_sfc_eco,power_mw,183.605
lovcen_sfc_eco,setup_slack_ns,0.019279
lovcen_sfc_eco,synth_cells,42177
lovcen_sfc_eco,timed_endpoints,92765
lovcen_sfc_eco,wire_length_um,2.05598e+06
sfc_slice,bench_compress_rows_per_kcycle,69.8
sfc_slice,bench_cwr_bytes_per_write,15.9
sfc_slice,bench_cwr_writes_per_kcycle,242.8
sfc_slice,bench_cycles,2834
sfc_slice,bench_port_order_rows_per_kcycle,2195.1
sfc_slice,bench_rotated_rows_per_kcycle,5760.9
sfc_slice,bench_rows_per_kcycle,8000
sfc_slice,bench_scatter_max_cycles,69
sfc_slice,bench_scatter_mean_cycles,61.7
sfc_slice,bench_tile_latency_cycles,8
sfc_slice,bench_window_end_ns,1997
sfc_slice,bench_window_start_ns,951
sfc_slice,cell_area_um2,7384.61
sfc_slice,core_area_um2,26190.6
sfc_slice,die_area_um2,26190.6
sfc_slice,excepted_endpoints,0
sfc_slice,exceptions,2
sfc_slice,hold_slack_ns,0.011912
sfc_slice,period_ns,1
sfc_slice,power_mw,18.9986
sfc_slice,setup_slack_ns,0.038567
sfc_slice,synth_cells,37496
sfc_slice,timed_endpoints,40546
sfc_slice,wire_length_um,415286
sfc_slice_eco,bench_compress_rows_per_kcycle,69.8
sfc_slice_eco,bench_cwr_bytes_per_write,15.9
sfc_slice_eco,bench_cwr_writes_per_kcycle,242.8
sfc_slice_eco,bench_cycles,2834
sfc_slice_eco,bench_port_order_rows_per_kcycle,2195.1
sfc_slice_eco,bench_rotated_rows_per_kcycle,5760.9
sfc_slice_eco,bench_rows_per_kcycle,8000
sfc_slice_eco,bench_scatter_max_cycles,69
sfc_slice_eco,bench_scatter_mean_cycles,61.7
sfc_slice_eco,bench_tile_latency_cycles,8
sfc_slice_eco,bench_window_end_ns,1997
sfc_slice_eco,bench_window_start_ns,951
sfc_slice_eco,cell_area_um2,7437.46
sfc_slice_eco,core_area_um2,26190.6
sfc_slice_eco,die_area_um2,26190.6
sfc_slice_eco,eco_changed_cells,1926
sfc_slice_eco,excepted_endpoints,0
sfc_slice_eco,exceptions,2
sfc_slice_eco,hold_slack_ns,0.008487
sfc_slice_eco,period_ns,1
sfc_slice_eco,power_mw,19.0271
sfc_slice_eco,setup_slack_ns,0.012474
sfc_slice_eco,synth_cells,37496
sfc_slice_eco,timed_endpoints,40546
sfc_slice_eco,wire_length_um,416282
