name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.7079
kmb,bench_bands_apart_voxels_per_cycle,0.9487
kmb,bench_bands_voxels_per_cycle,0.9444
kmb,bench_clustered_pairs_voxels_per_cycle,0.8435
kmb,bench_clustered_voxels_per_cycle,0.795
kmb,bench_dense_voxels_per_cycle,0.9065
kmb,bench_interleaved_voxels_per_cycle,0.8598
kmb,bench_output_voxels_per_cycle,0.8507
kmb,bench_tall_bins_voxels_per_cycle,1.0208
kmb,bench_thin_fourths_voxels_per_cycle,0.8106
kmb,bench_thin_groups_voxels_per_cycle,0.9372
kmb,bench_thin_halves_voxels_per_cycle,0.8236
kmb,bench_thin_one_row_voxels_per_cycle,1.362
kmb,bench_thin_scattered_voxels_per_cycle,0.9586
kmb,bench_thin_spread_voxels_per_cycle,0.9284
kmb,bench_thin_two_rows_voxels_per_cycle,0.9558
kmb,cell_area_um2,19218.2
kmb,core_area_um2,39553.3
kmb,die_area_um2,40469.2
kmb,excepted_endpoints,8560
kmb,exceptions,10
kmb,hold_slack_ns,0.005011
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,101.825
kmb,setup_slack_ns,-0.035314
kmb,synth_cells,131141
kmb,timed_endpoints,96323
kmb,wire_length_um,1.1178e+06
