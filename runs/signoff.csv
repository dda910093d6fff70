name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.7079
kmb,bench_bands_apart_voxels_per_cycle,0.9433
kmb,bench_bands_voxels_per_cycle,0.9387
kmb,bench_clustered_pairs_voxels_per_cycle,0.8438
kmb,bench_clustered_voxels_per_cycle,0.795
kmb,bench_dense_voxels_per_cycle,0.9065
kmb,bench_interleaved_voxels_per_cycle,0.8587
kmb,bench_output_voxels_per_cycle,0.8507
kmb,bench_tall_bins_voxels_per_cycle,1.0206
kmb,bench_thin_fourths_voxels_per_cycle,0.8087
kmb,bench_thin_groups_voxels_per_cycle,0.8853
kmb,bench_thin_halves_voxels_per_cycle,0.796
kmb,bench_thin_one_row_voxels_per_cycle,1.1741
kmb,bench_thin_scattered_voxels_per_cycle,0.7759
kmb,bench_thin_spread_voxels_per_cycle,0.8414
kmb,bench_thin_two_rows_voxels_per_cycle,0.9552
kmb,cell_area_um2,18845.5
kmb,core_area_um2,39553.3
kmb,die_area_um2,40469.2
kmb,excepted_endpoints,8448
kmb,exceptions,10
kmb,hold_slack_ns,0.002449
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,101.65
kmb,setup_slack_ns,-0.042154
kmb,synth_cells,129205
kmb,timed_endpoints,96113
kmb,wire_length_um,1.1049e+06
