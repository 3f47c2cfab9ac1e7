name,figure,value
lane,bench_cycles,20786
lane,bench_decode_rows,4
lane,bench_key64_rows_per_cycle,1.992
lane,bench_key_rows_per_cycle,3.899
lane,bench_key_runs_of_eight_rows_per_cycle,1.006
lane,bench_keys_value_rows_per_cycle,3.945
lane,bench_lane0_rows_per_cycle,3.97
lane,bench_lane2_rows_per_cycle,3.97
lane,bench_lane3_rows_per_cycle,3.97
lane,bench_lane64_rows_per_cycle,1.986
lane,bench_lane_rows_per_cycle,3.97
lane,bench_repeated_key_rows_per_cycle,1.006
lane,bench_rle_lane_rows_per_cycle,3.719
lane,bench_same_bank_rows_per_cycle,1.04
lane,bench_scan_handover_ns,359.1
lane,bench_windows_lane_rows_per_cycle,2.884
lane,bench_workload_end_ns,21634
lane,bench_workload_start_ns,848.2
lane,cell_area_um2,8718.77
lane,core_area_um2,19105.6
lane,die_area_um2,19416.5
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.0047
lane,period_ns,1
lane,power_mw,25.6117
lane,setup_slack_ns,0.005017
lane,synth_cells,57421
lane,timed_endpoints,43064
lane,wire_length_um,339046
