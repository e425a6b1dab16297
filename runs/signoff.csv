name,figure,value
maltase_rect,bench_bank_read_pct,91.7
maltase_rect,bench_bist_end_us,553
maltase_rect,bench_frame_cycles,23057
maltase_rect,bench_frame_rows,12
maltase_rect,bench_frames_checked,2
maltase_rect,bench_max_pairs_after_fall,8
maltase_rect,bench_ready_falls,958
maltase_rect,bench_single_row_frame_cycles,2652
maltase_rect,bench_virus_end_ns,324361
maltase_rect,bench_virus_start_ns,107106
maltase_rect,cell_area_um2,868020
maltase_rect,core_area_um2,8.88133e+06
maltase_rect,die_area_um2,8.9345e+06
maltase_rect,excepted_endpoints,4116
maltase_rect,exceptions,20
maltase_rect,fill_cycles,7697
maltase_rect,hold_slack_ns,0.034012
maltase_rect,max_delays_ns,9.4
maltase_rect,period_ns,9.434
maltase_rect,power_mw,139.048
maltase_rect,setup_slack_ns,0.103158
maltase_rect,synth_cells,33668
maltase_rect,timed_endpoints,45247
maltase_rect,wire_length_um,2.78798e+06
maltase_rect_grid,bench_bank_read_pct,91.7
maltase_rect_grid,bench_bist_end_us,553
maltase_rect_grid,bench_frame_cycles,23057
maltase_rect_grid,bench_frame_rows,12
maltase_rect_grid,bench_frames_checked,2
maltase_rect_grid,bench_max_pairs_after_fall,8
maltase_rect_grid,bench_ready_falls,958
maltase_rect_grid,bench_single_row_frame_cycles,2652
maltase_rect_grid,bench_virus_end_ns,324361
maltase_rect_grid,bench_virus_start_ns,107106
maltase_rect_grid,cell_area_um2,868205
maltase_rect_grid,core_area_um2,8.88133e+06
maltase_rect_grid,die_area_um2,8.9345e+06
maltase_rect_grid,excepted_endpoints,4116
maltase_rect_grid,exceptions,20
maltase_rect_grid,fill_cycles,7697
maltase_rect_grid,hold_slack_ns,0.02393
maltase_rect_grid,max_delays_ns,9.4
maltase_rect_grid,period_ns,9.434
maltase_rect_grid,power_mw,139.135
maltase_rect_grid,setup_slack_ns,0.092123
maltase_rect_grid,synth_cells,33668
maltase_rect_grid,timed_endpoints,45247
maltase_rect_grid,wire_length_um,2.79253e+06
maltase_rect_metal_eco,bench_bank_read_pct,91.7
maltase_rect_metal_eco,bench_bist_end_us,553
maltase_rect_metal_eco,bench_frame_cycles,23057
maltase_rect_metal_eco,bench_frame_rows,12
maltase_rect_metal_eco,bench_frames_checked,2
maltase_rect_metal_eco,bench_max_pairs_after_fall,8
maltase_rect_metal_eco,bench_ready_falls,958
maltase_rect_metal_eco,bench_single_row_frame_cycles,2652
maltase_rect_metal_eco,bench_virus_end_ns,324361
maltase_rect_metal_eco,bench_virus_start_ns,107106
maltase_rect_metal_eco,cell_area_um2,877197
maltase_rect_metal_eco,core_area_um2,8.88133e+06
maltase_rect_metal_eco,die_area_um2,8.9345e+06
maltase_rect_metal_eco,excepted_endpoints,4116
maltase_rect_metal_eco,exceptions,20
maltase_rect_metal_eco,fill_cycles,7697
maltase_rect_metal_eco,hold_slack_ns,0.023941
maltase_rect_metal_eco,max_delays_ns,9.4
maltase_rect_metal_eco,period_ns,9.434
maltase_rect_metal_eco,power_mw,139.137
maltase_rect_metal_eco,setup_slack_ns,0.084055
maltase_rect_metal_eco,synth_cells,33668
maltase_rect_metal_eco,timed_endpoints,45247
maltase_rect_metal_eco,wire_length_um,2.79643e+06
maltase_rect_revb,bench_bank_read_pct,91.7
maltase_rect_revb,bench_bist_end_us,553
maltase_rect_revb,bench_frame_cycles,23057
maltase_rect_revb,bench_frame_rows,12
maltase_rect_revb,bench_frames_checked,2
maltase_rect_revb,bench_max_pairs_after_fall,8
maltase_rect_revb,bench_ready_falls,958
maltase_rect_revb,bench_single_row_frame_cycles,2652
maltase_rect_revb,bench_virus_end_ns,324361
maltase_rect_revb,bench_virus_start_ns,107106
maltase_rect_revb,cell_area_um2,877197
maltase_rect_revb,core_area_um2,8.88133e+06
maltase_rect_revb,die_area_um2,8.9345e+06
maltase_rect_revb,excepted_endpoints,4116
maltase_rect_revb,exceptions,20
maltase_rect_revb,fill_cycles,7697
maltase_rect_revb,hold_slack_ns,0.023941
maltase_rect_revb,max_delays_ns,9.4
maltase_rect_revb,period_ns,9.434
maltase_rect_revb,power_mw,139.137
maltase_rect_revb,setup_slack_ns,0.084055
maltase_rect_revb,synth_cells,33667
maltase_rect_revb,timed_endpoints,45247
maltase_rect_revb,wire_length_um,2.79752e+06
maltase_rect_revc,bench_bank_read_pct,91.7
maltase_rect_revc,bench_bist_end_us,553
maltase_rect_revc,bench_frame_cycles,23057
maltase_rect_revc,bench_frame_rows,12
maltase_rect_revc,bench_frames_checked,2
maltase_rect_revc,bench_max_pairs_after_fall,8
maltase_rect_revc,bench_ready_falls,958
maltase_rect_revc,bench_single_row_frame_cycles,2652
maltase_rect_revc,bench_virus_end_ns,324361
maltase_rect_revc,bench_virus_start_ns,107106
maltase_rect_revc,cell_area_um2,821214
maltase_rect_revc,core_area_um2,8.88133e+06
maltase_rect_revc,die_area_um2,8.9345e+06
maltase_rect_revc,excepted_endpoints,4120
maltase_rect_revc,exceptions,20
maltase_rect_revc,fill_cycles,7697
maltase_rect_revc,hold_slack_ns,0.07888
maltase_rect_revc,max_delays_ns,9.4
maltase_rect_revc,period_ns,9.434
maltase_rect_revc,power_mw,128.265
maltase_rect_revc,setup_slack_ns,0.390971
maltase_rect_revc,synth_cells,34857
maltase_rect_revc,timed_endpoints,45270
maltase_rect_revc,wire_length_um,2.80618e+06
maltase_rect_revd,bench_bank_read_pct,100
maltase_rect_revd,bench_bist_end_us,553
maltase_rect_revd,bench_frame_cycles,33295
maltase_rect_revd,bench_frame_rows,20
maltase_rect_revd,bench_frames_checked,2
maltase_rect_revd,bench_max_pairs_after_fall,8
maltase_rect_revd,bench_ready_falls,958
maltase_rect_revd,bench_single_row_frame_cycles,2607
maltase_rect_revd,bench_virus_end_ns,288191
maltase_rect_revd,bench_virus_start_ns,155360
maltase_rect_revd,cell_area_um2,826405
maltase_rect_revd,core_area_um2,8.88133e+06
maltase_rect_revd,die_area_um2,8.9345e+06
maltase_rect_revd,excepted_endpoints,4306
maltase_rect_revd,exceptions,20
maltase_rect_revd,fill_cycles,7695
maltase_rect_revd,hold_slack_ns,0.085372
maltase_rect_revd,max_delays_ns,9.4
maltase_rect_revd,period_ns,9.434
maltase_rect_revd,power_mw,129.952
maltase_rect_revd,setup_slack_ns,0.160817
maltase_rect_revd,synth_cells,34264
maltase_rect_revd,timed_endpoints,45739
maltase_rect_revd,wire_length_um,2.82897e+06
maltase_rect_spare,bench_bank_read_pct,91.7
maltase_rect_spare,bench_bist_end_us,553
maltase_rect_spare,bench_frame_cycles,23057
maltase_rect_spare,bench_frame_rows,12
maltase_rect_spare,bench_frames_checked,2
maltase_rect_spare,bench_max_pairs_after_fall,8
maltase_rect_spare,bench_ready_falls,958
maltase_rect_spare,bench_single_row_frame_cycles,2652
maltase_rect_spare,bench_virus_end_ns,324361
maltase_rect_spare,bench_virus_start_ns,107106
maltase_rect_spare,cell_area_um2,877197
maltase_rect_spare,core_area_um2,8.88133e+06
maltase_rect_spare,die_area_um2,8.9345e+06
maltase_rect_spare,excepted_endpoints,4116
maltase_rect_spare,exceptions,20
maltase_rect_spare,fill_cycles,7697
maltase_rect_spare,hold_slack_ns,0.023941
maltase_rect_spare,max_delays_ns,9.4
maltase_rect_spare,period_ns,9.434
maltase_rect_spare,power_mw,139.137
maltase_rect_spare,setup_slack_ns,0.084055
maltase_rect_spare,synth_cells,33668
maltase_rect_spare,timed_endpoints,45247
maltase_rect_spare,wire_length_um,2.79639e+06
