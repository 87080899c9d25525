name,figure,value
llc_bank,bench_cycles,5673
llc_bank,bench_idle_read_command_cycles,6
llc_bank,bench_idle_row_buffer_beat_cycles,7
llc_bank,bench_lookups_per_cycle,0.985
llc_bank,bench_read_lines_per_cycle,0.492
llc_bank,bench_refresh_max_row_age_cycles,45648
llc_bank,bench_spread_random_lookups_per_cycle,0.93
llc_bank,bench_spread_turn_lookups_per_cycle,1
llc_bank,bench_subbank_lookups_per_cycle,0.692
llc_bank,bench_tier_stream_wait_cycles,58
llc_bank,bench_tier_stream_writes_ahead,3
llc_bank,bench_workload_end_ns,4512.4
llc_bank,bench_workload_start_ns,2394.9
llc_bank,bench_write_lines_per_cycle,0.5
llc_bank,bench_writes_ahead_of_waiting_read,3
llc_bank,cell_area_um2,23574.1
llc_bank,core_area_um2,98804.2
llc_bank,die_area_um2,100325
llc_bank,excepted_endpoints,457
llc_bank,exceptions,15
llc_bank,hold_slack_ns,0.005101
llc_bank,max_delays_ns,6.694
llc_bank,period_ns,0.847
llc_bank,power_mw,243.587
llc_bank,setup_slack_ns,0.017945
llc_bank,synth_cells,109995
llc_bank,timed_endpoints,128027
llc_bank,wire_length_um,1.98109e+06
llc_bank_1250,bench_cycles,5678
llc_bank_1250,bench_idle_read_command_cycles,6
llc_bank_1250,bench_idle_row_buffer_beat_cycles,7
llc_bank_1250,bench_lookups_per_cycle,0.985
llc_bank_1250,bench_read_lines_per_cycle,0.492
llc_bank_1250,bench_refresh_max_row_age_cycles,45648
llc_bank_1250,bench_spread_random_lookups_per_cycle,0.93
llc_bank_1250,bench_spread_turn_lookups_per_cycle,1
llc_bank_1250,bench_subbank_lookups_per_cycle,0.692
llc_bank_1250,bench_tier_stream_wait_cycles,58
llc_bank_1250,bench_tier_stream_writes_ahead,3
llc_bank_1250,bench_workload_end_ns,4266
llc_bank_1250,bench_workload_start_ns,2266
llc_bank_1250,bench_write_lines_per_cycle,0.5
llc_bank_1250,bench_writes_ahead_of_waiting_read,3
llc_bank_1250,cell_area_um2,25661.6
llc_bank_1250,core_area_um2,98804.2
llc_bank_1250,die_area_um2,100325
llc_bank_1250,hold_slack_ns,0.001927
llc_bank_1250,period_ns,0.8
llc_bank_1250,power_mw,258.876
llc_bank_1250,setup_slack_ns,0.027779
llc_bank_1250,synth_cells,111510
llc_bank_1250,wire_length_um,2.02543e+06
llc_bank_b0,bench_cycles,5673
llc_bank_b0,bench_idle_read_command_cycles,6
llc_bank_b0,bench_idle_row_buffer_beat_cycles,7
llc_bank_b0,bench_lookups_per_cycle,0.985
llc_bank_b0,bench_read_lines_per_cycle,0.492
llc_bank_b0,bench_refresh_max_row_age_cycles,45648
llc_bank_b0,bench_spread_random_lookups_per_cycle,0.93
llc_bank_b0,bench_spread_turn_lookups_per_cycle,1
llc_bank_b0,bench_subbank_lookups_per_cycle,0.692
llc_bank_b0,bench_tier_stream_wait_cycles,58
llc_bank_b0,bench_tier_stream_writes_ahead,3
llc_bank_b0,bench_workload_end_ns,4512.4
llc_bank_b0,bench_workload_start_ns,2394.9
llc_bank_b0,bench_write_lines_per_cycle,0.5
llc_bank_b0,bench_writes_ahead_of_waiting_read,3
llc_bank_b0,cell_area_um2,23595.5
llc_bank_b0,core_area_um2,98804.2
llc_bank_b0,die_area_um2,100325
llc_bank_b0,excepted_endpoints,457
llc_bank_b0,exceptions,15
llc_bank_b0,hold_slack_ns,0.003452
llc_bank_b0,max_delays_ns,6.694
llc_bank_b0,period_ns,0.847
llc_bank_b0,power_mw,243.625
llc_bank_b0,setup_slack_ns,0.01041
llc_bank_b0,synth_cells,109995
llc_bank_b0,timed_endpoints,128027
llc_bank_b0,wire_length_um,1.98049e+06
