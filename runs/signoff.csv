name,figure,value
lane,bench_cycles,20770
lane,bench_decode_rows,4
lane,bench_key64_rows_per_cycle,1.992
lane,bench_key_lane_runs_of_1_padded_headers_rows_per_cycle,1.001
lane,bench_key_lane_runs_of_1_width_32_rows_per_cycle,3.959
lane,bench_key_lane_runs_of_1_width_4_rows_per_cycle,3.972
lane,bench_key_lane_runs_of_2_padded_headers_rows_per_cycle,2.002
lane,bench_key_lane_runs_of_2_rows_per_cycle,4.012
lane,bench_key_lane_runs_of_3_rows_per_cycle,4.027
lane,bench_key_lane_runs_of_4_padded_headers_rows_per_cycle,4.002
lane,bench_key_lane_runs_of_8_padded_headers_rows_per_cycle,4.036
lane,bench_key_rows_per_cycle,3.899
lane,bench_key_rows_per_group,4
lane,bench_key_runs_of_12_rows_per_cycle,4
lane,bench_key_runs_of_2_rows_per_cycle,3.898
lane,bench_key_runs_of_3_rows_per_cycle,3.945
lane,bench_key_runs_of_9_rows_per_cycle,4
lane,bench_key_runs_of_eight_rows_per_cycle,1.006
lane,bench_keys_value_rows_per_cycle,3.945
lane,bench_lane0_rows_per_cycle,3.972
lane,bench_lane2_rows_per_cycle,3.972
lane,bench_lane3_rows_per_cycle,3.972
lane,bench_lane64_rows_per_cycle,1.986
lane,bench_lane_rows_per_cycle,3.972
lane,bench_padded_headers_scan_4_key_rows_per_cycle,3.885
lane,bench_padded_headers_scan_5_key_rows_per_cycle,3.883
lane,bench_padded_headers_scan_6_key_rows_per_cycle,3.9
lane,bench_parquet_lane_rows_per_cycle,3.973
lane,bench_repeated_key_rows_per_cycle,1.006
lane,bench_rle_lane_rows_per_cycle,4.087
lane,bench_same_bank_rows_per_cycle,1.04
lane,bench_scan_handover_ns,389
lane,bench_value_empty_runs_per_cycle,3.71
lane,bench_value_grouped_runs_before_padded_headers_rows_per_cycle,3.966
lane,bench_value_runs_in_survivor_words_rows_per_cycle,5.883
lane,bench_value_runs_of_100_key_rows_per_cycle,3.887
lane,bench_value_runs_of_100_one_survivor_rows_per_cycle,3.923
lane,bench_value_runs_of_128_key_rows_per_cycle,3.888
lane,bench_value_runs_of_128_one_survivor_rows_per_cycle,3.919
lane,bench_value_runs_of_1_key_rows_per_cycle,3.887
lane,bench_value_runs_of_1_rows_per_cycle,3.934
lane,bench_value_runs_of_1_width_32_rows_per_cycle,3.934
lane,bench_value_runs_of_200_key_rows_per_cycle,3.881
lane,bench_value_runs_of_200_one_survivor_rows_per_cycle,3.926
lane,bench_value_runs_of_2_key_rows_per_cycle,3.902
lane,bench_value_runs_of_2_rows_per_cycle,3.968
lane,bench_value_runs_of_3_key_rows_per_cycle,3.886
lane,bench_value_runs_of_3_rows_per_cycle,3.971
lane,bench_value_runs_of_4_padded_headers_rows_per_cycle,3.974
lane,bench_value_runs_of_8_padded_headers_rows_per_cycle,3.983
lane,bench_value_runs_of_eight_rows_per_cycle,3.967
lane,bench_value_word_runs_per_cycle,0.78
lane,bench_windows_lane_rows_per_cycle,2.936
lane,bench_workload_end_ns,21638
lane,bench_workload_start_ns,868.1
lane,cell_area_um2,9655.42
lane,core_area_um2,19105.6
lane,die_area_um2,19416.5
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.00705
lane,period_ns,1
lane,power_mw,28.008
lane,setup_slack_ns,0.004881
lane,synth_cells,67582
lane,timed_endpoints,44502
lane,wire_length_um,405475
slice,bench_cycles,20770
slice,bench_decode_rows,4
slice,bench_key64_rows_per_cycle,1.992
slice,bench_key_lane_runs_of_1_width_32_rows_per_cycle,3.959
slice,bench_key_lane_runs_of_1_width_4_rows_per_cycle,3.972
slice,bench_key_lane_runs_of_2_rows_per_cycle,4.012
slice,bench_key_lane_runs_of_3_rows_per_cycle,4.027
slice,bench_key_rows_per_cycle,3.899
slice,bench_key_rows_per_group,4
slice,bench_key_runs_of_12_rows_per_cycle,4
slice,bench_key_runs_of_2_rows_per_cycle,3.898
slice,bench_key_runs_of_3_rows_per_cycle,3.945
slice,bench_key_runs_of_9_rows_per_cycle,4
slice,bench_key_runs_of_eight_rows_per_cycle,1.006
slice,bench_keys_value_rows_per_cycle,3.945
slice,bench_lane0_rows_per_cycle,3.972
slice,bench_lane2_rows_per_cycle,3.972
slice,bench_lane3_rows_per_cycle,3.972
slice,bench_lane64_rows_per_cycle,1.986
slice,bench_lane_rows_per_cycle,3.972
slice,bench_parquet_lane_rows_per_cycle,3.973
slice,bench_repeated_key_rows_per_cycle,1.006
slice,bench_rle_lane_rows_per_cycle,4.087
slice,bench_same_bank_rows_per_cycle,1.04
slice,bench_scan_handover_ns,389
slice,bench_value_empty_runs_per_cycle,3.71
slice,bench_value_runs_in_survivor_words_rows_per_cycle,5.883
slice,bench_value_runs_of_100_key_rows_per_cycle,3.887
slice,bench_value_runs_of_100_one_survivor_rows_per_cycle,3.923
slice,bench_value_runs_of_128_key_rows_per_cycle,3.888
slice,bench_value_runs_of_128_one_survivor_rows_per_cycle,3.919
slice,bench_value_runs_of_1_key_rows_per_cycle,3.887
slice,bench_value_runs_of_1_rows_per_cycle,3.934
slice,bench_value_runs_of_1_width_32_rows_per_cycle,3.934
slice,bench_value_runs_of_200_key_rows_per_cycle,3.881
slice,bench_value_runs_of_200_one_survivor_rows_per_cycle,3.926
slice,bench_value_runs_of_2_key_rows_per_cycle,3.902
slice,bench_value_runs_of_2_rows_per_cycle,3.968
slice,bench_value_runs_of_3_key_rows_per_cycle,3.886
slice,bench_value_runs_of_3_rows_per_cycle,3.971
slice,bench_value_runs_of_eight_rows_per_cycle,3.967
slice,bench_value_word_runs_per_cycle,0.78
slice,bench_windows_lane_rows_per_cycle,2.936
slice,bench_workload_end_ns,21638
slice,bench_workload_start_ns,868.1
slice,cell_area_um2,6660.8
slice,core_area_um2,170364
slice,die_area_um2,171265
slice,excepted_endpoints,2387
slice,exceptions,8
slice,hold_slack_ns,0.004901
slice,key_rate,0.97475
slice,lane64_rate,0.993
slice,lane_rate,0.993
slice,max_delays_ns,1
slice,period_ns,1
slice,power_mw,164.849
slice,setup_slack_ns,0.015694
slice,synth_cells,30766
slice,timed_endpoints,47692
slice,wire_length_um,992859
