name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.7107
kmb,bench_bands_apart_voxels_per_cycle,0.9826
kmb,bench_bands_voxels_per_cycle,0.9692
kmb,bench_clustered_pairs_voxels_per_cycle,0.851
kmb,bench_clustered_voxels_per_cycle,0.8062
kmb,bench_dense_voxels_per_cycle,0.9323
kmb,bench_interleaved_voxels_per_cycle,0.8819
kmb,bench_output_voxels_per_cycle,0.8619
kmb,bench_tall_bins_voxels_per_cycle,1.0208
kmb,bench_thin_aligned_voxels_per_cycle,0.8493
kmb,bench_thin_ends_aligned_voxels_per_cycle,0.8126
kmb,bench_thin_fourths_voxels_per_cycle,0.9535
kmb,bench_thin_groups_voxels_per_cycle,1.0293
kmb,bench_thin_halves_voxels_per_cycle,0.9366
kmb,bench_thin_one_row_voxels_per_cycle,1.4068
kmb,bench_thin_scattered_voxels_per_cycle,0.9829
kmb,bench_thin_spread_voxels_per_cycle,0.9284
kmb,bench_thin_two_rows_voxels_per_cycle,0.9774
kmb,cell_area_um2,19485.3
kmb,core_area_um2,39553.3
kmb,die_area_um2,40469.2
kmb,excepted_endpoints,9108
kmb,exceptions,10
kmb,hold_slack_ns,0.005052
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,103.363
kmb,setup_slack_ns,-0.005886
kmb,synth_cells,133606
kmb,timed_endpoints,97661
kmb,wire_length_um,1.10945e+06
