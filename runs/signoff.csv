name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.7075
kmb,bench_bands_apart_voxels_per_cycle,0.9433
kmb,bench_bands_voxels_per_cycle,0.9387
kmb,bench_clustered_pairs_voxels_per_cycle,0.8438
kmb,bench_clustered_voxels_per_cycle,0.7868
kmb,bench_dense_voxels_per_cycle,0.9065
kmb,bench_interleaved_voxels_per_cycle,0.8587
kmb,bench_output_voxels_per_cycle,0.85
kmb,bench_tall_bins_voxels_per_cycle,1.0196
kmb,bench_thin_one_row_voxels_per_cycle,1.1723
kmb,bench_thin_spread_voxels_per_cycle,0.8414
kmb,bench_thin_two_rows_voxels_per_cycle,0.9497
kmb,cell_area_um2,17816.1
kmb,core_area_um2,39553.3
kmb,die_area_um2,40469.2
kmb,excepted_endpoints,8112
kmb,exceptions,10
kmb,hold_slack_ns,0.004979
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,95.3081
kmb,setup_slack_ns,-0.177259
kmb,synth_cells,122466
kmb,timed_endpoints,85028
kmb,wire_length_um,1.06553e+06
