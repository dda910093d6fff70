name,figure,value
kmb,bench_alternating_voxels_per_cycle,0.6848
kmb,bench_bands_apart_voxels_per_cycle,0.846
kmb,bench_bands_voxels_per_cycle,0.6747
kmb,bench_clustered_pairs_voxels_per_cycle,0.513
kmb,bench_clustered_voxels_per_cycle,0.6729
kmb,bench_dense_voxels_per_cycle,0.824
kmb,bench_interleaved_voxels_per_cycle,0.5624
kmb,bench_output_voxels_per_cycle,0.8341
kmb,bench_thin_one_row_voxels_per_cycle,0.7107
kmb,bench_thin_spread_voxels_per_cycle,0.5541
kmb,bench_thin_two_rows_voxels_per_cycle,0.792
kmb,cell_area_um2,15410.7
kmb,core_area_um2,39553.3
kmb,die_area_um2,40469.2
kmb,excepted_endpoints,7400
kmb,exceptions,10
kmb,hold_slack_ns,0.001494
kmb,max_delays_ns,12.829
kmb,period_ns,0.943
kmb,power_mw,90.1311
kmb,setup_slack_ns,-0.04773
kmb,synth_cells,108381
kmb,timed_endpoints,70169
kmb,wire_length_um,921393
